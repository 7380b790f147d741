# Four-lane part neston_iqc_l4
# The same RTL, bench and flow as the eight-lane part, at EST_LANES = 4 with
# release 1.4.1's function. Its sources are a patched copy in the build
# folder, whose top is renamed and takes 4 lanes by default.

L4_DESIGN = neston_iqc_l4
L4_DIR    = $(BUILD_ROOT)/l4
L4_SRC    = $(L4_DIR)/src
l4_rtl    = $(sort $(wildcard $(L4_SRC)/rtl/*.v))

.PHONY: l4-src l4-test l4-bench

l4-src: $(L4_SRC)/inputs.sha
$(L4_SRC)/inputs.sha: FORCE
	@mkdir -p $(L4_DIR)
	@{ sha256sum $(ECO_PATCHES) eco/make_copy.py design_l4.json; \
	   find rtl tb -type f | sort | xargs sha256sum; } > $(L4_DIR)/src_inputs.new
	@if cmp -s $(L4_DIR)/src_inputs.new $@ 2>/dev/null; then rm -f $(L4_DIR)/src_inputs.new; \
	else \
	  $(PYTHON_EXE) eco/make_copy.py --out $(L4_SRC) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
	    --design design_l4.json --top $(L4_DESIGN) --lanes 4 && mv $(L4_DIR)/src_inputs.new $@; \
	fi

# Function at the derivative's level: lock, design, bench, coverage and mutants
l4-test: platform l4-src
	signoff run signoff/$(L4_DESIGN).toml -D build=$(BUILD_ROOT) --only lock,design,bench,coverage,mutants --out $(L4_DIR)/signoff/test

# Design description and bench alone, for CI
l4-bench: l4-src
	signoff run signoff/$(L4_DESIGN).toml -D build=$(BUILD_ROOT) --only design,bench --out $(L4_DIR)/signoff/bench

# Synthesis of the part reads the copy
ifeq ($(PART),l4)
$(SYNTH_DIR)/inputs.sha: l4-src
endif
