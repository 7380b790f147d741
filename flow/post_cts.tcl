# Early macro branches, then timing repair with propagated clocks
# Macro inputs need 50 ps of hold at every corner, so each macro's clock
# pins hang on the register tree through a buffer of their own. The branch
# leaves the tree at a net near the macro whose clock comes early enough that
# the macro sees it at least 40 ps before the registers do at the fast
# corner. The buffer stands halfway, so neither wire gets long.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset_target 40.0
set branch_cell BUFx12f_ASAP7_75t_L

# Tree nets that drive other tree buffers, with their driver
set trunks {}
set order [list [[$block findBTerm core_clk] getNet]]
for {set i 0} {$i < [llength $order]} {incr i} {
  set net [lindex $order $i]
  set driver ""
  set inner 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
      incr inner
      lappend order [[$inst findITerm Y] getNet]
    }
  }
  if {$inner > 0 && $driver ne ""} {
    lappend trunks [list $net $driver]
  }
}

# Clock arrivals at the fast corner
estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
  set total [expr {$total + [get_property $pin arrival_min]}]
  incr count
}
set mean_arrival [expr {$total / $count}]
set sources {}
foreach trunk $trunks {
  lassign $trunk net driver
  set inst [$driver getInst]
  set arrival [get_property [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] arrival_min]
  lassign [$inst getLocation] x y
  lappend sources [list $net $x $y $arrival]
}

# Clock pins by macro
set macros [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst pin
  dict lappend macros $inst $pin
}

# Candidates are tried nearest first among nets that leave room for the
# branch buffer and about 0.6 ps a micron of wire, then the others by that
# margin. The first that makes the offset wins, else the best of five.
set report {}
dict for {inst pins} $macros {
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  set far {}
  foreach source $sources {
    lassign $source net x y arrival
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set margin [expr {$mean_arrival - $offset_target - $arrival - 20.0 - 0.6 * $distance}]
    if {$margin >= 0} {
      lappend near [list $net $x $y $distance]
    } else {
      lappend far [list $net $x $y $margin]
    }
  }
  set ranked [lrange [concat [lsort -real -index 3 $near] [lsort -real -decreasing -index 3 $far]] 0 4]
  set name "[string map {\\ {} . _ [ _ ] {}} [$inst getName]]_clock"
  set tried {}
  foreach candidate $ranked {
    lassign $candidate net x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] $name]
    set branch_net [odb::dbNet_create $block "${name}_net"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    $buffer setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
      [$inst findITerm $pin] connect $branch_net
    }
    estimate_parasitics -placement
    set latest ""
    foreach pin $pins {
      set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_min]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    set offset [expr {$mean_arrival - $latest}]
    lappend tried [list $candidate $offset]
    if {$offset >= $offset_target} break
    foreach pin $pins {
      [$inst findITerm $pin] disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch_net
  }
  if {[llength $tried] == 0} {
    utl::error FLW 953 "No clock net early enough for [$inst getName]."
  }
  lassign [lindex [lsort -real -decreasing -index 1 $tried] 0] best offset
  if {$offset < $offset_target} {
    lassign $best net x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] $name]
    set branch_net [odb::dbNet_create $block "${name}_net"]
    $branch_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch_net
    $buffer setLocation [expr {($x + $px) / 2}] [expr {($y + $py) / 2}]
    $buffer setPlacementStatus PLACED
    foreach pin $pins {
      [$inst findITerm $pin] connect $branch_net
    }
  }
  lappend report [format %.0f $offset]
}
estimate_parasitics -placement
utl::info FLW 952 "Register clock mean [format %.0f $mean_arrival] ps at the fast corner, macro clocks ahead by (ps): $report"

# Constraints with the built tree
# The flow's SDC path goes under a name of its own, since SDC_FILE is unset
# in this stage. scan_en stays free in the flow, as at the floorplan.
source $::env(FLOW_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Port registers against the mean clock arrival
# Port budgets count from the mean arrival, so the bin port registers must
# stay within 30 ps of it at every corner.
# Inputs are followed down to D pins, outputs up to QN pins, through port
# buffers and inverters.
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match bin_* [$bterm getName]]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set port_registers [$inst getName] 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
  }
}
set clock_pins {}
foreach name [dict keys $port_registers] {
  lappend clock_pins [get_pins "$name/CLK"]
}
foreach {kind corner_name} {arrival_max slow arrival_min fast} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
    set total [expr {$total + [get_property $pin $kind]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set worst 0.0
  foreach pin $clock_pins {
    set deviation [expr {abs([get_property $pin $kind] - $mean)}]
    if {$deviation > $worst} {
      set worst $deviation
    }
  }
  utl::info FLW 954 [format "%d port registers within %.1f ps of the mean clock arrival (%.1f ps) at the %s corner." \
    [llength $clock_pins] $worst $mean $corner_name]
}
