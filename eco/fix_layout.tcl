# Metal-only fix on the spare cells of the routed base
#
# Applies the mapped logic of the fix (FIX_CELLS, with the ports of
# FIX_PORTS) to the final database of the base (FIX_START) and writes a
# routed database (FIX_OUT), the router's violations (FIX_DRC) and a report
# (FIX_REPORT). Each mapped cell takes the nearest free spare of its master,
# or the spare that its entry names, each new register a spare flop on
# core_clk's ungated leaves. No cell is added, removed, moved or resized.
# The nets whose pins change are routed again, on M2 to M5 as far as the
# router keeps to its guides, and none of them may have had wires on M6 or
# M7.

source $::env(FLOW_DIR)/spare_plan.tcl
foreach name {FIX_START FIX_CELLS FIX_PORTS FIX_OUT FIX_REPORT FIX_DRC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fix_layout: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
set bottom_layer M2
set top_layer M5
set held_layers {M6 M7}

read_db $::env(FIX_START)
source $::env(FIX_CELLS)
source $::env(FIX_PORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(FIX_REPORT) w]
puts $report "# Metal-only fix on [file tail $::env(FIX_START)] (written by eco/fix_layout.tcl)"

proc fix_error {message} {
  puts "fix_layout: $message"
  error "fix_layout: $message"
}

# Instances by the synthesized name, whose brackets the database escapes
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} { return $inst }
  }
  fix_error "no instance $name in the database"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Routing layers a net's wires use
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} { dict set layers [$layer getName] 1 }
  }
  return [dict keys $layers]
}

proc held {net} {
  foreach layer [net_layers $net] {
    if {$layer in $::held_layers} { return 1 }
  }
  return 0
}

# Nets whose pins change, each with its reasons
set touched [dict create]
proc touch {net reason} {
  set name [$net getName]
  if {![dict exists $::touched $name] || $reason ni [dict get $::touched $name]} {
    dict lappend ::touched $name $reason
  }
}

# Free spares by master
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || ![string match spare_*_low_* [$d_net getName]]} continue
  }
  dict lappend free $master $inst
}

# Spares named by the fix's cells
# An entry {name master pins spare} takes that spare alone, a flop among
# them with its D from the fix and its QN on its scan chain. Named spares
# leave the free list first, so that no tap inverter or count flop takes one.
set named [dict create]
foreach cell $fix_cells {
  lassign $cell name master pins spare
  if {$spare eq ""} continue
  set inst [$block findInst $spare]
  if {$inst eq "NULL"} {
    fix_error "$name names $spare, which is not in the database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    fix_error "$name is a $master, but $spare is a [[$inst getMaster] getName]"
  }
  set index [expr {[dict exists $free $master] ? [lsearch -exact [dict get $free $master] $inst] : -1}]
  if {$index < 0} {
    fix_error "$name names $spare, which is not a free spare"
  }
  dict set free $master [lreplace [dict get $free $master] $index $index]
  dict set named $name $inst
}

# Anchors: the registers that the fix reads and writes
set anchors {}
foreach port $fix_ports {
  lassign $port name direction kind target
  if {$kind in {reg old_d splice}} {
    lappend anchors [center [find_inst $target]]
  }
}
if {![llength $anchors]} {
  set anchors [lmap inst [dict values $named] {center $inst}]
}
if {![llength $anchors]} {
  fix_error "the fix reads no register and names no spare"
}
set anchor_x [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}]
set anchor_y [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]

# Nearest free spare of a master, taken
proc take_spare {master point} {
  global free
  set best ""
  set best_distance 0
  set index 0
  if {![dict exists $free $master]} {
    fix_error "no spare $master left"
  }
  foreach inst [dict get $free $master] {
    if {[string match SDFH* $master] && [clock_of $inst] ne "core_clk"} {
      incr index
      continue
    }
    set d [distance [center $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
      set best_index $index
    }
    incr index
  }
  if {$best eq ""} {
    fix_error "no spare $master left"
  }
  dict set free $master [lreplace [dict get $free $master] $best_index $best_index]
  return [list $best $best_distance]
}

source $::env(FLOW_DIR)/clock_root.tcl
proc clock_of {inst} {
  return [clock_root [$inst findITerm CLK]]
}

# 1. Count registers on spare flops, nearest the anchors' centre
set flop_master [dict get $spare_masters flop]
set count_flop [dict create]
set used {}
foreach port $fix_ports {
  lassign $port name direction kind target
  if {$kind ne "count_d"} continue
  lassign [take_spare $flop_master [list $anchor_x $anchor_y]] inst gap
  dict set count_flop $target $inst
  lappend used [list $inst flop "bad_block_count\[$target\]" $gap]
}

# 2. Nets of the ports
# A register's output is tapped at its own net or at a net behind the
# buffers and inverters of its tree, the nearest to the anchors that has no
# wire on M6 or M7. A tap behind an odd number of inverters gets a spare
# inverter of its own beside it.
proc tap_net {register} {
  set start [[[find_inst $register] findITerm QN] getNet]
  set candidates [list [list $start 0]]
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} $master]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set entry [list $out [expr {[string match INV* $master] ? !$inverted : $inverted}]]
        lappend candidates $entry
        lappend queue $entry
      }
    }
  }
  set best ""
  foreach entry $candidates {
    lassign $entry net inverted
    if {[held $net]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set d [expr {[distance [center $driver] [list $::anchor_x $::anchor_y]] + ($inverted ? 2000 : 0)}]
    if {$best eq "" || $d < [lindex $best 0]} {
      set best [list $d $net $inverted $driver]
    }
  }
  if {$best eq ""} {
    fix_error "every net of $register's output has wires on M6 or M7"
  }
  return [lrange $best 1 3]
}

# A port stands where its net is driven or read: the tapped net's driver
# (or the spare inverter that turns it back), the spliced register, the
# count's spare flop.
set port_point [dict create]
set port_net [dict create]
set splices {}
set tap_inverters {}
set tap_outputs [dict create]
foreach port $fix_ports {
  lassign $port name direction kind target
  switch $kind {
    reg {
      lassign [tap_net $target] net inverted driver
      touch $net "tapped: output of $target[expr {$inverted ? " (inverted, turned back by a spare inverter)" : ""}]"
      dict set port_point $name [center $driver]
      if {$inverted} {
        lassign [take_spare [dict get $spare_masters inv] [center $driver]] inst gap
        lappend used [list $inst inv "turns back the tap of $target" $gap]
        lappend tap_inverters [list $inst $net]
        set net [odb::dbNet_create $block "fix_tap_[string map {[ _ ] {} . _ $ _} $target]"]
        touch $net "new: output of $target, turned back"
        dict set tap_outputs [$inst getName] $net
        dict set port_point $name [center $inst]
      }
    }
    count {
      set net [[[dict get $count_flop $target] findITerm QN] getNet]
      touch $net "tapped: bad_block_count\[$target\] (its spare flop's output, on its scan chain)"
    }
    old_d {
      set net [[[find_inst $target] findITerm D] getNet]
      touch $net "old next state of $target, now into the splice"
    }
    count_d {
      set net [odb::dbNet_create $block "fix_count_d_$target"]
      touch $net "new: next state of bad_block_count\[$target\]"
    }
    splice {
      set net [odb::dbNet_create $block "fix_splice_[string map {[ _ ] {} . _ $ _} $target]"]
      touch $net "new: next state of $target with the count"
      lappend splices [list $target $net]
    }
    default { fix_error "unknown port kind $kind" }
  }
  dict set port_net $name $net
}

# 3. Gates on spares
# Each gate's point is the mean of what it connects to, found in rounds so
# that gates joined only to gates follow them; then each takes the nearest
# free spare of its master, gates next to fixed pins first.
proc net_point {net_name} {
  global port_point
  if {[dict exists $port_point $net_name]} {
    return [dict get $port_point $net_name]
  }
  return ""
}
foreach port $fix_ports {
  lassign $port name direction kind target
  switch $kind {
    splice - old_d { dict set port_point $name [center [find_inst $target]] }
    count_d - count { dict set port_point $name [center [dict get $count_flop $target]] }
  }
}
set point [dict create]
foreach cell $fix_cells {
  set name [lindex $cell 0]
  dict set point $name [expr {[dict exists $named $name] ? [center [dict get $named $name]] : [list $anchor_x $anchor_y]}]
}
# A gate that reads a tapped net stands by its driver alone, so that the
# tap adds a short stub to the tapped net and the gate drives the rest.
set tap_ports {}
foreach port $fix_ports {
  if {[lindex $port 2] eq "reg"} { lappend tap_ports [lindex $port 0] }
}
for {set round 0} {$round < 12} {incr round} {
  foreach cell $fix_cells {
    lassign $cell name master pins
    if {[dict exists $named $name]} continue
    set xs {}
    set ys {}
    set taps {}
    foreach {pin net} $pins {
      if {$net in $tap_ports} { lappend taps [net_point $net] }
    }
    if {[llength $taps]} {
      dict set point $name [list [expr {[tcl::mathop::+ {*}[lmap p $taps {lindex $p 0}]] / [llength $taps]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $taps {lindex $p 1}]] / [llength $taps]}]]
      continue
    }
    foreach {pin net} $pins {
      set p [net_point $net]
      if {$p ne ""} {
        lappend xs [lindex $p 0]
        lappend ys [lindex $p 1]
        continue
      }
      foreach other $fix_cells {
        if {[lindex $other 0] eq $name} continue
        foreach {other_pin other_net} [lindex $other 2] {
          if {$other_net eq $net} {
            lappend xs [lindex [dict get $point [lindex $other 0]] 0]
            lappend ys [lindex [dict get $point [lindex $other 0]] 1]
          }
        }
      }
    }
    if {[llength $xs]} {
      dict set point $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# Internal nets of the mapped logic
set cell_spare [dict create]
set order [lsort -command {apply {{a b} {
  expr {[llength [lsearch -all -inline -regexp [lindex $a 2] {^(reg|old_d|splice|count)}]] < \
        [llength [lsearch -all -inline -regexp [lindex $b 2] {^(reg|old_d|splice|count)}]] ? 1 : -1}
}}} $fix_cells]
foreach cell $order {
  lassign $cell name master pins
  if {[dict exists $named $name]} {
    set inst [dict get $named $name]
    set gap 0
  } else {
    lassign [take_spare $master [dict get $point $name]] inst gap
  }
  dict set cell_spare $name $inst
  lappend used [list $inst [string map {_ASAP7_75t_L {}} $master] "mapped $name" $gap]
}

# A spare flop's output keeps its net on the scan chain, which the fix's
# net joins.
foreach cell $fix_cells {
  lassign $cell name master pins
  set inst [dict get $cell_spare $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[dict exists $port_net $net_name]} {
      fix_error "net $net_name has two drivers"
    }
    dict set port_net $net_name [$iterm getNet]
    touch [$iterm getNet] "output of [$inst getName], on its scan chain"
  }
}

proc net_of {net_name} {
  global port_net block
  if {[dict exists $port_net $net_name]} {
    return [dict get $port_net $net_name]
  }
  set name "fix_n$net_name"
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    touch $net "new: inside the fix's logic"
  }
  return $net
}

# The router follows every edit from here on, on M2 to M5
source $platform/fastroute.tcl
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -start_incremental

# 4. Connections
# A spare's inputs leave their tie net, its output blockages go, and its
# pins join the fix's nets.
set blockages [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set blockages [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstruction
}
set m3_pitch [[[$db getTech] findLayer M3] getPitch]
set output_m3 [expr {[info exists ::env(SPARE_OUTPUT_M3)] && $::env(SPARE_OUTPUT_M3) eq "1"}]
set keep_m3 [expr {[info exists ::env(FIX_KEEP_M3_BLOCKAGE)] && $::env(FIX_KEEP_M3_BLOCKAGE) eq "1"}]
set freed [dict create M2 0 M3 0 kept 0]

# A used output loses the M2 blockage inside its pin's box and the M3 one
# that the base put over the same shape, one M3 pitch wider on each side.
# FIX_KEEP_M3_BLOCKAGE=1 leaves the M3 one in place, for the connection
# trial's negative test alone.
proc free_output {iterm} {
  global blockages m3_pitch output_m3 keep_m3 freed
  set pin [$iterm getBBox]
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set m2 {}
  dict for {key obstruction} $blockages {
    lassign $key layer x1 y1 x2 y2
    if {$layer eq "M2" && $x1 >= [$pin xMin] && $y1 >= [$pin yMin] && $x2 <= [$pin xMax] && $y2 <= [$pin yMax]} {
      lappend m2 $key
    }
  }
  if {![llength $m2]} {
    fix_error "no blockage over $where"
  }
  foreach key $m2 {
    lassign $key layer x1 y1 x2 y2
    set m3 [list M3 [expr {$x1 - $m3_pitch}] $y1 [expr {$x2 + $m3_pitch}] $y2]
    if {[dict exists $blockages $m3]} {
      if {$keep_m3} {
        dict incr freed kept
      } else {
        odb::dbObstruction_destroy [dict get $blockages $m3]
        dict unset blockages $m3
        dict incr freed M3
      }
    } elseif {$output_m3} {
      fix_error "no M3 blockage over $where, which SPARE_OUTPUT_M3=1 puts there"
    }
    odb::dbObstruction_destroy [dict get $blockages $key]
    dict unset blockages $key
    dict incr freed M2
  }
}
proc free_pin {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    if {![string match spare_*_low_* [$net getName]]} {
      fix_error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on [$net getName], not a tie net"
    }
    $net setDoNotTouch 0
    $iterm disconnect
    touch $net "tie wire: loses [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
foreach cell $fix_cells {
  lassign $cell name master pins
  set inst [dict get $cell_spare $name]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fix_error "$master has no pin $pin" }
    set net [net_of $net_name]
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] eq $net} continue
      free_output $iterm
    } else {
      free_pin $iterm
    }
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}
foreach entry $tap_inverters {
  lassign $entry inst net
  $inst setDoNotTouch 0
  set input [$inst findITerm A]
  free_pin $input
  $input connect $net
  set output [$inst findITerm Y]
  free_output $output
  $output connect [dict get $tap_outputs [$inst getName]]
  $inst setDoNotTouch 1
}
dict for {target inst} $count_flop {
  $inst setDoNotTouch 0
  set d [$inst findITerm D]
  free_pin $d
  foreach port $fix_ports {
    lassign $port name direction kind port_target
    if {$kind eq "count_d" && $port_target eq $target} {
      $d connect [dict get $port_net $name]
    }
  }
  $inst setDoNotTouch 1
}
foreach splice $splices {
  lassign $splice register net
  set d [[find_inst $register] findITerm D]
  $d disconnect
  $d connect $net
}

# Every fix net has one driver and a load
# FIX_ROUTE_UPPER=1 routes a changed net with wires on M6 or M7 again
# instead of stopping, for the connection trial, whose check then reports
# the change on those layers.
set route_upper [expr {[info exists ::env(FIX_ROUTE_UPPER)] && $::env(FIX_ROUTE_UPPER) eq "1"}]
set upper_routed {}
dict for {name reasons} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_low_* $name])} {
    fix_error "net $name has $drivers drivers and $loads loads"
  }
  if {[held $net]} {
    if {!$route_upper} {
      fix_error "net $name has wires on M6 or M7 and would be routed again"
    }
    lappend upper_routed $name
  }
}

# 5. Routing on M2 to M5
dict for {name reasons} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Nets with wires on M6 or M7 are held as dont_touch, which the router does
# not route again but may still move aside. Every other net, and the fix's
# own, keeps to M2 to M5 where the router routes or moves it, so that
# nothing new reaches M6 or M7 (without this, 50 of the connection trial's
# nets climbed there). Detailed routing keeps the settings' top layer,
# since a lower one makes it route every net above it again, held or not.
set held_nets {}
set low_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[dict exists $touched [$net getName]] || (![$net isDoNotTouch] && ![held $net])} {
    lappend low_nets [string map {[ \\[ ] \\]} [$net getName]]
    continue
  }
  if {[$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
set_net_routing -layers $bottom_layer-$top_layer [get_nets $low_nets]
set start [clock seconds]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -first_nets [dict keys $touched] -no_timing -output_drc $::env(FIX_DRC) -verbose 0
set route_seconds [expr {[clock seconds] - $start}]
foreach net $held_nets {
  $net setDoNotTouch 0
}
set_net_routing -reset [get_nets $low_nets]

# Report
set used_flops [llength [lsearch -all -glob [lmap entry $used {[[lindex $entry 0] getMaster] getName}] SDFH*]]
puts $report "spares used: [llength $used] ($used_flops flops)"
puts $report "spare\tkind\tuse\tdistance_um"
foreach entry $used {
  lassign $entry inst kind use gap
  puts $report "[$inst getName]\t$kind\t$use\t[um $gap]"
}
set left [dict create]
dict for {master insts} $free {
  dict set left $master [llength $insts]
}
puts $report "spares left by master: $left"
puts $report "output blockages removed: [dict get $freed M2] on M2, [dict get $freed M3] on M3, [dict get $freed kept] on M3 kept"
puts $report "nets held for their wires on M6 or M7: [llength $held_nets]"
puts $report "changed nets that had wires on M6 or M7, routed again: [llength $upper_routed] [join $upper_routed { }]"
set upper {}
dict for {name reasons} $touched {
  if {[held [$block findNet $name]]} {
    lappend upper $name
  }
}
puts $report "fix nets with wires on M6 or M7: [llength $upper] [join $upper { }]"
puts $report "nets routed again: [dict size $touched]"
dict for {name reasons} $touched {
  set net [$block findNet $name]
  puts $report "$name\t[join [net_layers $net] ,]\t[join $reasons {; }]"
}
puts $report "detailed routing: $route_seconds s"
close $report

# Spare flop of each count bit, with the register's synthesized name, for
# the equivalence check
if {[info exists ::env(FIX_RENAME)]} {
  set stream [open $::env(FIX_RENAME) w]
  dict for {bit inst} $count_flop {
    puts $stream "[$inst getName]\t[dict get $fix_registers $bit]"
  }
  close $stream
}
write_db $::env(FIX_OUT)
