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

# M6 and M7 straps and feed points
# VDD and VSS straps alternate every half pitch on both layers. Each feed
# point sits where an M7 strap of its net crosses an M6 strap of the same
# net, so that its current spreads on both layers at once. The first VDD
# feed line runs over the reorder column.
set ::feed_pitch [expr {[info exists ::env(FEED_PITCH)] ? $::env(FEED_PITCH) : 40.0}]
set ::strap_width 0.544
set ::m6_pitch [expr {$::feed_pitch / 4.0}]
set ::m7_pitch [expr {$::feed_pitch / 6.0}]
set ::feed_x0 [expr {$::core_lx + $::west_strip + 1.5}]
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
