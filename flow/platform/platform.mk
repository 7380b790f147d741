# Seven-layer platform, derived from the installed kit into the build folder

PLATFORM_MK := 1
KIT_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR ?= $(CURDIR)/build/platform/asap7_m7
PLATFORM_STAMP := $(PLATFORM_DIR)/STACK

.PHONY: platform check-stack FORCE

platform: $(PLATFORM_STAMP)

# The hash changes only with the script or the kit's path, so a kept build
# folder is reused by a fresh checkout.
build/platform/derive_stack.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/platform/derive_stack.tcl; echo $(KIT_PLATFORM_DIR); } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(PLATFORM_STAMP): build/platform/derive_stack.sha
	tclsh flow/platform/derive_stack.tcl $(KIT_PLATFORM_DIR) $(PLATFORM_DIR)

check-stack: $(PLATFORM_STAMP)
	KIT_PLATFORM_DIR=$(KIT_PLATFORM_DIR) STACK_DIR=$(PLATFORM_DIR) bash tests/stack/check_stack.sh

FORCE:
