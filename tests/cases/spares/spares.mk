# The floorplan and scan check must fail on a placed layout with one fault
# among its spares, each time on the item that covers it
SPARES_TEST = $(abspath $(BUILD)/spares_test)

# Spoil, item, words of the item's fault
define spoiled_check
	@SPOIL=$(1) CHECK_DEF=$(FLOORPLAN_CHECK_DEF) SPOILED_DEF=$(SPARES_TEST)/$(1).def \
	  $(LAYOUT_RUN) tests/cases/spares/spoil.tcl > $(SPARES_TEST)/$(1).log 2>&1 || \
	  { echo "check-spares-test: the $(1) layout was not made"; tail -5 $(SPARES_TEST)/$(1).log; exit 1; }
	@if CHECK_DEF=$(SPARES_TEST)/$(1).def $(LAYOUT_RUN) flow/check_floorplan.tcl > $(SPARES_TEST)/$(1).check.log 2>&1; then \
	  echo "check-spares-test: the check passed the $(1) layout"; exit 1; fi
	@grep -q "^FAIL  $(2) .*$(3)" $(SPARES_TEST)/$(1).check.log || \
	  { echo "check-spares-test: $(2) did not fail on the $(1) layout"; grep -E "^(pass|FAIL) " $(SPARES_TEST)/$(1).check.log; exit 1; }
	@echo "check-spares-test: $$(grep "^FAIL  $(2) " $(SPARES_TEST)/$(1).check.log)"
endef

.PHONY: check-spares-test
check-spares-test: $(STAMPS)/place
	@mkdir -p $(SPARES_TEST)
	$(call spoiled_check,missing,spare_count,access0 xor2 3 of 4)
	$(call spoiled_check,off_chain,spare_chains,spare_access0_flop_[0-7] off the chains)
	$(call spoiled_check,foreign_tie,spare_ties,spare_access0_nand2_0/A on spare_access1_low_0)
	$(call spoiled_check,gated_clock,spare_clocks,spare_access0_flop_1 on 'core_clk' behind)
	$(call spoiled_check,open_output,spare_blockages,spare_access0_nand2_1)
ifeq ($(SPARE_OUTPUT_M3),1)
	$(call spoiled_check,closed_way_up,spare_blockages,under M3 too spare_access0_nand2_1)
endif
	@echo "check-spares-test: the check fails on every spoiled layout, as it must"
