# Four-lane part neston_iqc_l4
# The same RTL, bench and flow as the eight-lane part, at EST_LANES = 4. Its
# sources are a copy in the build folder, whose top is renamed and takes 4
# lanes by default.

L4_DESIGN = neston_iqc_l4
L4_DIR    = $(BUILD_ROOT)/l4
L4_SRC    = $(L4_DIR)/src
l4_rtl    = $(sort $(wildcard $(L4_SRC)/rtl/*.v))

.PHONY: l4-src l4-test l4-bench

# The copy is made again whenever the RTL, the bench or the design
# description changes.
l4-src: $(L4_SRC)/inputs.sha
$(L4_SRC)/inputs.sha: FORCE
	@mkdir -p $(L4_DIR)
	@{ sha256sum l4/make_copy.py design_l4.json; find rtl tb -type f | sort | xargs sha256sum; } > $(L4_DIR)/src_inputs.new
	@if cmp -s $(L4_DIR)/src_inputs.new $@ 2>/dev/null; then rm -f $(L4_DIR)/src_inputs.new; \
	else \
	  $(PYTHON_EXE) l4/make_copy.py --out $(L4_SRC) --design design_l4.json --top $(L4_DESIGN) --lanes 4 && \
	  mv $(L4_DIR)/src_inputs.new $@; \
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

# Layout of the part
.PHONY: l4-flow l4-ci l4-signoff l4-own-checks
l4-flow:
	$(MAKE) --no-print-directory PART=l4 synth floorplan place cts route final

# CI: the design and bench checks, the convergence runs, the proofs of the
# redundant bits that two of its surviving mutants change, the flow through
# GDS with the floorplan's drop and its negative test, the early sign-off on
# the placed layout, the route check, and the final netlist against the RTL
# at 4 lanes
l4-ci: l4-bench l4-converge l4-converge-test redundant-proof redundant-proof-cut
	$(MAKE) --no-print-directory PART=l4 synth floorplan check-floorplan-drop check-floorplan-drop-test place early \
	  cts route final check-route equiv

# Sign-off of the part, and every own check with its negative test on its
# layout, the power table and parasitics of that sign-off run
L4_SIGNOFF_OUT  = $(BUILD_ROOT)/signoff/l4
L4_OWN_CHECKS   = check-floorplan-drop check-floorplan-drop-test check-floorplan check-spares-test check-pins check-pins-test \
	check-route check-route-test check-gds check-final check-final-test check-drop check-drop-test scan scan-cut reset4 reset4-cut \
	hold-links hold-links-test path-classes path-classes-test extraction-gap extraction-gap-test equiv connection-trial connection-trial-test \
	handoff handoff-test
l4-signoff: platform l4-src
	signoff run signoff/$(L4_DESIGN).toml -D build=$(BUILD_ROOT) -j 4 --out $(L4_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
l4-own-checks:
	@status=0; \
	for target in l4-converge l4-converge-test redundant-proof redundant-proof-cut; do \
	  $(MAKE) --no-print-directory $$target || { echo "l4-own-checks: $$target failed"; status=1; }; \
	done; \
	for target in $(L4_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory PART=l4 $$target POWER_TABLE=$(abspath $(L4_SIGNOFF_OUT))/power/instances.tsv \
	    GAP_SPEF_DIR=$(abspath $(L4_SIGNOFF_OUT))/parasitics || { echo "l4-own-checks: $$target failed"; status=1; }; \
	done; exit $$status
