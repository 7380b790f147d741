# Setup reserve for later fixes, as a repair margin
# A clock pin's own uncertainty replaces its clock's, so each reserved
# register gets its clock's uncertainty (read off the timer) plus the reserve.
uplevel #0 [list source $::env(FLOW_DIR)/spare_plan.tcl]

proc reserve_registers {patterns} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend names [$inst getName]
        break
      }
    }
  }
  return $names
}

proc reserve_pin {register pin} {
  return [get_pins [string map {[ \\[ ] \\]} $register]/$pin]
}

# A path from the same clock to the pin, timed with and without the pin's
# own uncertainty
proc clock_uncertainty {clock data_pin clock_pin} {
  set path [lindex [find_timing_paths -from [get_clocks $clock] -to $data_pin -path_delay max] 0]
  if {$path eq ""} {
    error "reserve: no path from $clock to [get_full_name $data_pin]"
  }
  set before [get_property $path slack]
  set_clock_uncertainty -setup 0 $clock_pin
  set path [lindex [find_timing_paths -from [get_clocks $clock] -to $data_pin -path_delay max] 0]
  return [expr {[get_property $path slack] - $before}]
}

proc apply_setup_reserve {} {
  set registers [reserve_registers $::spare_reserve_endpoints]
  set uncertainty [dict create]
  foreach register $registers {
    set clock_pin [reserve_pin $register CLK]
    set clock [get_name [get_property $clock_pin clocks]]
    if {![dict exists $uncertainty $clock]} {
      dict set uncertainty $clock [clock_uncertainty $clock [reserve_pin $register D] $clock_pin]
    }
    set_clock_uncertainty -setup [expr {[dict get $uncertainty $clock] + $::spare_setup_reserve}] $clock_pin
  }
  dict for {clock value} $uncertainty {
    utl::info FLW 996 [format "setup reserve of %.0f ps on the reserved registers of %s (clock uncertainty %.1f ps)" \
      $::spare_setup_reserve $clock $value]
  }
  return $registers
}

# Cells in the cones of the reserved endpoints, which keep their threshold
proc reserve_cone_cells {} {
  set pins {}
  foreach register [reserve_registers $::spare_reserve_endpoints] {
    lappend pins [reserve_pin $register D]
  }
  set names {}
  foreach cell [get_fanin -to $pins -flat -only_cells] {
    lappend names [get_full_name $cell]
  }
  return $names
}
