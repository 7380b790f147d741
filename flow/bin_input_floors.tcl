# Bin-input hold floors on the routed layout, which the hold-buffer
# balancing (eco_bin_inputs.tcl) and the threshold step after it
# (bin_input_vt.tcl) keep
#
# At 666 ps the bin inputs keep a window of about 45 ps (setup at SS plus
# 2.2 times hold at FF). The balancing keeps hold 4 ps above the gap that
# bin_input_gaps.tcl allows at FF and 2 ps above it at SS, in our
# extraction (6.5 and 6.0 ps with release 1.4's allowances). An input
# whose port path has no clock reconvergence credit sees its launch and
# capture clocks about 50 ps apart at SS against 21 at FF, so a removed
# buffer costs about 2.2 times as much hold at SS as at FF, and SS can bind
# first.
source $::env(FLOW_DIR)/bin_input_gaps.tcl
set hold_floor_fast [expr {$bin_gap_hold_fast + 4.0}]
set hold_floor_slow [expr {$bin_gap_hold_slow + 2.0}]
