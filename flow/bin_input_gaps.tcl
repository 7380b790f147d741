# Allowed gap at the bin inputs between our extraction and sign-off's
# parasitics (ps, ours less sign-off's)
# Read by the route check, which holds each bin input to them so that
# sign-off sees setup and hold above 0, and by make extraction-gap, which
# measures the gaps again on each final layout against its own sign-off run.
# Measured input by input: on flow-7 against signoff-8 setup at SS up to
# 5.7 ps (bin_in_data[178]), hold at FF up to 2.1 ps and at SS up to 3.1 ps;
# on flow-8 against signoff-10 6.2, 2.3 and 3.6 ps. The allowances round
# the larger of each up.
# Revision B measured 5.83, 2.51 and 4.14 ps on flow-17 against signoff-29,
# so its settings take 3.0 ps at FF and 4.5 ps at SS (BIN_GAP_HOLD_FF,
# BIN_GAP_HOLD_SS). flow-20 measured 6.91 ps of setup at SS against
# signoff-33, so both parts take 7.5 ps there (BIN_GAP_SETUP_SS).
proc part_setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set bin_gap_setup_slow [part_setting BIN_GAP_SETUP_SS 6.5]
set bin_gap_hold_fast [part_setting BIN_GAP_HOLD_FF 2.5]
set bin_gap_hold_slow [part_setting BIN_GAP_HOLD_SS 4.0]
