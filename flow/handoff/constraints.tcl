# Standalone constraints of one mode and speed grade, written from the timer on the final layout

source $::env(FLOW_DIR)/handoff/session.tcl
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# All three corners, so that the reference pin of the port budgets is the
# register nearest the mean clock arrival at every corner
define_corners SS TT FF
foreach corner {SS TT FF} {
  read_corner_liberty $platform $corner $corner
}
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $work/constraints_${mode}_$grade.spef
read_extracted_parasitics $platform $spef
read_constraints $mode $grade $spef

# The timer writes every budget as a number against its reference pin.
set raw $work/${design}_${mode}_$grade.sdc
write_sdc $raw
set stream [open $raw r]
set body [read $stream]
close $stream
set stream [open $views/${design}_${mode}_$grade.sdc w]
puts $stream "# $design constraints, mode $mode, speed grade $grade, in ps and fF, written by the timer from the final layout"
puts $stream "# Port budgets count from the clock arrival at their -reference_pin, the register nearest the mean."
puts -nonewline $stream $body
close $stream
file delete $spef
