# Hold floors of the bin inputs on the routed layout, which the hold-buffer
# balancing (eco_bin_inputs.tcl) and the threshold step after it
# (bin_input_vt.tcl) both keep
#
# At 666 ps the bin inputs keep a window of about 45 ps (setup at SS plus
# 2.2 times hold at FF). Our extraction reads hold 2.4 ps better than
# sign-off's at FF and 2.9 ps at SS on the same layout (release 1.2). Hold
# is kept at 6.5 ps at FF and 6.0 ps at SS here, about 4 and 3 ps at
# sign-off. An input whose port path has no clock reconvergence credit
# sees its launch and capture clocks about 50 ps apart at SS against 21 at
# FF, so a removed buffer costs about 2.2 times as much hold at SS as at FF,
# and SS can bind first.
set hold_floor_fast 6.5
set hold_floor_slow 6.0
