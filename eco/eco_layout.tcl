# Release 1.2 ECO on the release 1.1 routed database
#
# Applies the patch that eco/make_patch.py proposes (ECO_PATCH) to the final
# database of the frozen flow (ECO_START) and writes a routed database
# (ECO_OUT) for the flow's final stage, with the router's violations in
# ECO_DRC:
#   1. new nets and cells, and the spliced D pins;
#   2. fill out, new cells placed next to what they connect to, legalized
#      with every other cell locked;
#   3. the new registers linked nearest first into scan links of their
#      clock domain (root and gate), between two of its registers, each on
#      the clock leaf of the link's first register, so that the link sees no
#      new skew; the chain cuts moved along the walk to keep equal chains;
#   4. the nets whose pins changed routed again (incremental global route,
#      detailed route), and the gaps filled again.
# Every cell and net that the ECO adds or touches is written to ECO_REPORT.

source $::env(FLOW_DIR)/clock_root.tcl
set platform $::env(PLATFORM_DIR)
foreach name {ECO_START ECO_PATCH ECO_OUT ECO_REPORT ECO_DRC MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_layout: $name is not set"
  }
}

read_db $::env(ECO_START)
source $::env(ECO_PATCH)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
puts $report "# ECO of release 1.2 on [file tail $::env(ECO_START)] (written by eco/eco_layout.tcl)"

proc eco_error {message} {
  puts "eco_layout: $message"
  error "eco_layout: $message"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { eco_error "no instance $name in the database" }
  return $inst
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets whose pins change, each with its reasons. Signal nets lose their
# wires and are routed again at the end; a clock leaf keeps its wire and the
# router adds the new pins to it.
set touched [dict create]
proc touch {net reason} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    set name [$net getName]
    if {![dict exists $::touched $name] || [lsearch -exact [dict get $::touched $name] $reason] < 0} {
      dict lappend ::touched $name $reason
    }
  }
}

# The router follows every edit from here on: fill out, incremental global
# routing started before the first new cell or pin.
remove_fillers
source $platform/fastroute.tcl
global_route -start_incremental

# 1. Nets and cells
set new_insts {}
set new_nets {}
set created [dict create]
set late {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { eco_error "no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { eco_error "instance $name exists already" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach {pin reference} $pins {
    lassign $reference kind target
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { eco_error "$master_name has no pin $pin" }
    switch $kind {
      new {
        if {[dict exists $created $target]} {
          set net [dict get $created $target]
        } else {
          if {[$block findNet $target] ne "NULL" || [$block findInst $target] ne "NULL"} {
            eco_error "new net $target has the name of a net or cell of the database"
          }
          set net [odb::dbNet_create $block $target]
          dict set created $target $net
          lappend new_nets $net
        }
      }
      reg {
        set net [[[find_inst $target] findITerm QN] getNet]
        if {$net eq "NULL"} { eco_error "$target/QN has no net" }
        touch $net "output of $target, now also read by the patch"
      }
      old_d {
        set net [[[find_inst $target] findITerm D] getNet]
        if {$net eq "NULL"} { eco_error "$target/D has no net" }
        touch $net "old next state of $target, now into the splice"
      }
      clock - scan_enable - scan_in {
        lappend late [list $inst $pin $kind $target]
        continue
      }
      default { eco_error "unknown net reference $kind" }
    }
    $iterm connect $net
  }
}

# Spliced D pins
foreach splice $eco_splices {
  lassign $splice register net_name
  set iterm [[find_inst $register] findITerm D]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { eco_error "no net $net_name for $register" }
  $iterm disconnect
  $iterm connect $net
}
puts $report "cells added: [llength $new_insts] ([llength $eco_new_registers] registers), nets added: [llength $new_nets]"

# Every new net has one driver, and every new input is connected
foreach net $new_nets {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers }
  }
  if {$drivers != 1} { eco_error "net [$net getName] has $drivers drivers" }
}

# 2. Placement
# Each new cell starts at the mean place of the placed cells it connects to,
# found in rounds so that cells connected only to new cells follow them.
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
set position {}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } elseif {[lsearch -exact $new_insts $other_inst] < 0 && [$other_inst isPlaced]} {
          lassign [inst_center $other_inst] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} { eco_error "no place found for [$inst getName]" }
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Legalization moves the new cells alone
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $new_insts $inst] >= 0} {
    $inst setPlacementStatus PLACED
  } elseif {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  }
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  puts $report [format "placed %-50s %-24s at (%.3f, %.3f), %.2f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] \
    [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]]
}

# 3. Clock and scan of the new registers
# The domain (clock root and nearest clock gate) is that of the spliced
# registers, which share the new registers' clock in the RTL.
proc domain_of {iterm} {
  return "[clock_root $iterm]/[clock_gate $iterm]"
}
set reference [[find_inst [lindex [lindex $eco_splices 0] 0]] findITerm CLK]
set domain [domain_of $reference]
set domain_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set clk [$inst findITerm CLK]
  if {[$clk getNet] eq "NULL"} continue
  if {[domain_of $clk] eq $domain} {
    dict set in_domain [$inst getName] 1
    lappend domain_flops $inst
  }
}
puts $report "clock domain of the new registers: $domain ([llength $domain_flops] registers)"
if {[llength $domain_flops] == 0} { eco_error "no register in domain $domain" }

proc nearest {inst candidates} {
  set here [inst_center $inst]
  set best ""
  set best_distance 0
  foreach other $candidates {
    set d [distance $here [inst_center $other]]
    if {$best eq "" || $d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  return $best
}

set registers {}
foreach name $eco_new_registers {
  lappend registers [find_inst $name]
}

# Scan chains, followed from each scan_in port through repeaters and SI
# pins. A link is a register's QN that drives the next register's SI with
# no repeater between; the candidates are the links with both registers in
# the new registers' domain.
source $::env(FLOW_DIR)/scan_trace.tcl
# Registers of a chain in order, from its scan_in port
proc chain_trace {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set next [lsearch -all -inline -index 0 [next_in_chain $net] flop]
    if {[llength $next] != 1} break
    set inst [lindex $next 0 1]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  return $order
}
set lengths {}
set links {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set order [chain_trace $chain]
  dict set lengths $chain [llength $order]
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[[$inst findITerm SI] getNet] eq [[$previous findITerm QN] getNet]
        && [dict exists $in_domain [$previous getName]] && [dict exists $in_domain [$inst getName]]} {
      lappend links [list $chain $previous $inst]
    }
  }
}
puts $report "scan chains before: [dict values $lengths]"

# Each new register goes to the shortest chain that has a candidate link,
# the nearest chain first among equals, so that the chains stay equal; a
# chain's new registers go into its link nearest to them, nearest first.
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [inst_center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set best_link {}
foreach link $links {
  lassign $link chain from to
  set d [distance $centre [inst_center $from]]
  if {![dict exists $best_link $chain] || $d < [lindex [dict get $best_link $chain] 0]} {
    dict set best_link $chain [list $d $from $to]
  }
}
if {[dict size $best_link] == 0} { eco_error "no scan link within domain $domain" }
set share {}
foreach inst $registers {
  set pick ""
  foreach chain [dict keys $best_link] {
    set key [list [expr {[dict get $lengths $chain] + ([dict exists $share $chain] ? [llength [dict get $share $chain]] : 0)}] \
      [lindex [dict get $best_link $chain] 0]]
    if {$pick eq "" || [lindex $key 0] < [lindex $pick_key 0] ||
        ([lindex $key 0] == [lindex $pick_key 0] && [lindex $key 1] < [lindex $pick_key 1])} {
      set pick $chain
      set pick_key $key
    }
  }
  dict lappend share $pick $inst
}
# Registers to chains: each chain's share is the new registers nearest to
# its link, taken chain by chain, nearest link first.
set counts {}
set leaf_sinks [dict create]
foreach chain [dict keys $share] {
  dict set counts $chain [llength [dict get $share $chain]]
}
set left $registers
foreach chain [lsort -command {apply {{a b} {
    upvar #0 best_link best_link
    expr {[lindex [dict get $best_link $a] 0] - [lindex [dict get $best_link $b] 0]}}}} [dict keys $counts]] {
  lassign [dict get $best_link $chain] - start successor
  set order {}
  set from $start
  for {set index 0} {$index < [dict get $counts $chain]} {incr index} {
    set next [nearest $from $left]
    lappend order $next
    set position [lsearch -exact $left $next]
    set left [lreplace $left $position $position]
    set from $next
  }
  set si [$successor findITerm SI]
  set driver_net [$si getNet]
  set scan_enable [[$successor findITerm SE] getNet]
  $si disconnect
  set clock [[$start findITerm CLK] getNet]
  if {![dict exists $leaf_sinks [$clock getName]]} {
    dict set leaf_sinks [$clock getName] [expr {[llength [$clock getITerms]] - 1}]
  }
  foreach inst $order {
    [$inst findITerm SI] connect $driver_net
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm CLK] connect $clock
    touch $driver_net "scan link into the new register [$inst getName]"
    set driver_net [[$inst findITerm QN] getNet]
    puts $report "clock  [$inst getName] on [$clock getName], the leaf of [$start getName]"
  }
  touch $clock "clock leaf of [$start getName], now also of new registers (wire kept, new pins added)"
  $si connect $driver_net
  touch $driver_net "scan link out of the new registers into [$successor getName]"
  touch $scan_enable "scan enable of [$successor getName], now also of new registers"
  dict incr lengths $chain [llength $order]
  puts $report "scan chain $chain: [$start getName] -> [join [lmap inst $order {$inst getName}] { -> }] -> [$successor getName]"
}
puts $report "scan chains after: [dict values $lengths]"
dict for {name before} $leaf_sinks {
  set net [$block findNet $name]
  puts $report "clock leaf $name: [expr {[llength [$net getITerms]] - 1}] sinks, $before before the ECO"
}

# Equal chains again
# The core_clk chains are consecutive cuts of one walk, and the new
# registers have lengthened those of their domain alone. The cuts move along
# the walk until every chain has its equal share again: at each moved cut,
# the pin toward scan_out (O), the first register of the next chain as it
# was (S_old) and as it is now (S_new) swap nets, O taking the link into
# S_new, S_new the scan_in net, and S_old the net that drove O. No cell
# moves, and the links keep their hold buffers.
# Pin that starts a chain's own path to its scan_out port: from the port
# back through repeaters whose output drives that path alone, up to the
# first net that drives anything else (the last register's output, or a
# repeater that also drives functional loads). Only this pin may move to
# another net; the shared net stays as it is.
proc scan_out_pin {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set pin $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set pin [$inst findITerm A]
    set net [$pin getNet]
  }
  return $pin
}
set core_chains {}
foreach chain [dict keys $lengths] {
  set order [chain_trace $chain]
  if {[clock_root [[lindex $order 0] findITerm CLK]] eq [clock_root $reference]} {
    lappend core_chains $chain
    dict set traced $chain $order
  }
}
set walk {}
set cuts_old {}
foreach chain $core_chains {
  set order [dict get $traced $chain]
  if {[llength $order] != [dict get $lengths $chain]} {
    eco_error "chain $chain traces to [llength $order] registers, expected [dict get $lengths $chain]"
  }
  set out [scan_out_pin "scan_out\[$chain\]"]
  # The net that the port's own path starts from is the last register's
  # output, or reached from it through repeaters that also drive other loads.
  set last_net [[[lindex $order end] findITerm QN] getNet]
  set net [$out getNet]
  for {set depth 0} {$depth < 16 && $net ne $last_net} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne $last_net} {
    eco_error "chain $chain: the path to scan_out\[$chain\] does not start at [[lindex $order end] getName]"
  }
  dict set out_pin $chain $out
  lappend walk {*}$order
  lappend cuts_old [llength $walk]
}
set total [llength $walk]
set count [llength $core_chains]
for {set index 0} {$index < $count - 1} {incr index} {
  set chain [lindex $core_chains $index]
  set b_old [lindex $cuts_old $index]
  set b_new [expr {($index + 1) * $total / $count}]
  if {$b_new == $b_old} continue
  set last [lindex $walk [expr {$b_new - 1}]]
  if {[string match *sync_meta* [$last getName]]} { eco_error "chain $chain would end on [$last getName]" }
  set o [dict get $out_pin $chain]
  set s_old [[lindex $walk $b_old] findITerm SI]
  set s_new [[lindex $walk $b_new] findITerm SI]
  set n_o [$o getNet]
  set n_old [$s_old getNet]
  set n_new [$s_new getNet]
  # The port buffers are kept from repair by dont_touch, which also bars
  # a reconnection: it is lifted for the swap and set again.
  set kept ""
  if {[string match *ITerm* $o] && [[$o getInst] isDoNotTouch]} {
    set kept [$o getInst]
    $kept setDoNotTouch 0
  }
  foreach pin [list $o $s_old $s_new] { $pin disconnect }
  $o connect $n_new
  if {$kept ne ""} { $kept setDoNotTouch 1 }
  $s_new connect $n_old
  $s_old connect $n_o
  touch $n_o "scan cut $index moved: now into [[lindex $walk $b_old] getName]"
  touch $n_old "scan cut $index moved: scan_in of chain [lindex $core_chains [expr {$index + 1}]], now into [[lindex $walk $b_new] getName]"
  touch $n_new "scan cut $index moved: now toward scan_out\[$chain\]"
  puts $report [format "scan cut %d moved by %+d: chain %d now ends at %s, chain %d starts at %s" $index \
    [expr {$b_new - $b_old}] $chain [$last getName] [lindex $core_chains [expr {$index + 1}]] \
    [[lindex $walk $b_new] getName]]
}
set after {}
foreach chain [dict keys $lengths] {
  lappend after [llength [chain_trace $chain]]
}
puts $report "scan chains after the cuts moved: $after"

foreach item $late {
  lassign $item inst pin kind target
  if {[[$inst findITerm $pin] getNet] eq "NULL"} { eco_error "[$inst getName]/$pin is left open" }
}

# 4. Routing
foreach net $new_nets {
  touch $net "new net of the patch"
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC) -verbose 0
filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
global_connect
check_placement

puts $report "nets whose pins changed: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name: [join [dict get $touched $name] {; }]"
}
puts $report "cells removed: 0; cells resized: 0; cells moved: none but the new ones"
close $report
write_db $::env(ECO_OUT)
puts "eco_layout: [llength $new_insts] cells added, [dict size $touched] nets with changed pins"
