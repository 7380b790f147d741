# Equivalence of the final netlist with the RTL, by eqcheck
# Included after the stage variables of the Makefile.

EQUIV_WORK   = $(BUILD)/equiv
EQUIV_WALL_S ?= 1800

.PHONY: equiv

equiv: $(STAMPS)/final
	EQUIV_DB=$(RESULTS)/6_final.odb EQUIV_NETLIST=$(abspath $(BUILD)/equiv_netlist.v) EQUIV_WORK=$(EQUIV_WORK) \
	  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_CLOCKS="core_clk reg_clk" PLATFORM_DIR=$(PLATFORM_DIR) \
	  SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" EST_LANES=$(EST_LANES) LAYOUT_EXE=$(LAYOUT_EXE) \
	  EQUIV_RENAME=$(EQUIV_RENAME) EQUIV_TOP=$(DESIGN) bash tools/eqcheck.sh
