# Timing of one bin input and one bin output at SS, as the check of the views reads it

source $::env(FLOW_DIR)/handoff/session.tcl
set work $::env(HANDOFF_WORK)

read_corner_liberty $platform SS
read_db $::env(RESULTS_DIR)/6_final.odb
set input [get_ports $::env(HANDOFF_INPUT)]
set output [get_ports $::env(HANDOFF_OUTPUT)]
set spef $work/port_timing.spef
read_extracted_parasitics $platform $spef
read_constraints func $spef 0

# The same paths without and then with the SDC's BUFx2 on the clock ports.
# Each report follows a line that names it.
set path $work/port_timing_ss.rpt
file delete $path
foreach driver {none BUFx2} {
  if {$driver ne "none"} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {core_clk reg_clk}]
  }
  foreach {kind edge option object} [list setup rise -rise_from $input setup fall -fall_from $input \
      clock_to_output rise -rise_to $output clock_to_output fall -fall_to $output] {
    set stream [open $path a]
    puts $stream "== $kind [get_full_name $object] $edge clock_driver=$driver"
    close $stream
    report_checks -path_delay max $option $object -format full_clock_expanded -fields {slew cap} \
      -digits 3 >> $path
  }
}
file delete $spef
