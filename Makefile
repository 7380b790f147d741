# neston-iqc build

DESIGN    = neston_iqc
NUM_CORES = 8
BUILD     = build
export NUM_CORES

# Parts
# PART=l4 builds the four-lane part with the same scripts, in its own build
# folder and with its own settings (l4/part.mk).
PART       ?=
BUILD_ROOT := $(BUILD)
FLOW_CONFIG = flow/config.mk
ifeq ($(PART),l4)
include l4/part.mk
else ifneq ($(PART),)
$(error unknown PART '$(PART)', expected l4 or nothing)
endif
# The released settings, then a part's own, which override them
FLOW_CONFIGS = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))

# Speed grades
# One layout serves both grades. Synthesis and the layout flow always time
# the faster one; checks that the grade changes run once for each of GRADES
# (or for GRADE, where a target takes one).
FLOW_GRADE ?= 1500
GRADES     ?= 1500 1400
GRADE      ?= 1500
override export SPEED_GRADE = $(FLOW_GRADE)
# The sign-off level of a grade, in a recipe: $(call level,$$grade)
level = $$( [ $(1) = 1400 ] && echo $(DESIGN) || echo $(DESIGN)_$(1) )

include tools/synth.mk
include tools/flow.mk

# Inputs of the layout
# The platform and synthesis includes set PLATFORM_DIR and SYNTH_NETLIST.
NETLIST ?= $(SYNTH_NETLIST)
SDC     ?= constraints/$(DESIGN).sdc

FLOW_WORK = $(abspath $(BUILD)/flow)
RESULTS   = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
REPORTS   = $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
STAMPS    = $(FLOW_WORK)/stamps

export FLOW_DIR      = $(abspath flow)
export RESULTS_DIR   = $(RESULTS)
export REPORTS_DIR   = $(REPORTS)
export FLOW_NETLIST  = $(abspath $(NETLIST))
export FLOW_SDC_FILE = $(abspath $(SDC))
export PLATFORM_DIR

# The platform sets DONT_USE_CELLS after the design's settings, so the
# list goes on the command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
	DONT_USE_CELLS="$(DONT_USE)"

# Stage keys
# A stage runs again only when the sum of its inputs' contents, its settings
# and the key of the stage before it has changed. Dates play no part, so a
# kept build folder is reused after a fresh checkout.
sum = $(shell cat $(1) 2>/dev/null | sha256sum | cut -c1-16)
PLATFORM_FILES = $(PLATFORM_STAMP) $(wildcard $(PLATFORM_DIR)/lef/*tech*.lef $(PLATFORM_DIR)/setRC.tcl)

#
# With LAYOUT_ONLY set, no stage runs: the checks then read the layout that
# RESULTS names as it is (a layout built elsewhere, such as an earlier release's).
define stage
@mkdir -p $(STAMPS); \
key="$(2)"; \
if [ -n "$(LAYOUT_ONLY)" ]; then \
  echo "$(1): not run, the checks read $(RESULTS)"; \
elif [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$key" ]; then \
  echo "$(1): up to date ($$key)"; \
else \
  rm -f $(STAMPS)/$(1) && $(3) && echo "$$key" > $(STAMPS)/$(1); \
fi
endef

.PHONY: floorplan place cts route final picture picture-final check-floorplan check-floorplan-drop check-floorplan-drop-test \
	check-route check-gds check-gds-test early ci-flow FORCE

# Floorplan
FLOORPLAN_INPUTS = $(NETLIST) $(SDC) $(FLOW_CONFIGS) tools/flow.mk $(PLATFORM_FILES) \
	flow/post_floorplan.tcl flow/plan.tcl flow/pins.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/pdn.tcl flow/drop.tcl flow/track_share.tcl flow/signal_cell.tcl

floorplan: $(STAMPS)/floorplan
$(STAMPS)/floorplan: $(PLATFORM_STAMP) $(if $(LAYOUT_ONLY),,$(NETLIST)) FORCE
	$(call stage,floorplan,$(call sum,$(FLOORPLAN_INPUTS)),\
	  mkdir -p $(RESULTS) && cp $(NETLIST) $(RESULTS)/1_2_yosys.v && cp $(SDC) $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) clean_floorplan do-1_synth do-floorplan && \
	  STAGE=2_floorplan $(LAYOUT_RUN) flow/write_def.tcl)

# Placement
PLACE_INPUTS = $(STAMPS)/floorplan flow/post_global_place.tcl flow/spares.tcl flow/spare_plan.tcl flow/scan_stitch.tcl flow/clock_root.tcl flow/port_buffers.tcl flow/report_place.tcl flow/write_def.tcl

place: $(STAMPS)/place
$(STAMPS)/place: $(STAMPS)/floorplan FORCE
	$(call stage,place,$(call sum,$(PLACE_INPUTS)),\
	  $(ORFS) clean_place do-place && \
	  STAGE=3_place $(LAYOUT_RUN) flow/write_def.tcl)

# Clock tree
CTS_INPUTS = $(STAMPS)/place flow/pre_cts.tcl flow/post_cts.tcl flow/reserve.tcl

cts: $(STAMPS)/cts
$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call stage,cts,$(call sum,$(CTS_INPUTS)),\
	  $(ORFS) clean_cts do-cts && \
	  STAGE=4_cts $(LAYOUT_RUN) flow/write_def.tcl)

# Routing, then SLVT cells with setup slack to spare go back to LVT (the
# same footprint, so no wire changes), the hold buffers that the bin inputs
# do not need on the routed timing come off (an ECO on the routed database,
# which routes on the layers of the settings), and bin inputs still short of
# setup get SLVT cells on their path where their hold allows.
flow_setting = $(lastword $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_CONFIGS)))
ECO_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER,$(name)=$(call flow_setting,$(name)))

# Spare-cell and bin-input settings of a part, which the checks read as the
# stages do
PART_SETTINGS = SPARE_TAP_RESERVE SPARE_RING SPARE_OUTPUT_M3 BIN_GAP_SETUP_SS BIN_GAP_HOLD_FF BIN_GAP_HOLD_SS BIN_SETUP_GOAL_SS
$(foreach name,$(PART_SETTINGS),$(eval export $(name) := $(call flow_setting,$(name))))

#
# With ROUTED_CORNERS = single in the settings these steps time one corner a
# run: threshold recovery at SS, the balancing's figures at FF and then its
# edits at SS, the threshold step at SS and then its check at FF.
ROUTED_CORNERS = $(call flow_setting,ROUTED_CORNERS)
ifeq ($(ROUTED_CORNERS),single)
routed_steps = \
	  ROUTED_CORNERS=single ROUTED_CORNER=slow VT_SETUP_MARGIN=$(call flow_setting,VT_SETUP_MARGIN) \
	    $(LAYOUT_RUN) flow/vt_recovery.tcl > $(REPORTS)/5_vt.log 2>&1 && \
	  ROUTED_CORNERS=single ROUTED_CORNER=fast $(ECO_LAYERS) $(LAYOUT_RUN) flow/eco_bin_inputs.tcl > $(REPORTS)/5_eco_fast.log 2>&1 && \
	  ROUTED_CORNERS=single ROUTED_CORNER=slow $(ECO_LAYERS) $(LAYOUT_RUN) flow/eco_bin_inputs.tcl > $(REPORTS)/5_eco.log 2>&1 && \
	  ROUTED_CORNERS=single ROUTED_CORNER=slow $(LAYOUT_RUN) flow/bin_input_vt.tcl > $(REPORTS)/5_bin_vt.log 2>&1 && \
	  ROUTED_CORNERS=single ROUTED_CORNER=fast $(LAYOUT_RUN) flow/bin_input_vt.tcl > $(REPORTS)/5_bin_vt_fast.log 2>&1
else
routed_steps = \
	  VT_SETUP_MARGIN=$(call flow_setting,VT_SETUP_MARGIN) $(LAYOUT_RUN) flow/vt_recovery.tcl > $(REPORTS)/5_vt.log 2>&1 && \
	  $(ECO_LAYERS) $(LAYOUT_RUN) flow/eco_bin_inputs.tcl > $(REPORTS)/5_eco.log 2>&1 && \
	  $(LAYOUT_RUN) flow/bin_input_vt.tcl > $(REPORTS)/5_bin_vt.log 2>&1
endif

route: $(STAMPS)/route
$(STAMPS)/route: $(STAMPS)/cts FORCE
	$(call stage,route,$(call sum,$(STAMPS)/cts flow/vt_recovery.tcl flow/reserve.tcl flow/spare_plan.tcl flow/eco_bin_inputs.tcl flow/bin_input_vt.tcl flow/spare_routing.tcl \
	  flow/bin_input_floors.tcl flow/bin_input_gaps.tcl flow/corner_timing.tcl),\
	  $(ORFS) clean_route do-route && \
	  $(routed_steps) && \
	  STAGE=5_route $(LAYOUT_RUN) flow/write_def.tcl)

# Final database, DEF and GDS
# Fill is the flow's stage and leaves the routing as it is. KLayout merges the
# GDS with the derived platform's layer map, which has nothing above M7.
final: $(STAMPS)/final
$(STAMPS)/final: $(STAMPS)/route FORCE
	$(call stage,final,$(call sum,$(STAMPS)/route),\
	  $(ORFS) clean_finish do-final do-gds)

# Pictures of the floorplan and the placed layout
picture: $(STAMPS)/picture
$(STAMPS)/picture: $(STAMPS)/place FORCE
	$(call stage,picture,$(call sum,$(STAMPS)/place flow/picture.tcl),\
	  for stage in 2_floorplan 3_place; do \
	    STAGE=$$stage QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init flow/picture.tcl || exit 1; \
	  done)

# scan_en's arrival at its sinks in shift, at SS and at FF (a report)
.PHONY: scan-en-arrival
scan-en-arrival: $(STAMPS)/final
	@for corner in SS FF; do \
	  CHECK_CORNER=$$corner SCAN_EN_REPORT=$(REPORTS)/6_scan_en_$$corner.rpt $(LAYOUT_RUN) flow/scan_en_arrival.tcl \
	    > $(REPORTS)/6_scan_en_$$corner.log 2>&1 || { tail -5 $(REPORTS)/6_scan_en_$$corner.log; exit 1; }; \
	  cat $(REPORTS)/6_scan_en_$$corner.rpt; \
	done

# Picture of the final layout
.PHONY: picture-final
picture-final: $(STAMPS)/final
	STAGE=6_final QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init flow/picture.tcl

# Floorplan and scan targets on the placed layout (or on the DEF given)
FLOORPLAN_CHECK_DEF ?= $(RESULTS)/3_place.def
check-floorplan: $(STAMPS)/place
	CHECK_DEF=$(FLOORPLAN_CHECK_DEF) $(LAYOUT_RUN) flow/check_floorplan.tcl

# Static drop estimate of the floorplan, on its own database
FLOORPLAN_DROP = $(abspath $(BUILD)/floorplan_drop)
FEED_SETTINGS = $(foreach name,FEED_PITCH FEED_OFFSET,$(if $(call flow_setting,$(name)),$(name)=$(call flow_setting,$(name))))
check-floorplan-drop: $(STAMPS)/floorplan
	@mkdir -p $(FLOORPLAN_DROP)
	CHECK_ODB=$(RESULTS)/2_floorplan.odb REPORTS_DIR=$(FLOORPLAN_DROP) FEED_FILE=$(FLOORPLAN_DROP)/power_sources.toml \
	  $(FEED_SETTINGS) $(LAYOUT_RUN) flow/drop.tcl

# The estimate must fail on a grid with M6 and M7 straps only at the feed
# rows and lines, and the drop step on feed lines whose phase
# (FEED_TEST_OFFSET from the west core edge) puts the fourth VSS line
# outside the core
FEED_TEST_OFFSET ?= 16
FLOORPLAN_DROP_TEST = $(abspath $(BUILD)/floorplan_drop_test)
check-floorplan-drop-test: $(STAMPS)/floorplan
	@mkdir -p $(FLOORPLAN_DROP_TEST)
	THIN_ODB=$(FLOORPLAN_DROP_TEST)/thin_grid.odb $(LAYOUT_RUN) tests/cases/floorplan_drop/thin_grid.tcl
	@if CHECK_ODB=$(FLOORPLAN_DROP_TEST)/thin_grid.odb REPORTS_DIR=$(FLOORPLAN_DROP_TEST) \
	  FEED_FILE=$(FLOORPLAN_DROP_TEST)/power_sources.toml \
	  $(LAYOUT_RUN) flow/drop.tcl > $(FLOORPLAN_DROP_TEST)/check.log 2>&1; then \
	  echo "check-floorplan-drop-test: the estimate passed a thinned grid"; exit 1; fi
	@for net in VDD VSS; do \
	  grep -q "^FAIL  drop_$$net " $(FLOORPLAN_DROP_TEST)/check.log || \
	    { echo "check-floorplan-drop-test: drop_$$net did not fail"; cat $(FLOORPLAN_DROP_TEST)/check.log; exit 1; }; \
	done; echo "check-floorplan-drop-test: the estimate fails as it must"
	@if CHECK_ODB=$(RESULTS)/2_floorplan.odb REPORTS_DIR=$(FLOORPLAN_DROP_TEST) FEED_FILE=$(FLOORPLAN_DROP_TEST)/power_sources.toml \
	  FEED_PITCH=$(call flow_setting,FEED_PITCH) FEED_OFFSET=$(FEED_TEST_OFFSET) \
	  $(LAYOUT_RUN) flow/drop.tcl > $(FLOORPLAN_DROP_TEST)/feed.log 2>&1; then \
	  echo "check-floorplan-drop-test: the drop step passed feed lines at $(FEED_TEST_OFFSET) um"; exit 1; fi
	@grep -q "^FAIL  feed_VSS .*lines outside the core: [0-9]" $(FLOORPLAN_DROP_TEST)/feed.log || \
	  { echo "check-floorplan-drop-test: feed_VSS did not fail on a line outside the core"; cat $(FLOORPLAN_DROP_TEST)/feed.log; exit 1; }
	@echo "check-floorplan-drop-test: a feed line outside the core fails as it must: $$(grep '^FAIL  feed_VSS' $(FLOORPLAN_DROP_TEST)/feed.log | cut -c1-160)"

# Routed layout against the bars of CI
# Slack misses and router violations pass only where signoff/pending lists them.
# Both grades, both modes, each corner in a run of its own (flow/check_route.tcl
# says why).
check-route: $(STAMPS)/route
	@status=0; for grade in $(GRADES); do for mode in func shift; do for corner in slow fast; do \
	  SPEED_GRADE=$$grade CHECK_LEVEL=$(call level,$$grade) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    $(LAYOUT_RUN) flow/check_route.tcl || status=1; \
	done; done; done; exit $$status

# The route check must fail a layout whose bin inputs have less slack than
# asked (floors of 100 ps), whose reserves are short (1 ns asked), whose
# spare flops are not within 0.1 ps of their anchors' clock, one
# with a hold buffer between a bin input's pin and its port buffer, and a
# run that names no corner.
ROUTE_TEST = $(abspath $(BUILD)/route_test)
check-route-test: $(STAMPS)/route
	@mkdir -p $(ROUTE_TEST)
	@for corner in slow fast; do \
	  if BIN_HOLD_FLOOR_FF=100 BIN_HOLD_FLOOR_SS=100 BIN_SETUP_FLOOR_SS=100 SETUP_RESERVE=1000 TAP_RESERVE=1000 SPARE_CLOCK_SKEW=0.1 \
	    CHECK_MODE=func CHECK_CORNER=$$corner CHECK_DRC=$(REPORTS)/5_route_drc.rpt REPORTS_DIR=$(ROUTE_TEST) \
	    $(LAYOUT_RUN) flow/check_route.tcl > $(ROUTE_TEST)/floor_$$corner.log 2>&1; then \
	    echo "check-route-test: the route check passed bin inputs under 100 ps floors at the $$corner corner"; exit 1; fi; done
	@cat $(ROUTE_TEST)/floor_slow.log $(ROUTE_TEST)/floor_fast.log > $(ROUTE_TEST)/floor.log
	@for item in bin_input_hold/FF bin_input_hold/SS bin_input_setup/SS setup_reserve/SS tap_reserve/SS spare_clock/SS spare_clock/FF; do \
	  grep -q "^FAIL  $$item " $(ROUTE_TEST)/floor.log || \
	    { echo "check-route-test: $$item did not fail"; cat $(ROUTE_TEST)/floor.log; exit 1; }; done
	ROUTE_ODB=$(RESULTS)/5_route.odb SPOILED_DEF=$(ROUTE_TEST)/pin_buffer.def \
	  $(LAYOUT_RUN) tests/cases/route/pin_buffer.tcl > $(ROUTE_TEST)/pin_buffer.log 2>&1
	@if CHECK_MODE=func CHECK_CORNER=slow CHECK_DEF=$(ROUTE_TEST)/pin_buffer.def CHECK_DRC=$(REPORTS)/5_route_drc.rpt REPORTS_DIR=$(ROUTE_TEST) \
	  $(LAYOUT_RUN) flow/check_route.tcl > $(ROUTE_TEST)/pin_net.log 2>&1; then \
	  echo "check-route-test: the route check passed a hold buffer at a bin pin"; exit 1; fi
	@grep -q "^FAIL  bin_input_port_net .*bin_in_data\[0\]" $(ROUTE_TEST)/pin_net.log || \
	  { echo "check-route-test: bin_input_port_net did not fail"; grep -E "^(pass|FAIL)" $(ROUTE_TEST)/pin_net.log; exit 1; }
	@if CHECK_MODE=func CHECK_CORNER= REPORTS_DIR=$(ROUTE_TEST) $(LAYOUT_RUN) flow/check_route.tcl > $(ROUTE_TEST)/no_corner.log 2>&1; then \
	  echo "check-route-test: the route check passed without a corner"; exit 1; fi
	@grep -q "^FAIL  corner " $(ROUTE_TEST)/no_corner.log || \
	  { echo "check-route-test: a run without a corner did not fail its corner item"; cat $(ROUTE_TEST)/no_corner.log; exit 1; }
	@echo "check-route-test: the route check fails on short floors, reserves and spare clock margins, on a pin-net buffer and without a corner, as it must"

# Worst setup and hold paths of the final layout, by class, into
# 6_path_classes.rpt. The timer's dumps go to PATHS_DIR.
.PHONY: path-classes path-classes-test
# PATHS_ODB times another routed database (the baseline of an earlier
# release), at the grade GRADE; path-classes runs both grades.
.PHONY: path-classes-grade
PATHS_DIR = $(abspath $(BUILD)/paths/$(GRADE))
PATHS_ODB ?= $(RESULTS)/6_final.odb
PATHS_REPORT ?= $(REPORTS)/6_path_classes_$(GRADE).rpt
path-classes:
	@for grade in $(GRADES); do $(MAKE) --no-print-directory path-classes-grade GRADE=$$grade || exit 1; done
path-classes-grade: $(if $(filter $(RESULTS)/6_final.odb,$(PATHS_ODB)),$(STAMPS)/final)
	@mkdir -p $(PATHS_DIR) $(dir $(PATHS_REPORT))
	rm -f $(PATHS_DIR)/*_func_*.tsv $(PATHS_DIR)/*_func_*.json $(PATHS_DIR)/*_shift_*.tsv $(PATHS_DIR)/*_shift_*.json
	@for mode in func shift; do for corner in slow fast; do \
	  echo "path classes: $$mode, $$corner corner"; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner SPEED_GRADE=$(GRADE) CHECK_ODB=$(PATHS_ODB) PATHS_WORK=$(PATHS_DIR) \
	    $(LAYOUT_RUN) flow/path_classes.tcl || exit 1; done; done
	$(PYTHON_EXE) flow/path_classes.py $(PATHS_DIR) $(PATHS_REPORT)

# The table must not come out of a dump that lacks paths
path-classes-test: path-classes-grade
	@rm -rf $(PATHS_DIR)/test && mkdir -p $(PATHS_DIR)/test
	cp $(PATHS_DIR)/*_FF.* $(PATHS_DIR)/*_SS.* $(PATHS_DIR)/test/
	sed -i '/^path\t4[0-9]\t/d' $(PATHS_DIR)/test/hold_shift_FF.tsv
	@if $(PYTHON_EXE) flow/path_classes.py $(PATHS_DIR)/test $(PATHS_DIR)/test/6_path_classes.rpt \
	  > $(PATHS_DIR)/test/table.log 2>&1; then \
	  echo "path-classes-test: the table came out of a dump without paths 40 to 49"; exit 1; fi
	@grep -q "expected paths 1 to 50" $(PATHS_DIR)/test/table.log || \
	  { echo "path-classes-test: the table failed for another reason"; cat $(PATHS_DIR)/test/table.log; exit 1; }
	@echo "path-classes-test: the table fails on a short dump, as it must"

# Nothing above M7 in the final GDS
PYTHON_EXE ?= python3
check-gds: $(STAMPS)/final
	$(PYTHON_EXE) flow/check_gds_layers.py $(RESULTS)/6_final.gds $(KIT_PLATFORM_DIR)/KLayout/asap7.lyt

# The layer check must fail on a GDS with a shape on V7 and M8
check-gds-test:
	@mkdir -p $(BUILD)/gds_test
	$(PYTHON_EXE) tests/cases/gds/make_upper_layers.py $(BUILD)/gds_test/upper_layers.gds
	@if $(PYTHON_EXE) flow/check_gds_layers.py $(BUILD)/gds_test/upper_layers.gds $(KIT_PLATFORM_DIR)/KLayout/asap7.lyt; then \
	  echo "check-gds-test: the layer check passed a GDS with upper layers"; exit 1; \
	else echo "check-gds-test: the layer check fails as it must"; fi

# Final layout: frozen outline, SLVT share, utilization, grid tracks
check-final: $(STAMPS)/final
	$(LAYOUT_RUN) flow/check_final.tcl

# The final check must fail on a layout that breaks its targets, on each one
check-final-test: $(STAMPS)/final
	@mkdir -p $(BUILD)/final_test
	SPOILED_ODB=$(abspath $(BUILD)/final_test/spoiled.odb) $(LAYOUT_RUN) tests/cases/final/spoil.tcl
	@if CHECK_ODB=$(abspath $(BUILD)/final_test/spoiled.odb) REPORTS_DIR=$(abspath $(BUILD)/final_test) \
	  $(LAYOUT_RUN) flow/check_final.tcl > $(BUILD)/final_test/check.log 2>&1; then \
	  echo "check-final-test: the final check passed a spoiled layout"; exit 1; fi
	@for item in outline slvt_share grid_tracks; do \
	  grep -q "^FAIL  $$item " $(BUILD)/final_test/check.log || \
	    { echo "check-final-test: $$item did not fail"; cat $(BUILD)/final_test/check.log; exit 1; }; \
	done; echo "check-final-test: the final check fails as it must"

# Static drop on the final layout, at the cell powers of a sign-off table
# (POWER_TABLE, sign-off's power/instances.tsv) and the macro powers of a
# limits file (DROP_LIMITS: the requirements', or the 1.5 GHz grade's)
DROP_LIMITS ?= signoff/$(DESIGN).limits.toml
check-drop: $(STAMPS)/final
	POWER_TABLE="$(POWER_TABLE)" DROP_LIMITS=$(DROP_LIMITS) $(LAYOUT_RUN) flow/drop_final.tcl

# The drop check must fail on a table whose powers are ten times too high
check-drop-test: $(STAMPS)/final
	@mkdir -p $(BUILD)/drop_test
	awk 'BEGIN { FS = OFS = "\t" } NR > 1 { for (i = 3; i <= 6; i++) $$i *= 10 } { print }' \
	  "$(POWER_TABLE)" > $(BUILD)/drop_test/ten_times.tsv
	@if POWER_TABLE=$(abspath $(BUILD)/drop_test/ten_times.tsv) REPORTS_DIR=$(abspath $(BUILD)/drop_test) \
	  $(LAYOUT_RUN) flow/drop_final.tcl > $(BUILD)/drop_test/check.log 2>&1; then \
	  echo "check-drop-test: the drop check passed ten times the power"; exit 1; fi
	@grep -q "^FAIL  drop_VDD" $(BUILD)/drop_test/check.log || \
	  { echo "check-drop-test: the drop did not fail"; cat $(BUILD)/drop_test/check.log; exit 1; }
	@echo "check-drop-test: the drop check fails as it must"

# Gap at the bin inputs between our extraction and sign-off's parasitics on
# the final layout, input by input, against the margins that the flow keeps
# (flow/bin_input_floors.tcl). GAP_SPEF_DIR holds a sign-off run's SPEF.
GAP_SPEF_DIR ?= $(SIGNOFF_OUT)_$(FLOW_GRADE)/parasitics
GAP_DIR       = $(abspath $(BUILD)/extraction_gap)
.PHONY: extraction-gap extraction-gap-test
extraction-gap: $(STAMPS)/final
	@mkdir -p $(GAP_DIR)
	SPEED_GRADE=$(FLOW_GRADE) SIGNOFF_SPEF_DIR=$(abspath $(GAP_SPEF_DIR)) REPORTS_DIR=$(GAP_DIR) CHECK_ODB=$(RESULTS)/6_final.odb \
	  GAP_REPORT=$(REPORTS)/6_extraction_gap.tsv $(LAYOUT_RUN) flow/extraction_gap.tcl > $(GAP_DIR)/gap.log 2>&1 || \
	  { tail -6 $(GAP_DIR)/gap.log; exit 1; }
	@tail -4 $(GAP_DIR)/gap.log

# The gap check must fail where a margin is below the gap (here 0.1 ps)
extraction-gap-test: $(STAMPS)/final
	@mkdir -p $(GAP_DIR)/test
	@if SPEED_GRADE=$(FLOW_GRADE) SIGNOFF_SPEF_DIR=$(abspath $(GAP_SPEF_DIR)) REPORTS_DIR=$(GAP_DIR)/test \
	  CHECK_ODB=$(RESULTS)/6_final.odb GAP_REPORT=$(GAP_DIR)/test/gap.tsv GAP_LIMITS="setup_SS 0.1 hold_FF 0.1" \
	  $(LAYOUT_RUN) flow/extraction_gap.tcl > $(GAP_DIR)/test/gap.log 2>&1; then \
	  echo "extraction-gap-test: the gap check passed margins of 0.1 ps"; exit 1; fi
	@grep -q "^FAIL  setup_SS gap" $(GAP_DIR)/test/gap.log || \
	  { echo "extraction-gap-test: setup_SS did not fail"; tail -5 $(GAP_DIR)/test/gap.log; exit 1; }
	@echo "extraction-gap-test: the gap check fails on a margin under the gap, as it must"

# Constraints and taps before routing, at both levels
early: $(STAMPS)/place
	@status=0; for grade in $(GRADES); do \
	  signoff run signoff/$(call level,$$grade).toml --early $(RESULTS)/3_place.def \
	    --out $(BUILD)/signoff/early_$$grade || status=1; \
	done; exit $$status

FORCE:

# Reference model and its vectors
.PHONY: model vectors test ci

model:
	cd model && python3 test_model.py

vectors:
	python3 model/gen_vectors.py

# Function: lock, design, bench, coverage and mutants, at the 1.5 GHz level
# (its bench clock is the faster one, and its goals hold latency and feedback
# exactly), with the 1.5 GHz design description checked against design.json
.PHONY: design-grades
design-grades:
	$(PYTHON_EXE) flow/design_grade.py --period 0.666 --check design_1500.json

test: platform design-grades
	signoff run signoff/$(DESIGN)_1500.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/test

# CI: function, model, stack, the flow to GDS with the 1.5 GHz constraints,
# both levels' early check on the placed layout, the routed layout's slack at
# both grades (misses pass only where signoff/pending lists them), the own
# checks with their negative tests, the connection trial, the final netlist
# against the RTL, and the four-lane part's bench, flow, early check, route
# check and equivalence (l4/l4.mk). The mutant proofs and the trial's
# negative test run in make signoff.
CI_LAYOUT_CHECKS = check-route check-route-test check-floorplan check-spares-test check-pins check-pins-test check-gds check-final check-final-test \
	scan scan-cut reset4 reset4-cut hold-links hold-links-test path-classes path-classes-test connection-trial
ci: test model check-stack lanes count-wrap converge converge-test check-gds-test ready-seen-proof ready-seen-proof-cut
	$(MAKE) synth floorplan check-floorplan-drop check-floorplan-drop-test place early cts route final
	$(MAKE) $(CI_LAYOUT_CHECKS)
	$(MAKE) equiv
	$(MAKE) l4-ci

# Sign-off of revision B and the four-lane part: both layouts, the three
# sign-off runs (revision B at 1.5 and 1.4 GHz, the four-lane part), then
# every own check with its negative test on each layout, the connection
# trial of each included. Every part runs, and the target fails at the end
# if one did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_OUT   = $(BUILD)/signoff/release
SIGNOFF_FLAGS ?=
OWN_CHECKS    = lanes count-wrap converge converge-test ready-seen-proof ready-seen-proof-cut mutant-proofs mutant-proofs-cut \
	check-floorplan-drop check-floorplan-drop-test \
	check-floorplan check-spares-test check-pins check-pins-test check-route check-route-test check-gds check-gds-test check-final check-final-test \
	check-drop-grades check-drop-test scan scan-cut reset4 reset4-cut hold-links hold-links-test \
	macro-power macro-power-test path-classes path-classes-test scan-en-arrival extraction-gap extraction-gap-test \
	equiv connection-trial connection-trial-test handoff handoff-test

.PHONY: signoff check-drop-grades
signoff: platform
	$(MAKE) synth floorplan place cts route final
	$(MAKE) l4-flow
	@status=0; \
	for grade in $(GRADES); do \
	  signoff run signoff/$(call level,$$grade).toml -j 4 --out $(SIGNOFF_OUT)_$$grade $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) l4-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) $$target POWER_TABLE=$(abspath $(SIGNOFF_OUT))_1400/power/instances.tsv || \
	    { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) l4-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off"; fi; \
	exit $$status

# The own drop at each grade's figures: the 1.5 GHz workload with the 1.5 GHz
# macro power, and the 1.4 GHz workload with the requirements' macro power
check-drop-grades:
	@status=0; for grade in $(GRADES); do \
	  limits=signoff/$(call level,$$grade).limits.toml; \
	  $(MAKE) --no-print-directory check-drop DROP_LIMITS=$$limits \
	    POWER_TABLE=$(abspath $(SIGNOFF_OUT))_$$grade/power/instances.tsv || status=1; \
	done; exit $$status

# Runs of the project's own at other lane counts
include tools/sim.mk
include tools/gatesim.mk
include tests/scan/scan.mk
include tests/reset4/reset4.mk
include tests/lanes/lanes.mk
include tools/equiv.mk

# Pins, outline and feed points against release 1.2's final layout
include flow/pins.mk

# Negative tests of the spare cells' check
include tests/cases/spares/spares.mk

# Proof that ready_seen's reset value never reaches a port
include tests/proof/proof.mk

# Proofs for surviving mutants: the coefficient memory's write enable and
# the reorder's framing invariants
include tests/proof/mutants.mk

# Convergence of the RTL against the model
include tools/converge.mk
include tests/converge/converge.mk

# Hand-off views of the final layout
include flow/handoff/handoff.mk
include flow/hold_links.mk

# Register-file port duty and macro power on sign-off's workload, with the
# clock pins' energy predicted for clocks gated by the port enables
# Each grade's table takes that grade's workload and limits.
POWER_DIR ?= $(SIGNOFF_OUT)_1400
MACRO_POWER = $(PYTHON_EXE) flow/macro_power.py --limits signoff/$(DESIGN).limits.toml

.PHONY: macro-power macro-power-test
macro-power:
	@status=0; for grade in $(GRADES); do \
	  level=$(call level,$$grade); \
	  echo "macro-power: level $$level"; \
	  $(PYTHON_EXE) flow/macro_power.py --limits signoff/$$level.limits.toml \
	    $(SIGNOFF_OUT)_$$grade/activity/activity.tcl $(SIGNOFF_OUT)_$$grade/power/instances.tsv || status=1; \
	done; exit $$status

# A pin whose activity lacks its duty must stop the table
macro-power-test:
	@if $(MACRO_POWER) tests/cases/macro_power/bad_activity.tcl $(POWER_DIR)/power/instances.tsv \
	    > $(BUILD)/macro_power_test.log 2>&1; then \
	  echo "macro-power-test: a short activity line passed"; exit 1; fi; \
	grep -q 'bad_activity.tcl:9: unparsed line' $(BUILD)/macro_power_test.log || \
	  { cat $(BUILD)/macro_power_test.log; exit 1; }; \
	echo "macro-power-test: $$(cat $(BUILD)/macro_power_test.log)"

# Metal-only fix stage, and its connection trial on the routed layout
include eco/eco.mk
include eco/trial.mk

# Four-lane part
include l4/l4.mk
