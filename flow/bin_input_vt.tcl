# Bin ports balanced by threshold, on the routed layout
#
# After the hold buffers are balanced (eco_bin_inputs.tcl), a bin input can
# still miss setup where taking out a whole hold buffer would cost too much
# hold: at 666 ps a hold buffer on the port path is about 27 ps at SS and
# 14 ps at FF, and an input with 22 ps of hold at FF cannot give up one
# against its floor. A faster cell of the same footprint gives setup back
# in smaller steps: each LVT cell on the input's path, the longest at SS
# first, goes to its SLVT twin while setup is under BIN_SETUP_GOAL, and stays
# only if hold at FF and at SS keeps its floor. No cell moves and no wire
# changes, so the timing read after each swap is the routed one.

source $::env(FLOW_DIR)/corner_timing.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Hold keeps the floors of the balancing step before it. The goal stands
# above the setup gap that the part allows (BIN_GAP_SETUP_SS), and a part
# with a larger gap sets its own (BIN_SETUP_GOAL_SS).
source $::env(FLOW_DIR)/bin_input_floors.tcl
set setup_goal [part_setting BIN_SETUP_GOAL_SS 12.0]

# One corner a run, the run at SS swaps with its own floor and writes the
# swaps, and the run at FF after it takes back the last swaps of an input
# until its hold at FF keeps the floor.
set swap_list $reports/5_bin_vt_swaps.tsv
set corner [read_routed $platform $results/5_route.odb func $reports/5_bin_vt.spef]

set block [ord::get_db_block]
proc hold_at_fast {port} {
  set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  get_property [lindex [find_timing_paths $side $port -path_delay min -corner fast] 0] slack
}

# Hold from a register's clock pin to every path it launches, at one corner
proc launch_hold {name corner} {
  set clock_pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
  get_property [lindex [find_timing_paths -from $clock_pin -path_delay min -corner $corner] 0] slack
}
proc is_register {master} {
  return [regexp {^S?DFF|^SDF} $master]
}

# Swaps an LVT cell to its SLVT twin and returns the LVT master's name, or
# "" where the cell has no twin
proc to_slvt {name} {
  set inst [[ord::get_db_block] findInst $name]
  set lvt [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $lvt]} { return "" }
  set slvt [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $lvt]]
  if {$slvt eq "NULL"} { return "" }
  $inst swapMaster $slvt
  return $lvt
}
proc to_master {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# A kept swap, which the run at SS writes for the run at FF
proc keep_swap {port name lvt} {
  incr ::swapped
  if {$::corner eq "slow"} {
    set slvt [[[[ord::get_db_block] findInst $name] getMaster] getName]
    puts $::swap_stream [join [list [get_full_name $port] $name $lvt $slvt] "\t"]
  }
}

# The register that launches a bin output's setup path at a corner
proc output_register {port corner} {
  set path [lindex [find_timing_paths -to $port -path_delay max -corner $corner] 0]
  get_full_name [get_cells -of_objects [get_property $path startpoint]]
}

# A port is short at FF while its own hold, or that of the paths launched
# by a capture register it took to SLVT, or by an output's launch register,
# is under the floor
proc short_at_fast {port taken} {
  if {[hold_at_fast [get_ports $port]] < $::hold_floor_fast} { return 1 }
  if {[get_property [get_ports $port] direction] eq "output"} {
    return [expr {[launch_hold [output_register [get_ports $port] fast] fast] < $::hold_floor_fast}]
  }
  lassign [lindex $taken end] name lvt slvt
  return [expr {[is_register $lvt] && [launch_hold $name fast] < $::hold_floor_fast}]
}
# The run at SS alone takes the floor for the hold at FF, which it cannot time
proc port_slacks {port} {
  set setup [get_property [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0] slack]
  set hold_fast [expr {$::corner eq "slow" ? $::hold_floor_fast : [hold_at_fast $port]}]
  set hold_slow [get_property [lindex [find_timing_paths -from $port -path_delay min -corner slow] 0] slack]
  return [list $setup $hold_fast $hold_slow]
}

if {$corner eq "fast"} {
  set swaps {}
  set stream [open $swap_list r]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      error "bin_input_vt: $swap_list: unparsed line: $line"
    }
    lassign $fields port name lvt slvt
    dict lappend swaps $port [list $name $lvt $slvt]
  }
  close $stream
  set report [open $reports/5_bin_input_vt_fast.rpt w]
  set undone 0
  dict for {port taken} $swaps {
    set before [hold_at_fast [get_ports $port]]
    set hold $before
    while {[llength $taken] > 0 && [short_at_fast $port $taken]} {
      lassign [lindex $taken end] name lvt slvt
      if {[[[$block findInst $name] getMaster] getName] ne $slvt} {
        error "bin_input_vt: $name is not $slvt as the run at SS left it"
      }
      to_master $name $lvt
      set taken [lrange $taken 0 end-1]
      incr undone
      set hold [hold_at_fast [get_ports $port]]
    }
    puts $report [format "%-20s hold at FF %5.1f to %5.1f ps, %d cells stay SLVT" $port $before $hold [llength $taken]]
  }
  puts $report "$undone cells back to LVT for hold at FF"
  close $report
  utl::info FLW 983 "bin ports balanced by threshold, hold at FF: $undone cells back to LVT"
  write_db $results/5_route.odb
  exit 0
}
if {$corner eq "slow"} {
  set swap_stream [open $swap_list w]
}

# LVT cells on the port's setup path, with their delay at SS, longest first
proc path_cells {port} {
  set path [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set previous $arrival
      continue
    }
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set instance [get_full_name [get_cells -of_objects $pin]]
      set inst [[ord::get_db_block] findInst $instance]
      if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_L $master]} {
          lappend cells [list $instance [expr {$arrival - $previous}]]
        }
      }
    }
    if {[get_property $pin direction] eq "output"} {
      set previous $arrival
    }
  }
  return [lsort -real -decreasing -index 1 $cells]
}

set report [open $reports/5_bin_input_vt.rpt w]
if {$corner eq "slow"} {
  puts $report "SS alone: the figures at FF below stand at the floor, and the run at FF checks them (5_bin_input_vt_fast.rpt)"
}
set swapped 0
foreach port [get_ports {bin_in_valid bin_in_start bin_in_data[*]}] {
  lassign [port_slacks $port] setup hold_fast hold_slow
  if {$setup >= $setup_goal} continue
  set before [list $setup $hold_fast $hold_slow]
  set taken {}
  foreach cell [path_cells $port] {
    if {$setup >= $setup_goal} break
    set name [lindex $cell 0]
    set lvt [to_slvt $name]
    if {$lvt eq ""} continue
    lassign [port_slacks $port] new_setup new_fast new_slow
    if {$new_fast < $hold_floor_fast || $new_slow < $hold_floor_slow || $new_setup <= $setup} {
      to_master $name $lvt
      continue
    }
    lassign [list $new_setup $new_fast $new_slow] setup hold_fast hold_slow
    lappend taken $name
    keep_swap $port $name $lvt
  }

  # Capture register
  # Where the path's own cells leave an input under the goal, the register's
  # SLVT twin gives back part of its setup time (about 7 ps at SS). It costs
  # hold on the paths the register launches as well, so those keep the
  # input's hold floors too.
  if {$setup < $setup_goal} {
    set path [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
    set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set lvt [to_slvt $register]
    if {$lvt ne ""} {
      lassign [port_slacks $port] new_setup new_fast new_slow
      set launch_slow [launch_hold $register slow]
      set launch_fast [expr {$corner eq "slow" ? $hold_floor_fast : [launch_hold $register fast]}]
      if {$new_fast < $hold_floor_fast || $new_slow < $hold_floor_slow || $new_setup <= $setup || \
        $launch_fast < $hold_floor_fast || $launch_slow < $hold_floor_slow} {
        to_master $register $lvt
      } else {
        lassign [list $new_setup $new_fast $new_slow] setup hold_fast hold_slow
        lappend taken $register
        keep_swap $port $register $lvt
      }
    }
  }
  puts $report [format "%-20s setup %6.1f to %6.1f ps, hold at FF %5.1f to %5.1f, at SS %5.1f to %5.1f; to SLVT: %s" \
    [get_full_name $port] [lindex $before 0] $setup [lindex $before 1] $hold_fast [lindex $before 2] $hold_slow \
    [expr {[llength $taken] ? [join $taken] : "none"}]]
}

# Bin outputs
# An output register stands where its logic pulls it, which can be far from
# its pin. An output under the goal takes the SLVT twin of each LVT cell on
# its path while the hold of the paths that its launch register launches
# keeps the floors. The path's points begin at the register's output, so
# the register comes first and the cells after it longest first.
proc output_cells {path register} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells [list [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  set names [list $register]
  foreach cell [lsort -real -decreasing -index 1 $cells] {
    lappend names [lindex $cell 0]
  }
  set found {}
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
      lappend found $name
    }
  }
  return $found
}
proc output_slacks {port register} {
  set setup [get_property [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to $port -path_delay min -corner slow] 0] slack]
  return [list $setup $hold [launch_hold $register slow]]
}

foreach port [get_ports {bin_out_valid bin_out_start bin_out_data[*]}] {
  set path [lindex [find_timing_paths -to $port -path_delay max -corner slow] 0]
  set register [output_register $port slow]
  lassign [output_slacks $port $register] setup hold launch
  if {$setup >= $setup_goal} continue
  set before [list $setup $hold $launch]
  set taken {}
  foreach name [output_cells $path $register] {
    if {$setup >= $setup_goal} break
    set lvt [to_slvt $name]
    if {$lvt eq ""} continue
    lassign [output_slacks $port $register] new_setup new_hold new_launch
    if {$new_hold < $hold_floor_slow || $new_launch < $hold_floor_slow || $new_setup <= $setup} {
      to_master $name $lvt
      continue
    }
    lassign [list $new_setup $new_hold $new_launch] setup hold launch
    lappend taken $name
    keep_swap $port $name $lvt
  }
  puts $report [format "%-20s setup %6.1f to %6.1f ps, hold at SS %5.1f to %5.1f, launched by %s at SS %5.1f to %5.1f; to SLVT: %s" \
    [get_full_name $port] [lindex $before 0] $setup [lindex $before 1] $hold $register [lindex $before 2] $launch \
    [expr {[llength $taken] ? [join $taken] : "none"}]]
}

puts $report "$swapped cells to SLVT"
close $report
if {$corner eq "slow"} {
  close $swap_stream
}
utl::info FLW 981 "bin ports balanced by threshold: $swapped cells to SLVT"
write_db $results/5_route.odb
