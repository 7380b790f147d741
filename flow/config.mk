# neston-iqc layout settings, read by the flow's make

export DESIGN_NAME = neston_iqc
export PLATFORM    = asap7

# inputs
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC_FILE)
# The flow times func and shift together, with scan_en free, so that repair
# gives scan_en a buffer tree and fixes shift hold too.
export SIGNOFF_MODE        = layout

# libraries
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast
MACRO_MASTERS       = fakeregfile_32x46 fakeregfile_64x64
MACRO_LIBS          = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY  = fake.*

# floorplan
# Outline, fixed at RTL freeze: the core that 61% utilization of the frozen
# netlist gave at an aspect ratio of 1.5, and a 1.08 um margin
export DIE_AREA  = 0 0 141.405 211.028
export CORE_AREA = 1.08 1.08 140.292 209.79
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.27
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/drop.tcl
export FEED_PITCH          = 40
export FEED_FILE           = $(FLOW_DIR)/power_sources.toml

# placement
export PLACE_DENSITY          = 0.68
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL         = $(FLOW_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/report_place.tcl
export DONT_BUFFER_PORTS      = 0

# clock tree
# The macro lead is asked for at the slow corner and checked at the fast
# one, where it comes out at a little over half.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_SL)} \
	-root_buf BUFx24_ASAP7_75t_SL -distance_between_buffers 80 $(CTS_TOOL_ARGS)
export MACRO_CLOCK_LEAD       = 105
export MACRO_CLOCK_LEAD_MIN   = 40
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# The 50 worst setup endpoints stood within 15 ps of a zero margin, most
# of them arithmetic stages with LVT cells that had SLVT twins.
export SETUP_SLACK_MARGIN     = 15

# Gap between our extraction and sign-off's parasitics at the bin inputs
# (ps, ours less sign-off's), from revision B's own measures: 5.83, 2.51
# and 4.14 ps on flow-17 against signoff-29, and 6.91 ps of setup at SS on
# flow-20 against signoff-33. The balancing keeps hold 4 ps above the
# allowance at FF and 2 ps above it at SS.
export BIN_GAP_SETUP_SS = 7.5
export BIN_GAP_HOLD_FF  = 3.0
export BIN_GAP_HOLD_SS  = 4.5

# Threshold recovery on the routed layout: an SLVT cell goes back to LVT
# where the setup slack at its outputs stays at least this much (ps, SS,
# our extraction, which reads setup about 1 ps better than sign-off's).
export VT_SETUP_MARGIN = 20

# routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
# The steps after routing time one corner a run, so that the port budgets
# count from each corner's own register.
export ROUTED_CORNERS = single

# spare cells
# The longest tap of release 1.4.1's fix cost 11.6 ps with its gates by the
# tapped register, so the tapped outputs keep 15 ps.
export SPARE_TAP_RESERVE = 15
# Spare outputs keep a way up to M3 (an M3 blockage over each output's M2 one).
export SPARE_OUTPUT_M3 = 1
# Tie nets and spare flops' outputs stay below M6, where a fix can reroute them.
export SPARE_NETS_LOW         = 1
# Global routing keeps half of M2 to M5 free over each control cluster and
# 3 um around it, where a fix wires the cluster.
export SPARE_ROUTE_RESERVE    = 0.5
export SPARE_ROUTE_MARGIN     = 3
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/spare_routing.tcl
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/spare_routing.tcl
