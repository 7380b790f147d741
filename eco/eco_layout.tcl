# Release 1.2 ECO on the release 1.1 routed database
#
# Applies the patch that eco/make_patch.py proposes (ECO_PATCH) to the final
# database of the frozen flow (ECO_START) and writes a routed database
# (ECO_OUT) for the flow's final stage, with the router's violations in
# ECO_DRC:
#   1. new nets and cells, and the spliced D pins;
#   2. fill out, new cells placed next to what they connect to, legalized
#      with every other cell locked;
#   3. each new register's clock on the leaf net of the nearest register of
#      its clock-gate domain; the new registers linked nearest first into a
#      scan link of that domain, between two of its registers;
#   4. the nets whose pins changed routed again (incremental global route,
#      detailed route), and the gaps filled again.
# Every cell and net that the ECO adds or touches is written to ECO_REPORT.

source $::env(FLOW_DIR)/corner_timing.tcl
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

# Nets whose pins change, routed again at the end
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    lappend ::touched [$net getName]
  }
}

# 1. Nets and cells
set placed_before [llength [$block getInsts]]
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
        touch $net
      }
      old_d {
        set net [[[find_inst $target] findITerm D] getNet]
        if {$net eq "NULL"} { eco_error "$target/D has no net" }
        touch $net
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
set fixed_names {}
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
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
set moved 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] lx ly
  puts $report [format "placed %-50s %-24s at (%.3f, %.3f), %.2f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] \
    [expr {double(abs($lx - $x) + abs($ly - $y)) / $dbu}]]
}

# 3. Clock and scan of the new registers
# The domain is that of the spliced registers, which share the new
# registers' clock in the RTL.
set reference [[find_inst [lindex [lindex $eco_splices 0] 0]] findITerm CLK]
set domain [clock_gate $reference]
set domain_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} continue
  set clk [$inst findITerm CLK]
  if {[$clk getNet] eq "NULL"} continue
  if {[clock_gate $clk] eq $domain} {
    lappend domain_flops $inst
  }
}
puts $report "clock-gate domain of the new registers: $domain ([llength $domain_flops] registers)"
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
foreach inst $registers {
  set neighbour [nearest $inst $domain_flops]
  set net [[$neighbour findITerm CLK] getNet]
  [$inst findITerm CLK] connect $net
  touch $net
  puts $report "clock  [$inst getName] on [$net getName] (leaf of [$neighbour getName])"
}

# Scan link: from a register of the domain whose scan output goes straight
# (no buffer) to the scan input of another register of the domain, the
# nearest such pair to the new registers' centre.
proc scan_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}
set sum_x 0
set sum_y 0
foreach inst $registers {
  lassign [inst_center $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set centre [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]
set start ""
set start_distance 0
foreach inst $domain_flops {
  set successor [scan_successor $inst]
  if {$successor eq ""} continue
  if {[lsearch -exact $domain_flops [$successor getInst]] < 0} continue
  set d [distance $centre [inst_center $inst]]
  if {$start eq "" || $d < $start_distance} {
    set start $inst
    set start_distance $d
  }
}
if {$start eq ""} { eco_error "no scan link within domain $domain" }
set successor [scan_successor $start]
set link_net [$successor getNet]
set scan_enable [[[$successor getInst] findITerm SE] getNet]
puts $report "scan link cut: [$start getName] -> [[$successor getInst] getName] on [$link_net getName]"

# Nearest first from the start of the link
set order {}
set left $registers
set from $start
while {[llength $left] > 0} {
  set next [nearest $from $left]
  lappend order $next
  set index [lsearch -exact $left $next]
  set left [lreplace $left $index $index]
  set from $next
}
$successor disconnect
set driver_net $link_net
foreach inst $order {
  [$inst findITerm SI] connect $driver_net
  [$inst findITerm SE] connect $scan_enable
  touch $driver_net
  set driver_net [[$inst findITerm QN] getNet]
}
$successor connect $driver_net
touch $driver_net
touch $scan_enable
puts $report "scan link now: [$start getName] -> [join [lmap inst $order {$inst getName}] { -> }] -> [[$successor getInst] getName]"

foreach item $late {
  lassign $item inst pin kind target
  if {[[$inst findITerm $pin] getNet] eq "NULL"} { eco_error "[$inst getName]/$pin is left open" }
}

# 4. Routing
source $platform/fastroute.tcl
global_route -start_incremental
foreach net $new_nets {
  touch $net
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_DRC) -verbose 0
filler_placement {FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_SL DECAP*_ASAP7_75t_SL}
global_connect
check_placement

puts $report "nets routed again: [llength $touched]"
foreach name $touched {
  puts $report "  $name"
}
close $report
write_db $::env(ECO_OUT)
puts "eco_layout: [llength $new_insts] cells added, [llength $touched] nets routed again"
