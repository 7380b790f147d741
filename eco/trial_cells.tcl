# Cells and taps of the connection trial, for the fix stage

source $::env(FLOW_DIR)/spare_plan.tcl
foreach name {TRIAL_START TRIAL_CELLS TRIAL_PORTS TRIAL_PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trial_cells: $name is not set"
  }
}
set units [expr {[info exists ::env(TRIAL_UNITS)] && $::env(TRIAL_UNITS) ne "" ? $::env(TRIAL_UNITS) : {access framing}}]

read_db $::env(TRIAL_START)
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Whether any net of a register's output tree (through buffers and
# inverters) is free of M6 and M7, as the fix stage needs for a tap
proc tappable {inst} {
  set queue [list [[$inst findITerm QN] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set upper 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set decoder [odb::dbWireDecoder]
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
          set upper 1
          break
        }
      }
    }
    if {!$upper} { return 1 }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      }
    }
  }
  return 0
}

# Signal pins of a master, inputs and outputs
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL}} continue
    if {[$mterm getIoType] eq $direction} { lappend pins [$mterm getName] }
  }
  return [lsort $pins]
}

# Inputs of one spare: nets still unread first (pending), then the fillers
# in turn. A flop takes D alone, and no gate reads a net twice.
set turn 0
proc feed {inst fillers} {
  global loaded connections pending turn
  set taken {}
  foreach pin [signal_pins [$inst getMaster] INPUT] {
    if {[[$inst getMaster] getName] eq [dict get $::spare_masters flop] && $pin ne "D"} continue
    set net ""
    foreach candidate $pending {
      if {$candidate ni $taken} {
        set net $candidate
        set index [lsearch -exact $pending $net]
        set pending [lreplace $pending $index $index]
        break
      }
    }
    for {set tries 0} {$net eq "" && $tries < [llength $fillers]} {incr tries} {
      set candidate [lindex $fillers [expr {$turn % [llength $fillers]}]]
      incr turn
      if {$candidate ni $taken} { set net $candidate }
    }
    if {$net eq ""} {
      error "trial_cells: no source left for [$inst getName]/$pin"
    }
    lappend taken $net
    dict set loaded $net 1
    dict lappend connections [$inst getName] $pin $net
  }
}

set cells {}
set ports {}
set untappable {}
set pins {}
set taps {}
foreach {unit patterns clusters reg_flops} $spare_units {
  if {$unit ni $units} continue

  # Spares of each cluster, by kind
  set cluster_spares [dict create]
  for {set index 0} {$index < $clusters} {incr index} {
    set cluster $unit$index
    dict for {kind count} [dict get $spare_contents control] {
      for {set number 0} {$number < $count} {incr number} {
        set inst [$block findInst "spare_${cluster}_${kind}_$number"]
        if {$inst eq "NULL"} {
          error "trial_cells: no spare spare_${cluster}_${kind}_$number in the database"
        }
        dict lappend cluster_spares $cluster [list $kind $inst]
      }
    }
  }

  # Tap registers of the unit: those in its anchors' module
  set module [lindex [split [lindex $patterns 0] .] 0]
  set registers {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match $module.* $name]} continue
    foreach pattern $spare_tap_registers {
      if {[string match $pattern $name]} {
        lappend registers [list $name $inst]
        break
      }
    }
  }
  if {![llength $registers]} {
    error "trial_cells: no tap register in $module for the $unit clusters"
  }

  # Each register's tap goes to the nearest cluster. A register whose
  # output nets all have wires on M6 or M7 cannot be tapped and is listed.
  set cluster_taps [dict create]
  set tap_points [dict create]
  foreach entry [lsort -index 0 $registers] {
    lassign $entry name inst
    if {![tappable $inst]} {
      lappend untappable [list $name $unit]
      continue
    }
    set best ""
    dict for {cluster spares} $cluster_spares {
      set xs [lmap spare $spares {lindex [center [lindex $spare 1]] 0}]
      set ys [lmap spare $spares {lindex [center [lindex $spare 1]] 1}]
      set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      set d [distance $middle [center $inst]]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $cluster]
      }
    }
    set port "tap_[regsub -all {[^A-Za-z0-9]+} $name _]"
    lappend ports [list $port input reg $name]
    dict lappend cluster_taps [lindex $best 1] $port
    dict lappend tap_points [lindex $best 1] [center $inst]
    lappend taps [list $name $unit [lindex $best 1] $port]
  }

  # Levels of each cluster
  # Every pin takes part: each flop's D and QN and every pin of every gate.
  # The gates stand in three levels between the flops, so that no path from
  # a tap passes more than two of them.
  dict for {cluster spares} $cluster_spares {
    set flops {}
    set first {}
    set middle {}
    foreach spare $spares {
      lassign $spare kind inst
      set master [$inst getMaster]
      set inputs [signal_pins $master INPUT]
      if {$kind eq "flop"} {
        lappend flops $inst
      } elseif {[llength $inputs] == 1} {
        lappend first $inst
      } else {
        lappend middle [list [llength $inputs] $inst]
      }
    }
    set middle [lmap entry [lsort -integer -index 0 $middle] {lindex $entry 1}]
    set last [lrange $middle end-[expr {[llength $flops] - 1}] end]
    set middle [lrange $middle 0 end-[llength $flops]]

    # The middle gates nearest the cluster's tap registers take the taps
    if {[dict exists $tap_points $cluster]} {
      set points [dict get $tap_points $cluster]
      set target [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
      set middle [lmap entry [lsort -integer -index 0 [lmap inst $middle {list [distance [center $inst] $target] $inst}]] {
        lindex $entry 1
      }]
    }

    # Each output's net is named after its spare, a flop's after its QN
    set output_net [dict create]
    foreach inst [concat $flops $first $middle $last] {
      dict set output_net [$inst getName] "trial_[string range [$inst getName] 6 end]"
    }
    set loaded [dict create]
    set connections [dict create]
    set flop_nets [lmap inst $flops {dict get $output_net [$inst getName]}]
    set first_nets [lmap inst $first {dict get $output_net [$inst getName]}]
    set middle_nets [lmap inst $middle {dict get $output_net [$inst getName]}]
    set last_nets [lmap inst $last {dict get $output_net [$inst getName]}]
    set cluster_tap_ports [expr {[dict exists $cluster_taps $cluster] ? [dict get $cluster_taps $cluster] : {}}]

    # Inverters read the flops, the middle gates the taps and what is still
    # unread, the last gates every middle output, the flops the last gates
    set pending $flop_nets
    foreach inst $first { feed $inst $flop_nets }
    set unread {}
    foreach net [concat $flop_nets $first_nets] {
      if {![dict exists $loaded $net]} { lappend unread $net }
    }
    set pending [concat $cluster_tap_ports $unread $pending]
    foreach inst $middle { feed $inst [concat $first_nets $flop_nets] }
    set pending [concat $pending $middle_nets]
    foreach inst $last { feed $inst $middle_nets }
    set pending [concat $pending $last_nets]
    foreach inst $flops { feed $inst $last_nets }
    if {[llength $pending]} {
      error "trial_cells: $cluster leaves [llength $pending] nets unread: [lrange $pending 0 4]"
    }

    foreach inst [concat $flops $first $middle $last] {
      set name [$inst getName]
      set master [$inst getMaster]
      set cell_pins [dict get $connections $name]
      foreach pin [signal_pins $master OUTPUT] {
        lappend cell_pins $pin [dict get $output_net $name]
      }
      lappend cells [list $name [$master getName] $cell_pins $name]
      foreach {pin net} $cell_pins {
        lappend pins [list $cluster $name $pin $net]
      }
    }
  }
}

# Files for the fix stage and the trial's check
set stream [open $::env(TRIAL_CELLS) w]
puts $stream "# Connection trial's cells, written by eco/trial_cells.tcl"
puts $stream "set fix_cells {"
foreach cell $cells {
  puts $stream "  [list $cell]"
}
puts $stream "}"
close $stream

set stream [open $::env(TRIAL_PORTS) w]
puts $stream "# Connection trial's taps, written by eco/trial_cells.tcl"
puts $stream "set fix_ports {"
foreach port $ports {
  puts $stream "  [list $port]"
}
puts $stream "}"
close $stream

set stream [open $::env(TRIAL_PINS) w]
puts $stream "cluster\tspare\tpin\tnet"
foreach entry $pins {
  puts $stream [join $entry \t]
}
foreach entry $taps {
  lassign $entry register unit cluster port
  puts $stream "$cluster\ttap\t$register\t$port"
}
foreach entry $untappable {
  lassign $entry register unit
  puts $stream "$unit\tuntappable\t$register\t"
}
close $stream
puts "trial_cells: [llength $cells] cells, [llength $pins] pins, [llength $taps] taps in units $units\
  ([llength $untappable] registers untappable)"
