# Bin-input margins on the routed layout
# The hold-buffer balancing (eco_bin_inputs.tcl) and the threshold step
# after it (bin_input_vt.tcl) keep the floors; the route check and the gap
# check read the gaps.
#
# Our extraction and sign-off's parasitics differ at the bin inputs, input
# by input. On release 1.3's layout (flow-7, against signoff-8's SPEF) ours
# read setup at SS up to 5.7 ps better (bin_in_data[178]), hold at FF up to
# 2.1 ps better and hold at SS up to 3.1 ps better. The gaps below round
# those up. The route check holds each bin input to them, so that sign-off
# sees setup and hold above 0, and make extraction-gap measures them again
# on each final layout against its own sign-off run.
set bin_gap_setup_slow 6.0
set bin_gap_hold_fast 2.5
set bin_gap_hold_slow 3.5

# At 666 ps the bin inputs keep a window of about 45 ps (setup at SS plus
# 2.2 times hold at FF). The balancing keeps hold at 6.5 ps at FF and
# 6.0 ps at SS in our extraction, about 4 and 2.5 ps above the gaps. An
# input whose port path has no clock reconvergence credit sees its launch
# and capture clocks about 50 ps apart at SS against 21 at FF, so a removed
# buffer costs about 2.2 times as much hold at SS as at FF, and SS can bind
# first.
set hold_floor_fast 6.5
set hold_floor_slow 6.0
