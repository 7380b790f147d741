# A final layout that breaks every target of check_final.tcl: half the
# cells swapped to SLVT, an extra M7 and M6 strap every micron, the die
# a row taller

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

set index 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} swapped] && [incr index] % 2 == 0} {
    set master [$db findMaster $swapped]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}

set core [$block getCoreArea]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set tech [$db getTech]
for {set x [$core xMin]} {$x < [$core xMax]} {incr x 1000} {
  odb::dbSBox_create $wire [$tech findLayer M7] $x [$core yMin] [expr {$x + 544}] [$core yMax] STRIPE
}
for {set y [$core yMin]} {$y < [$core yMax]} {incr y 1000} {
  odb::dbSBox_create $wire [$tech findLayer M6] [$core xMin] $y [$core xMax] [expr {$y + 544}] STRIPE
}

set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]
write_db $::env(SPOILED_ODB)
