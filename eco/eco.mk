# Metal-only fix on the spare cells
# A fix starts from the whole RTL with its change, in a folder of its own
# (FIX_RTL), which synthesis takes with the released script. Release 1.4.1
# was built this way, from a patched copy of release 1.4's RTL.

ECO_DIR     = $(BUILD)/eco
FIX_RTL    ?=
ECO_SYNTH   = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH)/$(DESIGN).v
eco_rtl     = $(sort $(wildcard $(FIX_RTL)/*.v))

.PHONY: eco-synth
eco-synth:
	@test -n "$(eco_rtl)" || { echo "eco-synth: FIX_RTL names no folder of RTL files"; exit 1; }
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(eco_rtl)"

# Fix stage
# On the released final database: the fix's logic (the patched netlist's
# new registers with their cones, and the readback splice) as one module,
# mapped onto the spare gates alone, then placed on the nearest free spares
# and routed on M2 to M5. Its routed database goes into a variant of the
# flow's folders, whose final stage gives the final database, DEF, netlist,
# parasitics and GDS under the flow's names.
include tools/fix_map.mk

FIX_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/fix
FIX_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/fix
FIX_LOGS    = $(FLOW_WORK)/logs/asap7/$(DESIGN)/fix
FIX_WORK    = $(ECO_DIR)/map
SPARE_LIBS  = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*))
CELL_LIBS   = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*))
FIX_INPUTS  = $(STAMPS)/final $(ECO_NETLIST) $(SYNTH_NETLIST) eco/make_patch.py eco/netlist.py eco/spare_lib.py \
	eco/fix_cells.py eco/fix_layout.tcl tools/fix_map.mk flow/spare_plan.tcl flow/clock_root.tcl

.PHONY: eco
eco: $(STAMPS)/eco
$(STAMPS)/eco: $(STAMPS)/final eco-synth FORCE
	$(call stage,eco,$(call sum,$(FIX_INPUTS)),\
	  start=$$(date +%s) && rm -rf $(FIX_RESULTS) $(FIX_REPORTS) $(FIX_LOGS) $(FIX_WORK) && \
	  mkdir -p $(FIX_RESULTS) $(FIX_REPORTS) $(FIX_LOGS) $(FIX_WORK)/libs && \
	  $(PYTHON_EXE) eco/make_patch.py --base $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	    $(foreach lib,$(CELL_LIBS),--lib $(lib)) --verilog $(FIX_WORK)/fix_cone.v --ports $(FIX_WORK)/fix_ports.tcl \
	    --report $(FIX_REPORTS)/fix_logic.rpt && \
	  $(PYTHON_EXE) eco/spare_lib.py --plan flow/spare_plan.tcl --extra BUFx2_ASAP7_75t_L --out $(FIX_WORK)/libs \
	    $(SPARE_LIBS) > $(FIX_WORK)/libs.log && \
	  $(call map_onto_spares,$(FIX_WORK),$(FIX_WORK)/fix_cone.v,$(FIX_WORK)/libs,$(FIX_WORK)/fix_mapped.v) && \
	  $(PYTHON_EXE) eco/fix_cells.py --mapped $(FIX_WORK)/fix_mapped.v --plan flow/spare_plan.tcl \
	    --out $(FIX_WORK)/fix_cells.tcl && \
	  FIX_START=$(RESULTS)/6_final.odb FIX_CELLS=$(FIX_WORK)/fix_cells.tcl FIX_PORTS=$(FIX_WORK)/fix_ports.tcl \
	    FIX_OUT=$(FIX_RESULTS)/5_route.odb FIX_REPORT=$(FIX_REPORTS)/fix.rpt FIX_DRC=$(FIX_REPORTS)/5_route_drc.rpt \
	    FIX_RENAME=$(FIX_REPORTS)/fix_registers.tsv \
	    $(ECO_LAYERS) $(LAYOUT_RUN) eco/fix_layout.tcl > $(FIX_LOGS)/fix.log 2>&1 && \
	  cp $(RESULTS)/6_final.sdc $(FIX_RESULTS)/5_route.sdc && \
	  $(ORFS) FLOW_VARIANT=fix RESULTS_DIR=$(FIX_RESULTS) REPORTS_DIR=$(FIX_REPORTS) LOG_DIR=$(FIX_LOGS) \
	    do-final do-gds && \
	  echo "fix stage: $$(( $$(date +%s) - start )) s from the released final database" \
	    | tee $(FIX_REPORTS)/fix_time.txt)

# Checks of the fixed layout
# The flow's own checks, run on the fix's folders: no stage runs, and each
# check reads the fix's databases, DEF, netlist and GDS. The four-state
# run's negative case takes the reset from the spare flop that holds the
# count's top bit, which its STATUS read must then show.
fix_flop = $(shell awk -F'\t' '$$3 == "bad_block_count[$(1)]" { print $$1 }' $(FIX_REPORTS)/fix.rpt 2>/dev/null)
FIX_LAYOUT = RESULTS=$(FIX_RESULTS) REPORTS=$(FIX_REPORTS) LAYOUT_ONLY=1 RESERVE_SPENT=1 \
	FLOORPLAN_CHECK_DEF=$(FIX_RESULTS)/6_final.def GATE_DIR=$(ECO_DIR)/gates SCAN_DIR=$(ECO_DIR)/scan \
	RESET4_DIR=$(ECO_DIR)/reset4 RESET4_REGISTER='$(call fix_flop,7)' \
	HOLD_LINKS_DIR=$(abspath $(ECO_DIR)/hold_links) PATHS_DIR=$(abspath $(ECO_DIR)/paths) \
	SIGNOFF_OUT=$(BUILD)/signoff/fix HANDOFF=$(BUILD)/fix_handoff HANDOFF_WORK=$(BUILD)/fix_handoff_work \
	HANDOFF_TEST=$(BUILD)/fix_handoff_test GAP_DIR=$(abspath $(ECO_DIR)/extraction_gap)

FIX_LAYOUT_CHECKS = check-route check-gds check-final check-final-test check-pins hold-links hold-links-test \
	scan scan-cut reset4 reset4-cut path-classes check-drop-grades check-drop-test handoff handoff-test \
	extraction-gap extraction-gap-test

.PHONY: eco-checks eco-check-m1 eco-check-m1-test $(addprefix eco-,$(FIX_LAYOUT_CHECKS))
eco-checks: $(addprefix eco-,$(FIX_LAYOUT_CHECKS)) eco-check-m1 eco-check-m1-test

$(addprefix eco-,$(FIX_LAYOUT_CHECKS)): eco-%: $(STAMPS)/eco
	$(MAKE) --no-print-directory $* $(FIX_LAYOUT)

# No new signal wire on M1: only the old tie wires may leave it
eco-check-m1: $(STAMPS)/eco
	$(PYTHON_EXE) flow/check_m1.py $(RESULTS)/6_final.def $(FIX_RESULTS)/6_final.def

# The M1 check must fail on a fixed layout with one more wire on M1
eco-check-m1-test: $(STAMPS)/eco
	@mkdir -p $(ECO_DIR)/m1_test
	$(PYTHON_EXE) tests/cases/m1/add_wire.py $(FIX_RESULTS)/6_final.def $(ECO_DIR)/m1_test/added_wire.def
	@if $(PYTHON_EXE) flow/check_m1.py $(RESULTS)/6_final.def $(ECO_DIR)/m1_test/added_wire.def \
	  > $(ECO_DIR)/m1_test/check.log 2>&1; then \
	  echo "eco-check-m1-test: the M1 check passed a layout with a new M1 wire"; exit 1; fi
	@grep -q "^FAIL  m1_wires  1 new" $(ECO_DIR)/m1_test/check.log || \
	  { cat $(ECO_DIR)/m1_test/check.log; exit 1; }
	@echo "eco-check-m1-test: the M1 check fails on a new M1 wire, as it must"

# Equivalence of the fixed netlist with the patched RTL
.PHONY: eco-equiv
eco-equiv: $(STAMPS)/eco eco-synth
	$(MAKE) --no-print-directory equiv RESULTS=$(FIX_RESULTS) LAYOUT_ONLY=1 SYNTH_DIR=$(ECO_SYNTH) \
	  RTL_FILES="$(eco_rtl)" EQUIV_WORK=$(ECO_DIR)/equiv EQUIV_RENAME=$(abspath $(FIX_REPORTS)/fix_registers.tsv)
