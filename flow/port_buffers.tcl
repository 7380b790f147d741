# Bin and scan input buffers at their pins (or the inverter that stands in
# for one)
# The placer leaves each input's port buffer beside its register, up to
# 90 um from the pin, so the top's driver would see the port wire as pin
# capacitance and the block's timing model would differ from the block's own
# timing by several ps (3.3 ps at scan_in[11], with 19 fF on its port net,
# on release 1.2's layout). Each buffer goes to the core's edge at its pin,
# and the long wire is then driven from inside the block.

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set longest_before 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  if {![string match bin_in_* [$bterm getName]] && ![string match scan_in* [$bterm getName]]} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 961 "[$bterm getName] drives [llength $loads] pins, not one port buffer."
  }
  set inst [[lindex $loads 0] getInst]
  # Timing-driven placement may turn the port buffer of a control input with
  # a wide fanout (bin_in_valid, bin_in_start) into an inverter; that serves
  # the pin as well.
  if {![string match BUF* [[$inst getMaster] getName]] && ![string match INV* [[$inst getMaster] getName]]} {
    utl::error FLW 962 "[$bterm getName] drives [$inst getName], which is neither a buffer nor an inverter."
  }

  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($old_x - $x) + abs($old_y - $y)) / double([$block getDbUnitsPerMicron])}]
  set longest_before [expr {max($longest_before, $distance)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # The pin's net stays one wire to its buffer, so hold repair buffers after it
  [$bterm getNet] setDoNotTouch 1
  incr moved
}
utl::info FLW 963 [format "%d bin and scan input buffers moved to their pins, the farthest by %.1f um." $moved $longest_before]
