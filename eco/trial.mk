# Connection trial of the spare clusters on the routed layout

TRIAL_DIR      = $(abspath $(BUILD)/trial)
TRIAL_TEST_DIR = $(abspath $(BUILD)/trial_test)
TRIAL_LEFS     = $(wildcard $(PLATFORM_DIR)/lef/*tech*.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_*.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_*.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef)

# One trial into the folder $(1), with the fix stage's extra settings $(2)
# On a copy of the final database, every pin of the access and framing
# control clusters is joined by the fix stage and routed on M2 to M5. The
# check then reads the result: connections, opens, router violations, M6,
# M7, V5 and V6 against the base, blockages over the used outputs, and the
# tapped registers' setup at SS at the part's own grade, one corner a run.
# A changed net with wires on M6 or M7 (a tie net, say) is routed again
# rather than stopping the fix, so that the check reports it. A step that
# fails leaves its files out, and the check then fails the items it could
# not judge.
define trial_run
rm -rf $(1) && mkdir -p $(1) && : > $(1)/times.txt && \
step() { name=$$1; shift; start=$$(date +%s); "$$@"; status=$$?; \
  echo "$$name $$(( $$(date +%s) - start )) s" >> $(1)/times.txt; return $$status; } && \
test -f $(RESULTS)/6_final.odb -a -f $(RESULTS)/6_final.def || \
  { echo "connection trial: no final database and DEF in $(RESULTS)"; exit 1; } && \
step cells env TRIAL_START=$(RESULTS)/6_final.odb TRIAL_CELLS=$(1)/trial_cells.tcl TRIAL_PORTS=$(1)/trial_ports.tcl \
  TRIAL_PINS=$(1)/trial_pins.tsv $(LAYOUT_RUN) eco/trial_cells.tcl > $(1)/cells.log 2>&1 || \
  { tail -3 $(1)/cells.log; exit 1; }; \
step fix env FIX_START=$(RESULTS)/6_final.odb FIX_CELLS=$(1)/trial_cells.tcl FIX_PORTS=$(1)/trial_ports.tcl \
  FIX_OUT=$(1)/trial.odb FIX_REPORT=$(1)/fix.rpt FIX_DRC=$(1)/trial_drc.rpt FIX_ROUTE_UPPER=1 $(2) $(ECO_LAYERS) \
  $(LAYOUT_RUN) eco/fix_layout.tcl > $(1)/fix.log 2>&1; \
if [ -f $(1)/trial.odb ]; then \
  step result env TRIAL_ODB=$(1)/trial.odb TRIAL_FIX_REPORT=$(1)/fix.rpt TRIAL_BLOCKAGES=$(1)/blockages.tsv \
    TRIAL_DEF=$(1)/trial.def $(LAYOUT_RUN) eco/trial_result.tcl > $(1)/result.log 2>&1; \
  step timing_before env TRIAL_ODB=$(RESULTS)/6_final.odb TRIAL_PORTS=$(1)/trial_ports.tcl \
    TRIAL_SLACK=$(1)/taps_before.tsv TRIAL_SPEF=$(1)/before.spef $(LAYOUT_RUN) eco/trial_taps.tcl > $(1)/taps_before.log 2>&1; \
  step timing_after env TRIAL_ODB=$(1)/trial.odb TRIAL_PORTS=$(1)/trial_ports.tcl \
    TRIAL_SLACK=$(1)/taps_after.tsv TRIAL_SPEF=$(1)/after.spef $(LAYOUT_RUN) eco/trial_taps.tcl > $(1)/taps_after.log 2>&1; \
fi; \
$(call trial_check,$(1),$(1)/trial.def,$(1)/connection_trial.rpt)
endef

# The check of a trial's folder $(1) on the result's DEF $(2), into the report $(3)
trial_check = $(PYTHON_EXE) eco/trial_check.py --pins $(1)/trial_pins.tsv --fix-log $(1)/fix.log --fix-report $(1)/fix.rpt \
  --drc $(1)/trial_drc.rpt --base-def $(RESULTS)/6_final.def --trial-def $(2) \
  $(foreach lef,$(TRIAL_LEFS),--lef $(lef)) --blockages $(1)/blockages.tsv --before $(1)/taps_before.tsv \
  --after $(1)/taps_after.tsv --grade $(FLOW_GRADE) --times $(1)/times.txt --report $(3) \
  --part $(DESIGN) --pending eco/trial_pending

.PHONY: connection-trial connection-trial-test
connection-trial: $(STAMPS)/final
	@echo "connection trial: $(RESULTS)/6_final.odb into $(TRIAL_DIR)"
	@$(call trial_run,$(TRIAL_DIR),) && status=0 || status=1; \
	echo "report: $(TRIAL_DIR)/connection_trial.rpt"; exit $$status

# The trial must fail its output_blockages item, and that on M3 alone, when
# the fix stage leaves the M3 blockages over the used outputs, and its opens
# item on that result's DEF with one net's vias down to M1 cut
connection-trial-test: $(STAMPS)/final
	@if ( $(call trial_run,$(TRIAL_TEST_DIR),FIX_KEEP_M3_BLOCKAGE=1) ) > $(TRIAL_TEST_DIR).log 2>&1; then \
	  echo "connection-trial-test: the trial passed with the M3 blockages left over the used outputs"; exit 1; fi
	@grep -q "^FAIL  output_blockages .*(0 on M2, [1-9][0-9]* on M3)" $(TRIAL_TEST_DIR)/connection_trial.rpt || \
	  { echo "connection-trial-test: output_blockages did not fail on M3"; cat $(TRIAL_TEST_DIR).log; exit 1; }
	$(PYTHON_EXE) tests/cases/trial/cut_vias.py $(TRIAL_TEST_DIR)/trial.def $(TRIAL_TEST_DIR)/cut_vias.def
	@if $(call trial_check,$(TRIAL_TEST_DIR),$(TRIAL_TEST_DIR)/cut_vias.def,$(TRIAL_TEST_DIR)/cut_vias.rpt) \
	  > $(TRIAL_TEST_DIR)/cut_vias.log 2>&1; then \
	  echo "connection-trial-test: the trial passed a net without its vias to M1"; exit 1; fi
	@grep -q "^FAIL  opens .* 1 open: fix_n" $(TRIAL_TEST_DIR)/cut_vias.rpt || \
	  { echo "connection-trial-test: opens did not fail on the cut net"; cat $(TRIAL_TEST_DIR)/cut_vias.log; exit 1; }
	@echo "connection-trial-test: the trial fails on the M3 blockages left and on a cut net, as it must:"
	@grep '^FAIL  output_blockages' $(TRIAL_TEST_DIR)/connection_trial.rpt | cut -c1-160
	@grep '^FAIL  opens' $(TRIAL_TEST_DIR)/cut_vias.rpt | cut -c1-160
