# Hold buffers on the bin inputs, balanced on the routed layout
#
# Hold repair before routing works on estimated wires, and at the bin
# inputs the flow asks more hold to cover the difference. Some inputs then
# carry a buffer more than the routed timing needs, and those have the least
# setup slack of the block, while a few long port wires come out faster than
# estimated and are left short of hold. Here the routed layout is timed with
# extracted wires in func. A bin input whose setup slack at SS is under
# SETUP_GOAL loses hold buffers from the register end of its path until its
# setup reaches the goal, each one whose removal keeps its hold slack at FF
# and at SS above that corner's floor after 1.2 times the buffer's own delay
# there. A bin input whose hold slack at FF is under HOLD_GOAL, or at SS
# under its floor, gains a BUFx2 in front of its register, one at a time,
# while its setup slack at SS stays above SETUP_FLOOR after ADD_SETUP_COST.
# The nets that lose or gain pins are routed again, and the gaps are filled.

source $::env(FLOW_DIR)/corner_timing.tcl
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/bin_input_floors.tcl
set setup_goal 20.0
set hold_goal $hold_floor_fast
# The threshold step after this one takes setup back to its own goal, so an
# added buffer may take setup down to 0 here.
set setup_floor 0.0

# A BUFx2 with its wire next to the register: about 10 ps at FF and 22 ps
# at SS. Hold at FF is counted at 0.9 times that, setup and hold at SS at
# 1.0 times.
set add_hold_gain 9.0
set add_setup_cost 22.0
set add_limit 3

# Routing layers of the settings, which the router's layer script reads
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_bin_inputs: $name is not set"
  }
}

# One corner a run, the fast run only writes its figures for the slow one,
# which decides and edits.
set fast_figures $reports/5_eco_fast.tsv
set corner [read_routed $platform $results/5_route.odb func $reports/5_eco.spef]

# Routed setup at SS and hold at SS and FF of each bin input, read once,
# with the register pin that the hold path ends at and the hold buffers on
# it. Each stage carries its delay at both corners from the previous
# stage's output to its own, nearest the register first. A path is read
# where it is found, since the timer frees it at its next search.
proc hold_stages {path} {
  set stages {}
  set previous 0.0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && [get_property $pin is_port] == 0} {
      set instance [get_cells -of_objects $pin]
      set name [get_full_name $instance]
      if {[string match hold* $name] && [string match BUF* [get_property $instance ref_name]]} {
        dict set stages $name [expr {$arrival - $previous}]
      }
      set previous $arrival
    } elseif {[get_property $pin is_port]} {
      set previous $arrival
    }
  }
  return $stages
}
set inputs [get_ports {bin_in_valid bin_in_start bin_in_data[*]}]
if {$corner eq "fast"} {
  set stream [open $fast_figures w]
  foreach port $inputs {
    set fast_path [lindex [find_timing_paths -from $port -path_delay min -corner fast] 0]
    puts $stream [join [list [get_full_name $port] [get_property $fast_path slack] \
      [get_full_name [get_property $fast_path endpoint]] [hold_stages $fast_path]] "\t"]
  }
  close $stream
  utl::info FLW 982 "bin input hold at FF written to $fast_figures for the run at SS"
  exit 0
}
if {$corner eq "slow"} {
  set stream [open $fast_figures r]
  while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
      error "eco_bin_inputs: $fast_figures: unparsed line: $line"
    }
    set fast_figure([lindex $fields 0]) [lrange $fields 1 end]
  }
  close $stream
}
foreach port $inputs {
  set setup [get_property [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0] slack]
  if {$corner eq "slow"} {
    if {![info exists fast_figure([get_full_name $port])]} {
      error "eco_bin_inputs: $fast_figures has no line for [get_full_name $port]"
    }
    lassign $fast_figure([get_full_name $port]) hold_fast endpoint fast_stages
  } else {
    set fast_path [lindex [find_timing_paths -from $port -path_delay min -corner fast] 0]
    set fast_stages [hold_stages $fast_path]
    set hold_fast [get_property $fast_path slack]
    set endpoint [get_full_name [get_property $fast_path endpoint]]
  }
  set slow_path [lindex [find_timing_paths -from $port -path_delay min -corner slow] 0]
  set slow_stages [hold_stages $slow_path]
  set hold_slow [get_property $slow_path slack]
  set stages {}
  dict for {name fast} $fast_stages {
    if {![dict exists $slow_stages $name]} continue
    set stages [linsert $stages 0 [list $name $fast [dict get $slow_stages $name]]]
  }
  set timing([get_full_name $port]) [list $setup $hold_fast $hold_slow $endpoint $stages]
}

# Half perimeter in um of the net that an instance's output drives
set long_wire_um 20.0
proc output_span {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach pin [$net getITerms] {
      lassign [$pin getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} { return 0.0 }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  }
  return 0.0
}

# Buffers to remove
# Only as many as bring setup to SETUP_GOAL, each taking its SS delay off
# setup and its delay at each corner off that corner's hold, which must stay
# above its floor after 1.2 times that delay.
set report [open $reports/5_eco_bin_inputs.rpt w]
set removals {}
foreach port $inputs {
  lassign $timing([get_full_name $port]) setup hold_fast hold_slow endpoint stages
  if {$setup >= $setup_goal} continue

  # A stage too long to take out is passed over, and a shorter one further
  # from the register may still go. So is a buffer that drives a long wire:
  # without it the stage before, often a BUFx2, would drive that wire, and
  # at 666 ps such a removal cost bin_in_data[304] 2 ps of setup where it
  # should have won 30.
  set taken {}
  set before [list $setup $hold_fast $hold_slow]
  foreach stage $stages {
    if {$setup >= $setup_goal} break
    lassign $stage name fast slow
    if {$hold_fast - 1.2 * $fast < $hold_floor_fast} continue
    if {$hold_slow - 1.2 * $slow < $hold_floor_slow} continue
    if {[output_span $name] > $long_wire_um} continue
    set hold_fast [expr {$hold_fast - $fast}]
    set hold_slow [expr {$hold_slow - $slow}]
    set setup [expr {$setup + $slow}]
    lappend taken $name
  }
  puts $report [format "%-20s setup %6.1f ps, hold %5.1f ps at FF and %5.1f at SS, %d hold buffers, remove %s" \
    [get_full_name $port] {*}$before [llength $stages] [expr {[llength $taken] ? [join $taken] : "none"}]]
  lappend removals {*}$taken
  set after_removals([get_full_name $port]) [list $setup $hold_fast]
}

# Buffers to add
set additions {}
foreach port $inputs {
  lassign $timing([get_full_name $port]) setup hold hold_slow endpoint
  if {$hold >= $hold_goal && $hold_slow >= $hold_floor_slow} continue
  set count 0
  set before_hold $hold
  set before_slow $hold_slow
  while {($hold < $hold_goal || $hold_slow < $hold_floor_slow) && $setup - $add_setup_cost >= $setup_floor && \
         $count < $add_limit} {
    set hold [expr {$hold + $add_hold_gain}]
    set hold_slow [expr {$hold_slow + $add_setup_cost}]
    set setup [expr {$setup - $add_setup_cost}]
    incr count
  }
  puts $report [format "%-20s hold %6.1f ps at FF and %6.1f at SS, add %d before %s" [get_full_name $port] \
    $before_hold $before_slow $count $endpoint]
  if {$count > 0} {
    lappend additions [list $endpoint $count]
  }
}
set added 0
foreach addition $additions {
  incr added [lindex $addition 1]
}

# Buffers to strengthen
# An input still short of setup with no hold buffer to spare often has a
# BUFx3 driving a long wire to its register (bin_in_data[301] on flow-14:
# 40 ps into 25 fF, 96 ps of slew at the register). Where setup stays under
# 0 after the removals, that buffer goes to the BUFx6f of its threshold,
# if the gain at SS, counted at 0.7 times at FF, leaves hold at FF above
# its floor. The threshold step that follows takes setup on to its goal.
set strong_floor 0.0
set fast_share 0.7
set strengthened {}
foreach port $inputs {
  if {![info exists after_removals([get_full_name $port])]} continue
  lassign $after_removals([get_full_name $port]) setup hold_fast
  if {$setup >= $strong_floor} continue
  set path [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0]
  set old_setup [get_property $path slack]
  set best ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regexp {^BUFx3_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> vt]} continue
    set span [output_span $name]
    if {$span > $long_wire_um && ($best eq "" || $span > [lindex $best 1])} {
      set best [list $name $span $vt]
    }
  }
  if {$best eq ""} {
    puts $report [format "%-20s setup %6.1f ps, no BUFx3 on a long wire to strengthen" [get_full_name $port] $setup]
    continue
  }
  lassign $best name span vt
  set inst [[ord::get_db_block] findInst $name]
  set old_master [$inst getMaster]
  $inst swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
  set new_setup [get_property [lindex [find_timing_paths -from $port -path_delay max -corner slow] 0] slack]
  set gain [expr {$new_setup - $old_setup}]
  if {$gain <= 0 || $hold_fast - $fast_share * $gain < $hold_floor_fast} {
    $inst swapMaster $old_master
    puts $report [format "%-20s setup %6.1f ps, %s kept: gain %.1f ps at SS, hold at FF %.1f ps" \
      [get_full_name $port] $setup $name $gain $hold_fast]
    continue
  }
  lappend strengthened $name
  puts $report [format "%-20s setup %6.1f ps, %s to BUFx6f (%.0f um of wire): gain %.1f ps at SS, hold at FF %.1f ps less about %.1f" \
    [get_full_name $port] $setup $name $span $gain $hold_fast [expr {$fast_share * $gain}]]
}

puts "eco_bin_inputs: [llength $removals] hold buffers to remove, $added to add, [llength $strengthened] to strengthen"
puts $report "[llength $removals] hold buffers removed, $added added, [llength $strengthened] strengthened"
close $report

if {[llength $removals] > 0 || [llength $additions] > 0 || [llength $strengthened] > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Nets that lose or gain pins are routed again
  set nets {}
  foreach name $removals {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }

  source $platform/fastroute.tcl
  global_route -start_incremental

  # remove_buffers with no names would take out every buffer, so the list
  # is checked first.
  if {[llength $removals] > 0} {
    remove_buffers {*}$removals
  }

  # New buffers go next to their register and are legalized without moving
  # the rest, in the gaps that the fill leaves when it is taken out, and so
  # do the strengthened ones.
  foreach name $strengthened {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets [$net getName]
      }
    }
  }
  if {[llength $additions] > 0 || [llength $strengthened] > 0} {
    remove_fillers
    foreach addition $additions {
      lassign $addition endpoint count
      set register [$block findInst [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]
      lassign [$register getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        lappend nets [[[$register findITerm D] getNet] getName]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $endpoint] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name hold_eco -net_name hold_eco_net
        lappend nets [[[$register findITerm D] getNet] getName]
      }
    }
    detailed_placement
  }

  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/5_eco_drc.rpt -verbose 0
  filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
  global_connect
  check_placement
}

write_db $results/5_route.odb
