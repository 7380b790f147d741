# Threshold recovery on the routed layout
#
# Timing repair at 666 ps leaves more SLVT cells than the target allows
# (35.2% of the cells against 35% on the first layout at 666 ps), and they
# leak the most. Here the routed layout is timed with extracted wires, and
# cells on paths with setup slack to spare go back from SLVT to their LVT
# twin, which has the same footprint, so no cell moves and no wire changes.
# Setup keeps VT_SETUP_MARGIN at SS; hold can only gain, since LVT cells are
# slower.

source $::env(FLOW_DIR)/corner_timing.tcl
source $::env(FLOW_DIR)/signal_cell.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set margin $::env(VT_SETUP_MARGIN)

# One corner a run, only SS is loaded: hold can only gain here.
if {[routed_corner] eq "fast"} {
  error "threshold recovery times setup at the slow corner"
}
set corner [read_routed $platform $results/5_route.odb layout $reports/5_vt.spef]
proc hold_at_fast {} {
  if {$::corner ne ""} { return "" }
  return [worst_slack -min -corner fast]
}

# The cones of the reserved endpoints keep their threshold and the reserve
source $::env(FLOW_DIR)/reserve.tcl
apply_setup_reserve
set kept_cones [dict create]
foreach name [reserve_cone_cells] {
  dict set kept_cones $name 1
}

set block [ord::get_db_block]
proc census {} {
  set slvt 0
  set total 0
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![signal_cell $master]} continue
    dict set masters [$inst getName] [$master getName]
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total $masters]
}

lassign [census] slvt_before total_before masters_before
set setup_before [worst_slack -max -corner slow]
set hold_before [hold_at_fast]

# Each SLVT cell, from the most setup slack down, goes to LVT and is timed
# again; it goes back if the setup slack at any of its outputs is then under
# the margin. A swap slows only the paths through the cell, and each later
# swap is judged with the earlier ones in place, so no path that had the
# margin loses it. Cells on clock nets keep their threshold, since the tree
# is built. The layout tool's own power recovery in its timing repair changed
# no cell here.
proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} { return {} }
    lappend pins [get_pins [$iterm getName]]
  }
  return $pins
}
proc worst_output_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [dict exists $kept_cones [$inst getName]]} continue
  set pins [output_pins $inst]
  if {![llength $pins]} continue
  set slack [worst_output_slack $pins]
  if {$slack < $margin + 5.0} continue
  lappend candidates [list $slack [$inst getName]]
}
set tried 0
set kept 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  set inst [$block findInst [lindex $candidate 1]]
  set slvt_master [$inst getMaster]
  set lvt_master [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} [$slvt_master getName]]]
  if {$lvt_master eq "NULL"} continue
  incr tried
  $inst swapMaster $lvt_master
  if {[worst_output_slack [output_pins $inst]] < $margin} {
    $inst swapMaster $slvt_master
  } else {
    incr kept
  }
}
utl::info FLW 997 "[dict size $kept_cones] cells in the reserved cones keep their threshold."
utl::info FLW 975 "threshold recovery tried $tried SLVT cells with at least [expr {$margin + 5.0}] ps of setup slack and kept $kept in LVT."

lassign [census] slvt_after total_after masters_after
set setup_after [worst_slack -max -corner slow]
set hold_after [hold_at_fast]

# Only threshold swaps: the same cells, each on its own footprint
set changed 0
set report [open $reports/5_vt_recovery.rpt w]
if {$total_after != $total_before} {
  utl::error FLW 971 "threshold recovery changed the cell count from $total_before to $total_after."
}
dict for {name master} $masters_after {
  set before [dict get $masters_before $name]
  if {$before eq $master} continue
  set old [[ord::get_db] findMaster $before]
  set new [[ord::get_db] findMaster $master]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 972 "threshold recovery changed $name from $before to $master, another footprint."
  }
  incr changed
}
set line [format "threshold recovery at a setup margin of %.1f ps: %d cells changed, SLVT %d of %d (%.1f%%) to %d (%.1f%%); setup %.1f to %.1f ps at SS" \
  $margin $changed $slvt_before $total_before [expr {100.0 * $slvt_before / $total_before}] \
  $slvt_after [expr {100.0 * $slvt_after / $total_after}] $setup_before $setup_after]
if {$corner eq ""} {
  append line [format ", hold %.1f to %.1f ps at FF" $hold_before $hold_after]
} else {
  append line ", hold at FF not timed in this run"
}
puts $report $line
close $report
utl::info FLW 973 $line
if {$setup_after < min($setup_before, $margin) - 0.5} {
  utl::error FLW 974 "threshold recovery took setup from $setup_before to $setup_after ps."
}
write_db $results/5_route.odb
