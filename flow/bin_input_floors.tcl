# Bin-input hold floors on the routed layout, which the hold-buffer
# balancing (eco_bin_inputs.tcl) and the threshold step after it
# (bin_input_vt.tcl) keep
#
# At 666 ps the bin inputs keep a window of about 45 ps (setup at SS plus
# 2.2 times hold at FF). The balancing keeps hold at 6.5 ps at FF and
# 6.0 ps at SS in our extraction, 4 and 2 ps above the gaps that
# bin_input_gaps.tcl allows. An input whose port path has no clock
# reconvergence credit sees its launch and capture clocks about 50 ps apart
# at SS against 21 at FF, so a removed buffer costs about 2.2 times as much
# hold at SS as at FF, and SS can bind first.
set hold_floor_fast 6.5
set hold_floor_slow 6.0
