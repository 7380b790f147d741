# Static drop at the floorplan
# The logic is not placed yet, so its power is spread evenly over the tap
# cells, which stand at a fixed pitch in every row. Macros get the figures
# of the requirements. Feed points are the top's, on the M7 feed lines.

source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/track_share.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply 0.7
set logic_mw 92.0
set macro_mw [dict create fakeregfile_32x46 2.0 fakeregfile_64x64 3.0]
set report [open $::env(REPORTS_DIR)/2_drop.rpt w]

# Track shares
foreach layer {M4 M5 M6 M7} {
  set share [format %.1f [track_share $layer]]
  puts $report "track_share_${layer}_pct $share"
  utl::info FLW 931 "$layer supply straps take $share% of the tracks."
}

# Feed points
# Each lands where the M7 strap of its net nearest to the feed line crosses
# the M6 strap of that net nearest to the feed row. VDD sits a quarter of
# the M6 pitch south of the feed row and VSS as far north, half an M7 pitch
# east of VDD.
proc strap_centres {net_name layer_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      if {$layer_name eq "M7"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
      } else {
        lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
      }
    }
  }
  if {[llength $centres] == 0} {
    utl::error FLW 932 "$net_name has no $layer_name straps."
  }
  return [lsort -unique -integer $centres]
}
proc nearest {centres target} {
  set best [lindex $centres 0]
  foreach centre $centres {
    if {abs($centre - $target) < abs($best - $target)} {
      set best $centre
    }
  }
  return $best
}
set feeds {}
set quarter [expr {$::m6_pitch / 4.0}]
foreach {net shift_x shift_y} [list VDD 0.0 -$quarter VSS [expr {$::m7_pitch / 2.0}] $quarter] {
  set columns [strap_centres $net M7]
  set rows [strap_centres $net M6]
  foreach x $::feed_x {
    set strap_x [nearest $columns [expr {round(($x + $shift_x) * $dbu)}]]
    foreach y $::feed_y {
      set strap_y [nearest $rows [expr {round(($y + $shift_y) * $dbu)}]]
      dict lappend feeds $net [list [expr {$strap_x / double($dbu)}] [expr {$strap_y / double($dbu)}]]
    }
  }
}

set toml [open $::env(FEED_FILE) w]
puts $toml "# Feed points of the top on the M7 straps, written by the floorplan's drop analysis"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach point [dict get $feeds $net] {
    lappend points [format {["M7", %.3f, %.3f]} {*}$point]
  }
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml

# Powers
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [dict get $macro_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * 1e-3}]
    set macro_total [expr {$macro_total + $power}]
  }
}
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAP_* [$inst getName]]} {
    lappend taps [$inst getName]
  }
}
set tap_power [expr {$logic_mw * 1e-3 / [llength $taps]}]
foreach tap $taps {
  set_pdnsim_inst_power -inst $tap -power $tap_power
}
puts $report "macro_power_mw [format %.1f $macro_total]"
puts $report "logic_power_mw $logic_mw over [llength $taps] taps"

# Drop on each rail
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources $::env(OBJECTS_DIR)/feeds_$net.csv
  set stream [open $sources w]
  foreach point [dict get $feeds $net] {
    puts $stream [format "%.3f, %.3f, 1.0, %.2f" {*}$point $volts]
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltages $::env(OBJECTS_DIR)/drop_$net.csv
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  set worst 0.0
  set stream [open $voltages r]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [string trim [lindex $fields end]]
    if {![string is double -strict $voltage]} continue
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
    }
  }
  close $stream
  set percent [format %.2f [expr {100.0 * $worst / $supply}]]
  puts $report "ir_drop_${net}_mv [format %.1f [expr {1e3 * $worst}]]"
  puts $report "ir_drop_${net}_pct $percent"
  utl::info FLW 933 "$net worst static drop [format %.1f [expr {1e3 * $worst}]] mV, $percent% of $supply V."
}
close $report
