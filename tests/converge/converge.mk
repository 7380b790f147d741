# Convergence of the RTL against the reference model
#
# Each run drives a seeded stimulus of back-to-back blocks through the RTL,
# the testbench writes the coefficients in use whenever they change, and
# converge.py compares them at every window with the model on the same
# stimulus and judges the residual image. The simulator command comes from
# tools/converge.mk.

CONVERGE_RUNS    = n4s6 n10s4 n0s1 n5s1
CONVERGE_DIR     = $(BUILD)/converge
# A run takes two threads, so NUM_CORES / 2 runs (at most 4) go side by side
CONVERGE_JOBS   ?= $(shell echo $$(( $(NUM_CORES) < 2 ? 1 : $(NUM_CORES) > 8 ? 4 : $(NUM_CORES) / 2 )))
CONVERGE_TIMEOUT ?= 600
CONVERGE_SEED    ?= 1
CONVERGE_SOURCES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/models/*.v)) tests/converge/converge_tb.sv
CONVERGE_FILES   = $(CONVERGE_SOURCES)
CONVERGE_DEFINES =
CONVERGE         = OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 python3 tests/converge/converge.py

# Simulation of a prepared run in folder $(1), of the sources and defines
# $(2) if given; the exit status goes to $(1)/status, 124 when the time
# limit ended it
converge_simulate = printf '%s\n' $(or $(2),$(CONVERGE_DEFINES:%=+define+%) $(CONVERGE_FILES)) > $(1)/files.f && \
	{ timeout $(CONVERGE_TIMEOUT) $(call simulate_converge,$(1)/files.f,$(1)) > $(1)/sim.log 2>&1; \
	echo $$? > $(1)/status; }

# Run $(2) in folder $(1), with driver options $(3)
converge_run = $(CONVERGE) prepare $(2) $(1) $(3) --seed $(CONVERGE_SEED) && \
	$(call converge_simulate,$(1)) && \
	$(CONVERGE) check $(2) $(1) $(3) --result $(1)/result.txt > $(1)/check.log

.PHONY: converge converge-test $(CONVERGE_RUNS:%=converge-%)

converge:
	@rm -f $(CONVERGE_RUNS:%=$(CONVERGE_DIR)/%/result.txt)
	@$(MAKE) --no-print-directory -k -j $(CONVERGE_JOBS) $(CONVERGE_RUNS:%=converge-%) || true
	@$(CONVERGE) summary $(CONVERGE_DIR) $(CONVERGE_RUNS)

$(CONVERGE_RUNS:%=converge-%): converge-%:
	@$(call converge_run,$(CONVERGE_DIR)/$*,$*)

# Negative test
# A short (5, 1) run must pass, and its check must then fail on a bound
# that the loop cannot reach, on a model fed a stimulus with one bin
# changed, and on a simulation that stops early on a stimulus cut short.
CONVERGE_TEST_DIR = $(BUILD)/converge_test
CONVERGE_TEST     = n5s1 $(CONVERGE_TEST_DIR)/run --windows 40

converge-test:
	@rm -rf $(CONVERGE_TEST_DIR)
	@$(call converge_run,$(CONVERGE_TEST_DIR)/run,n5s1,--windows 40) || \
	  { echo "converge-test: FAIL, the short run does not pass"; cat $(CONVERGE_TEST_DIR)/run/check.log; exit 1; }
	@echo "converge-test: short run passes: $$(cat $(CONVERGE_TEST_DIR)/run/result.txt)"
	@if $(CONVERGE) check $(CONVERGE_TEST) --bound 2.0 > $(CONVERGE_TEST_DIR)/bound.log; then \
	  echo "converge-test: FAIL, a bound of 2 LSB passed at (5, 1)"; exit 1; fi
	@grep -q "above the bound of 2.00 LSB" $(CONVERGE_TEST_DIR)/bound.log || \
	  { echo "converge-test: FAIL, the bound did not fail"; cat $(CONVERGE_TEST_DIR)/bound.log; exit 1; }
	@echo "converge-test: bound of 2 LSB fails: $$(cat $(CONVERGE_TEST_DIR)/bound.log)"
	@python3 tests/cases/converge/spoil_stimulus.py $(CONVERGE_TEST_DIR)/run/stimulus.bin \
	  $(CONVERGE_TEST_DIR)/spoiled.bin --block 100
	@if $(CONVERGE) check $(CONVERGE_TEST) --model-stimulus $(CONVERGE_TEST_DIR)/spoiled.bin \
	  > $(CONVERGE_TEST_DIR)/spoiled.log; then \
	  echo "converge-test: FAIL, the model on a changed stimulus agreed"; exit 1; fi
	@grep -q "coefficient mismatches, first in block 129 " $(CONVERGE_TEST_DIR)/spoiled.log || \
	  { echo "converge-test: FAIL, no mismatch from block 129"; cat $(CONVERGE_TEST_DIR)/spoiled.log; exit 1; }
	@echo "converge-test: one bin changed in block 100 fails: $$(cat $(CONVERGE_TEST_DIR)/spoiled.log)"
	@mkdir -p $(CONVERGE_TEST_DIR)/cut
	@head -c $$(( 1000 * 32 * 40 )) $(CONVERGE_TEST_DIR)/run/stimulus.bin \
	  > $(CONVERGE_TEST_DIR)/cut/stimulus.bin
	@sed 's|$(CONVERGE_TEST_DIR)/run/|$(CONVERGE_TEST_DIR)/cut/|' $(CONVERGE_TEST_DIR)/run/run.f \
	  > $(CONVERGE_TEST_DIR)/cut/run.f
	@$(call converge_simulate,$(CONVERGE_TEST_DIR)/cut)
	@if $(CONVERGE) check n5s1 $(CONVERGE_TEST_DIR)/cut --windows 40 \
	  --model-stimulus $(CONVERGE_TEST_DIR)/run/stimulus.bin > $(CONVERGE_TEST_DIR)/cut.log; then \
	  echo "converge-test: FAIL, a run cut short passed"; exit 1; fi
	@grep -q "the simulator ended with status [0-9]*; testbench: .* ends in block 1000" \
	  $(CONVERGE_TEST_DIR)/cut.log || \
	  { echo "converge-test: FAIL, the early stop was not reported"; cat $(CONVERGE_TEST_DIR)/cut.log; exit 1; }
	@echo "converge-test: simulation stopped in block 1000 fails: $$(cat $(CONVERGE_TEST_DIR)/cut.log)"
	@echo "converge-test: the check fails as it must"

# Four-lane part
# The same runs on the derivative's copy, whose top the testbench takes
# through CONVERGE_TOP. l4n1s0 writes (1, 0), which the registers store as
# (1, 1), so it must give the coefficients of l4n1s1.
L4_CONVERGE_RUNS    = l4n1s1 l4n1s0 l4n5s1
L4_CONVERGE_DIR     = $(L4_DIR)/converge
L4_CONVERGE_FILES   = $(l4_rtl) $(sort $(wildcard $(L4_SRC)/tb/models/*.v)) tests/converge/converge_tb.sv
L4_CONVERGE_DEFINES = CONVERGE_TOP=$(L4_DESIGN)

.PHONY: l4-converge l4-converge-test

l4-converge: l4-src
	@$(MAKE) --no-print-directory converge CONVERGE_RUNS="$(L4_CONVERGE_RUNS)" CONVERGE_DIR=$(L4_CONVERGE_DIR) \
	  CONVERGE_FILES="$(L4_CONVERGE_FILES)" CONVERGE_DEFINES="$(L4_CONVERGE_DEFINES)"

# Negative test
# A short run of the (1, 0) write must pass, and its check must then fail
# against a model at 8 lanes (which measures every unit in every block),
# on a testbench that expects the step of 0 that the old rule stored, and
# on the eight-lane top, whose PARAM reads 8 lanes.
L4_CONVERGE_TEST = $(L4_CONVERGE_DIR)/test

# Case $(1): 200 windows of run $(2) on the sources $(3), with the options
# $(4) for its stimulus and testbench arguments
l4_converge_case = $(CONVERGE) prepare $(2) $(L4_CONVERGE_TEST)/$(1) --windows 200 --seed $(CONVERGE_SEED) $(4) && \
	$(call converge_simulate,$(L4_CONVERGE_TEST)/$(1),$(3)) && \
	$(CONVERGE) check $(2) $(L4_CONVERGE_TEST)/$(1) --windows 200 --result $(L4_CONVERGE_TEST)/$(1)/result.txt \
	  > $(L4_CONVERGE_TEST)/$(1)/check.log
L4_CONVERGE_TEST_FILES = $(L4_CONVERGE_DEFINES:%=+define+%) $(L4_CONVERGE_FILES)

l4-converge-test: l4-src
	@rm -rf $(L4_CONVERGE_TEST)
	@$(call l4_converge_case,run,l4n1s0,$(L4_CONVERGE_TEST_FILES)) || \
	  { echo "l4-converge-test: FAIL, the short run does not pass"; cat $(L4_CONVERGE_TEST)/run/check.log; exit 1; }
	@echo "l4-converge-test: short run passes: $$(cat $(L4_CONVERGE_TEST)/run/result.txt)"
	@if $(CONVERGE) check l4n1s0 $(L4_CONVERGE_TEST)/run --windows 200 --model-lanes 8 \
	  > $(L4_CONVERGE_TEST)/lanes8.log; then \
	  echo "l4-converge-test: FAIL, the model at 8 lanes agreed"; exit 1; fi
	@grep -q "coefficient mismatches, first in block 3 " $(L4_CONVERGE_TEST)/lanes8.log || \
	  { echo "l4-converge-test: FAIL, no mismatch from block 3"; cat $(L4_CONVERGE_TEST)/lanes8.log; exit 1; }
	@echo "l4-converge-test: a model at 8 lanes fails: $$(cat $(L4_CONVERGE_TEST)/lanes8.log)"
	@if $(call l4_converge_case,old_rule,l4n1s0,$(L4_CONVERGE_TEST_FILES),--stored-step 0); then \
	  echo "l4-converge-test: FAIL, a step of 0 was read back at n = 1"; exit 1; fi
	@grep -q "testbench: cycle [0-9]*: STEP reads 1 after the WINDOW write" $(L4_CONVERGE_TEST)/old_rule/check.log || \
	  { echo "l4-converge-test: FAIL, the read of STEP did not fail"; cat $(L4_CONVERGE_TEST)/old_rule/check.log; exit 1; }
	@echo "l4-converge-test: a step of 0 expected fails: $$(cat $(L4_CONVERGE_TEST)/old_rule/check.log)"
	@if $(call l4_converge_case,eight_lanes,l4n1s1,$(CONVERGE_SOURCES)); then \
	  echo "l4-converge-test: FAIL, the eight-lane top passed"; exit 1; fi
	@grep -q "testbench: cycle [0-9]*: PARAM reads 8 lanes" $(L4_CONVERGE_TEST)/eight_lanes/check.log || \
	  { echo "l4-converge-test: FAIL, the read of PARAM did not fail"; cat $(L4_CONVERGE_TEST)/eight_lanes/check.log; exit 1; }
	@echo "l4-converge-test: the eight-lane top fails: $$(cat $(L4_CONVERGE_TEST)/eight_lanes/check.log)"
	@echo "l4-converge-test: the check fails as it must"
