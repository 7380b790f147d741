# Setup at SS through the outputs of the trial's tap registers

source $::env(FLOW_DIR)/corner_timing.tcl
source $::env(FLOW_DIR)/spare_plan.tcl
foreach name {TRIAL_ODB TRIAL_PORTS TRIAL_SLACK TRIAL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trial_taps: $name is not set"
  }
}
source $::env(TRIAL_PORTS)
set platform $::env(PLATFORM_DIR)
read_routed_corner $platform $::env(TRIAL_ODB) func $::env(TRIAL_SPEF) slow
puts "trial_taps: speed grade $::env(SPEED_GRADE), corner slow, [file tail $::env(TRIAL_ODB)]"

set stream [open $::env(TRIAL_SLACK) w]
puts $stream "register\tslack_ps\tendpoint\treserve_ps"
foreach port $fix_ports {
  lassign $port name direction kind register
  if {$kind ne "reg"} continue
  set path [lindex [find_timing_paths -through [get_pins [string map {[ \\[ ] \\]} $register]/QN] \
    -path_delay max -corner slow -sort_by_slack] 0]
  if {$path eq ""} {
    puts $stream "$register\t-\t-\t$spare_tap_reserve"
    continue
  }
  puts $stream [format "%s\t%.1f\t%s\t%s" $register [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    $spare_tap_reserve]
}
close $stream
