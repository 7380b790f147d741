# Scan chains by clock-gate domain
# Chains 0 to 14 take the core_clk flops and chain 15 the reg_clk flops. The
# flops behind one clock gate stay together, walked nearest first, and the
# walk of each clock is cut into chains of equal count. SDFH has only QN, so
# every flop inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains_of [dict create core_clk {0 15} reg_clk {15 1}]

# Clock port and gate domain behind each flop
source $::env(FLOW_DIR)/clock_root.tcl

# Flops by clock and domain
set flops [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$root'."
  }
  set gate [clock_gate [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict update flops $root domains {
    dict lappend domains $gate [list $x $y $inst $gate]
  }
}

# Flop walk, nearest first
# The walk starts at the south-west corner and takes the nearest flop of the
# domain it is in until the domain is used up, then the nearest flop of any
# other. A snake over each domain's strips would be about twice as long,
# because every step store entry spreads over the height of the block. Each
# domain has a grid of cells of about four flops, which the search scans ring
# by ring outwards from the last flop.
proc nearest_in {gate x y} {
  global walk_size walk_cells walk_bucket
  set size $walk_size($gate)
  set column [expr {$x / $size}]
  set row [expr {$y / $size}]
  set best ""
  set best_distance 0
  lassign $walk_cells($gate) first_column last_column first_row last_row
  set reach [expr {max($column - $first_column, $last_column - $column, $row - $first_row, $last_row - $row)}]

  # A flop in ring r is at least r - 1 cells away, so the search stops once
  # that is no nearer than the best found
  for {set ring 0} {$ring <= $reach} {incr ring} {
    if {$best ne "" && ($ring - 1) * $size >= $best_distance} break
    set keys {}
    if {$ring == 0} {
      lappend keys "$column,$row"
    } else {
      for {set step -$ring} {$step <= $ring} {incr step} {
        lappend keys "[expr {$column + $step}],[expr {$row - $ring}]" "[expr {$column + $step}],[expr {$row + $ring}]"
        if {abs($step) < $ring} {
          lappend keys "[expr {$column - $ring}],[expr {$row + $step}]" "[expr {$column + $ring}],[expr {$row + $step}]"
        }
      }
    }
    foreach key $keys {
      if {![info exists walk_bucket($gate|$key)]} continue
      set index 0
      foreach member $walk_bucket($gate|$key) {
        set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $distance $gate|$key $index $member]
          set best_distance $distance
        }
        incr index
      }
    }
  }
  return $best
}

proc nearest_walk {domains} {
  global walk_size walk_cells walk_bucket walk_left
  array unset walk_bucket

  # Grid of each domain
  foreach gate [dict keys $domains] {
    set members [dict get $domains $gate]
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
    set size [expr {max(1, int(sqrt(4.0 * $area / [llength $members])))}]
    set walk_size($gate) $size
    set walk_cells($gate) [list [expr {[tcl::mathfunc::min {*}$xs] / $size}] [expr {[tcl::mathfunc::max {*}$xs] / $size}] \
      [expr {[tcl::mathfunc::min {*}$ys] / $size}] [expr {[tcl::mathfunc::max {*}$ys] / $size}]]
    foreach member $members {
      lappend walk_bucket($gate|[expr {[lindex $member 0] / $size}],[expr {[lindex $member 1] / $size}]) $member
    }
    set walk_left($gate) [llength $members]
  }

  # Walk
  set gates [lsort [dict keys $domains]]
  set x 0
  set y 0
  set gate ""
  set sequence {}
  while {1} {
    if {$gate ne "" && $walk_left($gate) > 0} {
      set found [nearest_in $gate $x $y]
    } else {
      set found ""
      foreach candidate $gates {
        if {$walk_left($candidate) == 0} continue
        set option [nearest_in $candidate $x $y]
        if {$found eq "" || [lindex $option 0] < [lindex $found 0]} {
          set found $option
        }
      }
      if {$found eq ""} break
    }
    lassign $found distance key index member
    set walk_bucket($key) [lreplace $walk_bucket($key) $index $index]
    if {[llength $walk_bucket($key)] == 0} {
      unset walk_bucket($key)
    }
    lassign $member x y inst gate
    incr walk_left($gate) -1
    lappend sequence $member
  }
  return $sequence
}

# Output net of a flop, made if the flop drives nothing
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Net behind the scan_in port's buffer, which is made here if the port
# drives nothing yet. Port buffers are kept from repair, which would otherwise
# take out one that has slack to spare.
proc scan_input {port_name near} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $port connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      return [[$inst findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[string map {[ _ ] {}} $port_name]_buffer"]
  set inner [odb::dbNet_create $block "[string map {[ _ ] {}} $port_name]_buffered"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $inner
}

# The RTL drives scan_out from a tie cell, maybe through a port buffer. The
# tie goes, and the chain's last flop drives what it drove.
proc drive_scan_out {port_name source_net near} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
      break
    }
    if {![regexp {^BUF} $master]} {
      utl::error FLW 942 "$port_name is driven by [$inst getName] ($master), not a tie cell."
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] > 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[string map {[ _ ] {}} $port_name]_buffer"]
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$near
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $source_net
    }
    odb::dbNet_destroy $net
  }
}

set report {}
set changes_total 0
set wire_total 0.0
dict for {clock entry} $chains_of {
  lassign $entry first count
  set domains [dict get $flops $clock]
  set members [nearest_walk $domains]
  set total [llength $members]
  if {$total < $count} {
    utl::error FLW 943 "$clock has $total scan flops for $count chains."
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set order [lrange $members $from $to]

    # A synchronizer's first stage must not end a chain
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set name [[lindex $order $last 2] getName]
      if {![string match *sync_meta* $name]} break
    }
    if {$last < [llength $order] - 1} {
      set tail [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $tail
    }

    # Stitch
    set index [expr {$first + $chain}]
    set previous [scan_input "scan_in\[$index\]" [lrange [lindex $order 0] 0 1]]
    set changes 0
    set wire 0
    set before ""
    foreach member $order {
      lassign $member x y inst gate
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst]
      if {$before ne ""} {
        lassign $before last_x last_y last_gate
        if {$gate ne $last_gate} {
          incr changes
        }
        incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
      }
      set before [list $x $y $gate]
    }
    set tail [lindex $order end]
    drive_scan_out "scan_out\[$index\]" $previous [lrange $tail 0 1]
    lappend report "$index:[llength $order]:$changes"
    incr changes_total $changes
    set wire_total [expr {$wire_total + double($wire) / $dbu}]
  }
  utl::info FLW 945 "$clock: [dict size $domains] clock-gate domains in [llength $members] flops."
}
utl::info FLW 944 "Scan chains (chain:length:domain changes) $report"
utl::info FLW 946 [format "%d domain changes in all, %.0f um from flop to flop" $changes_total $wire_total]

# The chain-end buffers are new cells, so their supply pins join the grid here
global_connect
