# Synthesis with gatesyn into build/synth

ifndef PLATFORM_MK
include flow/platform/platform.mk
endif

GATESYN ?= gatesyn
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
EST_LANES ?= 8
SYNTH_TOP ?= neston_iqc
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: synth

synth: $(SYNTH_NETLIST)

# Synthesis reruns only when the content of its inputs changes
$(SYNTH_DIR)/inputs.sha: $(PLATFORM_STAMP) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) tools/synth.tcl constraints/neston_iqc.sdc $(PLATFORM_STAMP); \
	   $(GATESYN) --version; echo "$(if $(filter-out neston_iqc,$(SYNTH_TOP)),SYNTH_TOP=$(SYNTH_TOP) )EST_LANES=$(EST_LANES) SYNTH_EFFORT=$(SYNTH_EFFORT) SPEED_GRADE=$(SPEED_GRADE)"; } > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv -f $@.new $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in rtl/"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) EST_LANES=$(EST_LANES) SYNTH_TOP=$(SYNTH_TOP) SPEED_GRADE=$(SPEED_GRADE) RTL_FILES="$(RTL_FILES)" \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/$(SYNTH_TOP).units.txt
