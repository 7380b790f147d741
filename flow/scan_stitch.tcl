# Scan chains by location
# Chains 0 to 14 take the core_clk flops and chain 15 the reg_clk flops.
# Each clock's flops are cut into bands of equal count from south to north,
# one band a chain, and a band is walked as a snake over a few strips. SDFH
# has only QN, so every flop inverts the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set chains_of [dict create core_clk {0 15} reg_clk {15 1}]
set strips 4

# Clock port behind each flop
source $::env(FLOW_DIR)/clock_root.tcl

# Flops by clock
set flops [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $flops $root]} {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$root'."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list $x $y $inst]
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
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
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
dict for {clock entry} $chains_of {
  lassign $entry first count
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $members]
  if {$total < $count} {
    utl::error FLW 943 "$clock has $total scan flops for $count chains."
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set from [expr {$chain * $total / $count}]
    set to [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $members $from $to]

    # Snake over the strips of the band
    set order {}
    set size [llength $band]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set part [lrange $band [expr {$strip * $size / $strips}] [expr {($strip + 1) * $size / $strips - 1}]]
      if {$strip % 2 == 0} {
        lappend order {*}[lsort -integer -index 0 $part]
      } else {
        lappend order {*}[lsort -integer -decreasing -index 0 $part]
      }
    }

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
    foreach member $order {
      set inst [lindex $member 2]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $inst]
    }
    set tail [lindex $order end]
    drive_scan_out "scan_out\[$index\]" $previous [lrange $tail 0 1]
    lappend report "$index:[llength $order]"
  }
}
utl::info FLW 944 "Scan chains (chain:length) $report"

# The chain-end buffers are new cells, so their supply pins join the grid here
global_connect
