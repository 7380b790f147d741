# scan_en's arrival at its sinks in shift, one corner a session
#
# The delay from the scan_en port to every scan-enable pin of a scan flop
# and every test-enable pin of a clock gate, on the final layout with
# extracted wires: the earliest and latest arrival and the sinks at them,
# for CHECK_CORNER (SS or FF), into SCAN_EN_REPORT.

source $::env(FLOW_DIR)/corner_timing.tcl
set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set layout [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]

read_corner_liberty $platform $corner
read_db $layout
read_mode_constraints $platform shift
set spef $::env(SCAN_EN_REPORT).spef
if {[catch {read_extracted_parasitics $platform $spef} message]} {
  puts stderr "scan_en_arrival: no extraction on $layout: $message"
  exit 1
}
file delete $spef

set side [expr {$corner eq "SS" ? "max" : "min"}]
set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
# scan_en has a budget on both clocks, so a sink can be listed once for
# each; it counts once, with its later (SS) or earlier (FF) arrival.
set by_pin {}
foreach path_end $ends {
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  set pin [get_full_name [get_property $path_end endpoint]]
  if {[lindex [split $pin /] end] ne "SE"} continue
  set delay [expr {$end - $start}]
  if {[dict exists $by_pin $pin]} {
    set known [dict get $by_pin $pin]
    set delay [expr {$side eq "max" ? max($known, $delay) : min($known, $delay)}]
  }
  dict set by_pin $pin $delay
}
set delays {}
dict for {pin delay} $by_pin {
  lappend delays [list $delay $pin]
}
if {[llength $delays] == 0} {
  puts stderr "scan_en_arrival: no path from scan_en to a scan-enable or test-enable pin"
  exit 1
}
set sorted [lsort -real -index 0 $delays]
set total 0.0
foreach item $sorted { set total [expr {$total + [lindex $item 0]}] }
set stream [open $::env(SCAN_EN_REPORT) w]
set line [format "scan_en in shift at %s: %d sinks, delay from the port %.1f to %.1f ps, mean %.1f ps; earliest %s, latest %s" \
  $corner [llength $sorted] [lindex $sorted 0 0] [lindex $sorted end 0] [expr {$total / [llength $sorted]}] \
  [lindex $sorted 0 1] [lindex $sorted end 1]]
puts $stream $line
close $stream
puts $line
