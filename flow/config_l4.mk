# Layout settings of the four-lane part neston_iqc_l4: those of the
# eight-lane part with its own design name, outline, feed-grid phase and
# spare ring
include $(FLOW_DIR)/config.mk

export DESIGN_NAME = neston_iqc_l4

# floorplan
# Outline from 61% utilization of the part's first synthesis at an aspect
# ratio of 1.5 and the same 1.08 um margin, derived in the floorplan
# description (Four-lane part)
export DIE_AREA  = 0 0 131.058 195.48
export CORE_AREA = 1.08 1.08 129.978 194.4
# The first VDD feed line lies 3.5 um from the west core edge, so that four
# lines of each rail and the power column under the fourth fit in the core.
export FEED_OFFSET = 3.5
export FEED_FILE   = $(FLOW_DIR)/power_sources_l4.toml

# spare cells
# The control units' centres lie within 20 um of each other here, and on
# rings of 4 um their 20 clusters crowded out of reach of their anchors.
# On rings of 6 um three framing cells of the mended netlist ended 12.1 and
# 12.2 um from their anchors' centre, over the plan's 12 um.
export SPARE_RING = 5.5
# l4-4 was released with its spare nets free to use M6 and M7.
export SPARE_NETS_LOW = 0
export SPARE_ROUTE_RESERVE = 0
# The part's measured hold gap (2.06 and 3.89 ps on l4-4, 1.75 and 2.89 ps
# on l4-7) fits release 1.4's allowances, which l4-4 was built with. Its
# setup gap reached 12.71 ps on l4-7 (bin_in_data[319], a BUFx2 driving
# 24.5 fF with 168 ps of slew at SS), so the threshold step takes its bin
# inputs to 18 ps and the route check holds them to 13 ps.
export BIN_GAP_HOLD_FF = 2.5
export BIN_GAP_HOLD_SS = 4.0
export BIN_GAP_SETUP_SS = 13.0
export BIN_SETUP_GOAL_SS = 18.0
