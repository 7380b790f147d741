# Targets of the final layout that sign-off does not measure

source $::env(FLOW_DIR)/track_share.tcl
source $::env(FLOW_DIR)/signal_cell.tcl
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
if {![file exists $odb_file]} {
  puts "FAIL  layout                 $odb_file not found"
  exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set report [open $::env(REPORTS_DIR)/6_own.rpt w]
proc verdict {name ok detail} {
  global failures report
  set line [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# Outline, as frozen
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set frozen_die [expr {[info exists ::env(FROZEN_DIE_AREA)] ? $::env(FROZEN_DIE_AREA) : "0 0 141.405 211.028"}]
set frozen_width [expr {[lindex $frozen_die 2] - [lindex $frozen_die 0]}]
set frozen_height [expr {[lindex $frozen_die 3] - [lindex $frozen_die 1]}]
verdict outline [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001}] \
  [format "die %.3f x %.3f um, %.1f um2 (frozen %.3f x %.3f)" $die_width $die_height \
    [expr {$die_width * $die_height}] $frozen_width $frozen_height]

# SLVT share and utilization
# Cells with no signal pin (fill, decap, taps) are not counted.
set logic 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![signal_cell $master]} continue
  incr logic
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {$logic > 0 ? 100.0 * $slvt / $logic : 100.0}]
verdict slvt_share [expr {$logic > 0 && $share <= 35.0}] \
  [format "%.1f%% (at most 35), %d of %d cells" $share $slvt $logic]

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
verdict utilization [expr {$core_area > 0}] [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Grid track shares
set m6 [track_share M6]
set m7 [track_share M7]
verdict grid_tracks [expr {$m6 <= 15.0 && $m7 <= 25.0}] [format "M6 %.1f%% (at most 15), M7 %.1f%% (at most 25)" $m6 $m7]

close $report
puts "$failures failed"
if {$failures > 0} {
  exit 1
}
