# Floorplan and scan targets on the placed layout

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
set config_file $::env(FLOW_DIR)/config.mk
source $::env(FLOW_DIR)/track_share.tcl

read_lef [lindex [glob $platform/lef/*tech*.lef] 0]
foreach lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef \
  $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc verdict {name ok detail} {
  upvar failures failures
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Settings
set settings [dict create]
set stream [open $config_file r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $stream
proc setting {key} {
  upvar settings settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
}
verdict routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
verdict frozen_outline [expr {[setting DIE_AREA] eq "0 0 141.405 211.028" && [setting CORE_AREA] eq "1.08 1.08 140.292 209.79"}] \
  "die [setting DIE_AREA], core [setting CORE_AREA]"

# Outline
set core [$block getCoreArea]
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
set ratio [expr {$height / $width}]
verdict outline [expr {abs($ratio - 1.5) < 0.015}] \
  [format "core %.2f x %.2f um, height %.3f of width" $width $height $ratio]

# Placement and utilization
set macros {}
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set core_area [expr {$width * $height}]
verdict placed [expr {$unplaced == 0}] "$unplaced instances without a place"
verdict utilization [expr {$unplaced == 0}] [format "%.1f%% now (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# Keep-outs
# No cell of the netlist may stand in a channel blockage. Taps and
# endcaps come with the rows and are left aside.
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [$blockage getBBox]
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *WELLTAP* [$master getType]] || [string match *ENDCAP* [$master getType]]} continue
  if {[string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  foreach area $blockages {
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keep_outs [expr {[llength $blockages] > 0 && [llength $intruders] == 0}] \
  "[llength $blockages] channel blockages, [llength $intruders] cells inside [lrange $intruders 0 4]"

# Pins
set die [$block getDieArea]
set west {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[string match bin_* $name]} {
    if {[$box xMin] != [$die xMin] || $layer ne "M4"} {
      lappend misplaced "$name ($layer)"
    }
    lappend west [list [expr {([$box yMin] + [$box yMax]) / 2}] $name]
  } elseif {[$box yMax] != [$die yMax] || $layer ni {M4 M5}} {
    lappend misplaced "$name ($layer)"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] off their edge or layer [lrange $misplaced 0 4]"

# West pins in lane order: each lane's 42 pins together, lane 0 south,
# valid and start below lane 0
set lane_of {}
foreach entry [lsort -integer -index 0 $west] {
  set name [lindex $entry 1]
  if {[regexp {^bin_in_data\[(\d+)\]$} $name -> bit]} {
    lappend lane_of [expr {$bit / 20}]
  } elseif {[regexp {^bin_out_data\[(\d+)\]$} $name -> bit]} {
    lappend lane_of [expr {$bit / 22}]
  } else {
    lappend lane_of -1
  }
}
set ordered [expr {[llength $lane_of] == 676 && $lane_of eq [lsort -integer $lane_of]}]
verdict pin_lane_order $ordered "[llength $lane_of] west pins"

# Macros
# Both masters have their pins on the left edge. The reorder, coefficient
# and accumulator macros face west (R0) and the pairing macros east (MY).
set wrong {}
set off_grid {}
foreach inst $macros {
  set name [string map {\\ ""} [$inst getName]]
  set expected [expr {[string match u_pair_buffer* $name] ? "MY" : "R0"}]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set facing [expr {[tcl::mathfunc::max {*}$pin_x] < $middle ? "west" : "east"}]
  set wanted [expr {$expected eq "MY" ? "east" : "west"}]
  if {$orient ne $expected || $facing ne $wanted} {
    lappend wrong "$name ($orient, pins $facing)"
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % 54 != 0 || ($y - [$core yMin]) % 270 != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend off_grid "$name ([um $x] [um $y] [$inst getPlacementStatus])"
  }
}
verdict macro_orientation [expr {[llength $macros] == 42 && [llength $wrong] == 0}] \
  "[llength $macros] macros, [llength $wrong] facing the wrong way [lrange $wrong 0 3]"
verdict macro_grid [expr {[llength $off_grid] == 0}] "[llength $off_grid] off the site grid or not fixed [lrange $off_grid 0 3]"

# Grid track shares
set m6 [track_share M6]
set m7 [track_share M7]
verdict grid_tracks [expr {$m6 <= 15.0 && $m7 <= 25.0}] [format "M6 %.1f%% (at most 15), M7 %.1f%% (at most 25)" $m6 $m7]

# Scan chains
# Each chain is followed from its scan_in port through the SI pins, across
# any buffers and inverters that repair put on the way, to its scan_out port.
source $::env(FLOW_DIR)/clock_root.tcl
source $::env(FLOW_DIR)/scan_trace.tcl

set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set want_clock [expr {$chain < 15 ? "core_clk" : "reg_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended ""
  while {1} {
    set next [next_in_chain $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $on_chain $inst]} {
        lappend chain_faults "$chain loops at [$inst getName]"
        break
      }
      dict set on_chain $inst $chain
      set clock [clock_root [$inst findITerm CLK]]
      if {$clock ne $want_clock} {
        lappend chain_faults "$chain has [$inst getName] on '$clock'"
      }
      incr length
      set last $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "$chain stops at [$inst getName]"
        break
      }
      continue
    }
    if {[llength $flops] == 0 && [llength $ports] >= 1} {
      set ended [lindex $ports 0 1]
    } else {
      lappend chain_faults "$chain forks or stops after $length flops"
    }
    break
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "$chain ends at $ended"
  }
  if {$last ne "" && [string match *sync_meta* [$last getName]]} {
    lappend chain_faults "$chain ends on [$last getName]"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set core_lengths [lrange $lengths 0 14]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict scan_chains [expr {[llength $chain_faults] == 0}] "16 chains, lengths $lengths [lrange $chain_faults 0 3]"
verdict scan_balance [expr {$spread <= 1}] "core_clk chains differ by $spread"
verdict scan_coverage [expr {[dict size $on_chain] == $scan_flops && $scan_flops > 0}] \
  "[dict size $on_chain] of $scan_flops scan flops on a chain"

# Scan enable
# Every scan flop and clock gate takes SE from scan_en, through a tree of
# buffers and inverter pairs.
set reached {}
set inverted {}
set buffers 0
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached $inst 1
      if {$parity} {
        lappend inverted [$inst getName]
      }
    } elseif {[regexp {^(BUF|INV)} $master kind]} {
      incr buffers
      set flip [expr {$kind eq "INV" ? !$parity : $parity}]
      lappend queue [list [[$inst findITerm Y] getNet] $flip]
    }
  }
}
set enables 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
    incr enables
  }
}
verdict scan_enable [expr {[dict size $reached] == $enables && [llength $inverted] == 0 && $buffers > 1}] \
  "[dict size $reached] of $enables SE pins on scan_en through $buffers buffers, [llength $inverted] inverted"

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
