# Release 1.2: STATUS update count, as a functional ECO on the release 1.1
# layout. The frozen RTL and bench stay as they are; the patches below are
# applied to a copy in the build folder, which the ECO's synthesis, sign-off
# and tests read.

ECO_DIR     = $(BUILD)/eco
ECO_SRC     = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RUNS    = eco/bench_runs.txt

.PHONY: eco-src

# The copy is made again whenever a patch, the frozen files or the design
# description change.
eco-src: $(ECO_SRC)/inputs.sha
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_PATCHES) $(ECO_RUNS) eco/make_copy.py design.json; \
	   find rtl tb -type f | sort | xargs sha256sum; } > $(ECO_DIR)/src_inputs.new
	@if cmp -s $(ECO_DIR)/src_inputs.new $@ 2>/dev/null; then rm -f $(ECO_DIR)/src_inputs.new; \
	else \
	  $(PYTHON_EXE) eco/make_copy.py --out $(ECO_SRC) $(foreach patch,$(ECO_PATCHES),--patch $(patch)) \
	    --runs $(ECO_RUNS) && mv $(ECO_DIR)/src_inputs.new $@; \
	fi

# Long runs of the patched bench in the simulator (the wrap runs in CI)
-include tools/eco_sim.mk

# Synthesis of the patched copy, with the frozen synthesis script
ECO_SYNTH   = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH)/$(DESIGN).v
eco_rtl     = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

.PHONY: eco-synth
eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(eco_rtl)"

# ECO stage
# On the final database of the frozen flow: the patch that make_patch.py
# proposes from the frozen and the patched netlists, placed with every other
# cell locked, clocked on existing leaves, linked into a scan link of its
# clock-gate domain and routed again. Its routed database goes into a
# variant of the flow's folders, whose final stage gives the final
# database, DEF, netlist, parasitics and GDS under the flow's names.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/$(DESIGN)/eco
ECO_LOGS    = $(FLOW_WORK)/logs/asap7/$(DESIGN)/eco
ECO_INPUTS  = $(STAMPS)/final $(ECO_NETLIST) $(SYNTH_NETLIST) $(GATE_MODELS) eco/make_patch.py tests/scan/netlist.py \
	eco/rerouted.py \
	eco/eco_layout.tcl flow/clock_root.tcl flow/scan_trace.tcl

.PHONY: eco
eco: $(STAMPS)/eco
$(STAMPS)/eco: $(STAMPS)/final eco-synth $(GATE_MODELS) FORCE
	$(call stage,eco,$(call sum,$(ECO_INPUTS)),\
	  start=$$(date +%s) && rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && \
	  mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) && \
	  $(PYTHON_EXE) eco/make_patch.py --frozen $(SYNTH_NETLIST) --patched $(ECO_NETLIST) \
	    --out $(ECO_REPORTS)/eco_patch.tcl --report $(ECO_REPORTS)/eco_patch.rpt --models $$(cat $(GATE_MODELS)) && \
	  ECO_START=$(RESULTS)/6_final.odb ECO_PATCH=$(ECO_REPORTS)/eco_patch.tcl ECO_OUT=$(ECO_RESULTS)/5_route.odb \
	    ECO_REPORT=$(ECO_REPORTS)/eco.rpt ECO_DRC=$(ECO_REPORTS)/5_route_drc.rpt $(ECO_LAYERS) $(LAYOUT_RUN) eco/eco_layout.tcl > $(ECO_LOGS)/eco.log 2>&1 && \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ORFS) FLOW_VARIANT=eco RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) \
	    do-final do-gds && \
	  $(PYTHON_EXE) eco/rerouted.py --start $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --report $(ECO_REPORTS)/eco.rpt --out $(ECO_REPORTS)/eco_rerouted.tsv && \
	  echo "ECO stage: $$(( $$(date +%s) - start )) s from the final database of the frozen flow" \
	    | tee $(ECO_REPORTS)/eco_time.txt)

# Checks of the ECO layout
# The flow's own checks, run on the ECO's folders: no stage runs, and each
# check reads the ECO's databases, DEF, netlist and GDS. The floorplan and
# scan targets are read off the final DEF. The four-state run's negative
# case takes the reset from the top bit of the new update count, which the
# run's STATUS read must then show.
ECO_LAYOUT = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) LAYOUT_ONLY=1 \
	FLOORPLAN_CHECK_DEF=$(ECO_RESULTS)/6_final.def GATE_DIR=$(ECO_DIR)/gates SCAN_DIR=$(ECO_DIR)/scan \
	RESET4_DIR=$(ECO_DIR)/reset4 RESET4_REGISTER='u_cdc_access.update_count[15]' \
	HOLD_LINKS_DIR=$(abspath $(ECO_DIR)/hold_links) \
	PATHS_DIR=$(abspath $(ECO_DIR)/paths)

ECO_LAYOUT_CHECKS = check-floorplan check-route check-gds check-final check-final-test hold-links hold-links-test \
	scan scan-cut reset4 reset4-cut
ECO_FLOW_CHECKS = $(addprefix eco-,$(ECO_LAYOUT_CHECKS) check-drop check-drop-test handoff handoff-test path-classes)

.PHONY: eco-checks $(ECO_FLOW_CHECKS)
eco-checks: $(addprefix eco-,$(ECO_LAYOUT_CHECKS))

$(ECO_FLOW_CHECKS): eco-%: $(STAMPS)/eco
	$(MAKE) --no-print-directory $* $(ECO_LAYOUT)

# The frozen flow's final DEF, as make rebuilds it, against release 1.1's
# (flow-6). The ECO starts from it.
FLOW6_DEF_SHA256 = 137bcb7d75216d598523179bf2ea46eb426fb80a664012ecd1a63b31f854f507

.PHONY: eco-start
eco-start: $(STAMPS)/final
	@sum=$$(sha256sum < $(RESULTS)/6_final.def | cut -c1-64); \
	if [ "$$sum" = "$(FLOW6_DEF_SHA256)" ]; then \
	  echo "eco-start: the rebuilt final DEF is flow-6's (sha256 $$sum)"; \
	else \
	  echo "eco-start: FAIL, the rebuilt final DEF has sha256 $$sum, flow-6's has $(FLOW6_DEF_SHA256)"; exit 1; \
	fi

# Runs at RTL level on the patched copy: convergence against the model and
# the vectors at 4 and 1 lanes
ECO_SIM_FILES = $(eco_rtl) $(sort $(wildcard $(ECO_SRC)/tb/models/*.v))

.PHONY: eco-converge eco-converge-test eco-lanes
eco-converge eco-converge-test: eco-%: eco-src
	$(MAKE) --no-print-directory $* CONVERGE_FILES="$(ECO_SIM_FILES) tests/converge/converge_tb.sv" \
	  CONVERGE_DIR=$(ECO_DIR)/converge

eco-lanes: eco-src
	$(MAKE) --no-print-directory lanes SIM_INC=$(ECO_SRC)/tb LANES_DIR=$(ECO_DIR)/lanes \
	  LANES_FILES="$(ECO_SIM_FILES) $(ECO_SRC)/tb/iqc_reference.sv tests/lanes/iqc_lanes_tb.sv"

# Picture of the ECO layout with the added cells marked, for doc/images
.PHONY: eco-picture
eco-picture: $(STAMPS)/eco
	ECO_DEF=$(ECO_RESULTS)/6_final.def ECO_PICTURE=$(ECO_REPORTS)/eco_die.png QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_init eco/picture.tcl
	$(PYTHON_EXE) eco/picture.py --def $(ECO_RESULTS)/6_final.def --image $(ECO_REPORTS)/eco_die.png \
	  --out $(ECO_REPORTS)/eco_cells.png
