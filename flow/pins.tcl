# Pin placement
# West edge: bin ports on M4 in the neighbour's lane order, lane 0 south,
# each lane's 20 input and 22 output bits together, the valid and start
# pins below lane 0. North edge: register port, clocks, resets and scan on M5.

source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Four M4 or M5 tracks between neighbouring pins
set pin_step 0.192
set track 0.048
set track_offset 0.012

# West edge
set lanes 16
set lane_pitch [expr {($::field_uy - $::field_ly) / $lanes}]
set lane_pins 42
set y [expr {$::field_ly - 5 * $pin_step}]
foreach name {bin_in_valid bin_in_start bin_out_valid bin_out_start} {
  set y_track [expr {$die_ly + $track_offset + round(($y - $die_ly - $track_offset) / $track) * $track}]
  place_pin -pin_name $name -layer M4 -location [list $die_lx $y_track] -force_to_die_boundary
  set y [expr {$y + $pin_step}]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend names "bin_in_data\[[expr {20 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 22} {incr bit} {
    lappend names "bin_out_data\[[expr {22 * $lane + $bit}]\]"
  }
  set y [expr {$::field_ly + $lane * $lane_pitch + ($lane_pitch - $lane_pins * $pin_step) / 2.0}]
  foreach name $names {
    set y_track [expr {$die_ly + $track_offset + round(($y - $die_ly - $track_offset) / $track) * $track}]
    place_pin -pin_name $name -layer M4 -location [list $die_lx $y_track] -force_to_die_boundary
    set y [expr {$y + $pin_step}]
  }
}

# North edge
# Register port west of the centre, clocks and resets at the centre, where
# the clock trees start, and scan east of it.
set register_port {csr_req csr_we}
for {set bit 0} {$bit < 16} {incr bit} { lappend register_port "csr_addr\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend register_port "csr_wdata\[$bit\]" }
lappend register_port csr_ack
for {set bit 0} {$bit < 32} {incr bit} { lappend register_port "csr_rdata\[$bit\]" }
set clocks {reg_clk reg_rst_n core_clk core_rst_n}
set scan {scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set centre [expr {($die_lx + $die_ux) / 2.0}]
set start_of(register_port) [expr {$centre - 2.0 - [llength $register_port] * $pin_step}]
set start_of(clocks) [expr {$centre - 1.5 * $pin_step * 4}]
set start_of(scan) [expr {$centre + 6.0}]
foreach group {register_port clocks scan} {
  set x $start_of($group)
  set step [expr {$group eq "clocks" ? 4 * $pin_step : $pin_step}]
  foreach name [set $group] {
    set x_track [expr {$die_lx + $track_offset + round(($x - $die_lx - $track_offset) / $track) * $track}]
    place_pin -pin_name $name -layer M5 -location [list $x_track $die_uy] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# Every port must have a place by now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 911 "Ports without a pin: [lrange $unplaced 0 9]"
}
