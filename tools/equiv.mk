# Equivalence of the routed netlist with the RTL, by eqcheck
# Included after the stage variables of the Makefile.

EQUIV_WORK   = $(BUILD)/equiv
EQUIV_WALL_S ?= 1800

.PHONY: equiv

equiv: $(STAMPS)/route
	EQUIV_DB=$(RESULTS)/5_route.odb EQUIV_NETLIST=$(RESULTS)/5_route.v EQUIV_WORK=$(EQUIV_WORK) \
	  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_CLOCKS="core_clk reg_clk" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" EST_LANES=$(EST_LANES) LAYOUT_EXE=$(LAYOUT_EXE) \
	  bash tools/eqcheck.sh

# The ECO's final netlist against the patched copy's RTL (release 1.2), with
# the patched copy's synthesis stages as hints
ECO_EQUIV_WORK = $(BUILD)/eco/equiv

.PHONY: eco-equiv
eco-equiv: $(STAMPS)/eco
	EQUIV_DB=$(ECO_RESULTS)/6_final.odb EQUIV_NETLIST=$(abspath $(BUILD)/eco/equiv_netlist.v) EQUIV_WORK=$(ECO_EQUIV_WORK) \
	  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_CLOCKS="core_clk reg_clk" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(eco_rtl)" EST_LANES=$(EST_LANES) LAYOUT_EXE=$(LAYOUT_EXE) \
	  bash tools/eqcheck.sh
