# Floorplan geometry shared by the macro, grid and drop scripts

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
set ::core_lx [expr {[$core_box xMin] / double($dbu)}]
set ::core_ly [expr {[$core_box yMin] / double($dbu)}]
set ::core_ux [expr {[$core_box xMax] / double($dbu)}]
set ::core_uy [expr {[$core_box yMax] / double($dbu)}]

# Regions
# The west strip holds the bin port registers, the north strip the register
# port, the crossings and the scan ends. Macros fill the band between.
set ::west_strip  6.0
set ::north_strip 12.0
set ::south_strip 2.0
set ::field_ly [expr {$::core_ly + $::south_strip}]
set ::field_uy [expr {$::core_uy - $::north_strip}]
set ::row_halo [expr {[info exists ::env(MACRO_ROWS_HALO_X)] ? $::env(MACRO_ROWS_HALO_X) : 0.54}]

# M5 straps
# Centres of the first VDD and VSS straps, from the west core edge. Each net
# repeats every 3.36 um.
set ::m5_width 0.504
set ::m5_pitch 3.36
set ::m5_first [dict create VDD 0.6 VSS [expr {0.6 + $::m5_pitch / 2.0}]]

# Centres of the M5 straps of a net that lie fully between x0 and x1
proc m5_straps {net x0 x1} {
  set half [expr {$::m5_width / 2.0}]
  set first [expr {$::core_lx + [dict get $::m5_first $net]}]
  set centres {}
  set k [expr {int(ceil(($x0 + $half - $first) / $::m5_pitch - 1e-6))}]
  while {$first + $k * $::m5_pitch + $half <= $x1 + 1e-6} {
    lappend centres [expr {$first + $k * $::m5_pitch}]
    incr k
  }
  return $centres
}

# Feed lines and rows
# The top feeds each rail at points 40 um apart both ways. Each VSS line runs
# 3.33 um east of its VDD line, and the first VDD line runs over the reorder
# column, or FEED_OFFSET from the west core edge where a part sets it. A feed
# point sits where the M7 strap on its line crosses the M6 strap of its net on
# the feed row, 0.572 um south (VDD) or north (VSS) of the row.
set ::feed_pitch [expr {[info exists ::env(FEED_PITCH)] ? $::env(FEED_PITCH) : 40.0}]
set ::strap_width 0.544
set ::vss_shift [expr {$::feed_pitch / 12.0}]
set ::row_shift 0.572
if {[info exists ::env(FEED_OFFSET)]} {
  set ::feed_x0 [expr {$::core_lx + $::env(FEED_OFFSET)}]
} else {
  set ::feed_x0 [expr {$::core_lx + $::west_strip + 1.5}]
}
set ::feed_x {}
for {set x $::feed_x0} {$x < $::core_ux - 1.0} {set x [expr {$x + $::feed_pitch}]} {
  lappend ::feed_x $x
}
set lines_y [expr {round(($::core_uy - $::core_ly) / $::feed_pitch)}]
set margin_y [expr {($::core_uy - $::core_ly - ($lines_y - 1) * $::feed_pitch) / 2.0}]
set ::feed_y {}
for {set j 0} {$j < $lines_y} {incr j} {
  lappend ::feed_y [expr {$::core_ly + $margin_y + $j * $::feed_pitch}]
}
