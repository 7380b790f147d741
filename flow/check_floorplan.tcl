# Floorplan and scan targets on the placed layout

set platform $::env(PLATFORM_DIR)
set def_file $::env(CHECK_DEF)
# A part's own settings (FLOW_CONFIG) override the released part's
set config_files [list $::env(FLOW_DIR)/config.mk]
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  lappend config_files $::env(FLOW_CONFIG)
}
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
foreach config_file $config_files {
  set stream [open $config_file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $stream
}
proc setting {key} {
  upvar settings settings
  return [expr {[dict exists $settings $key] ? [dict get $settings $key] : ""}]
}
verdict routing_layers [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}] \
  "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
set frozen_die [expr {[info exists ::env(FROZEN_DIE_AREA)] ? $::env(FROZEN_DIE_AREA) : "0 0 141.405 211.028"}]
set frozen_core [expr {[info exists ::env(FROZEN_CORE_AREA)] ? $::env(FROZEN_CORE_AREA) : "1.08 1.08 140.292 209.79"}]
verdict frozen_outline [expr {[setting DIE_AREA] eq $frozen_die && [setting CORE_AREA] eq $frozen_core}] \
  "die [setting DIE_AREA], core [setting CORE_AREA] (frozen die $frozen_die, core $frozen_core)"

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

# Spare cells
# Spares are known by name, spare_<cluster>_<kind>_<n>, where the cluster is
# a control unit and its index or grid<column>_<row>.
source $::env(FLOW_DIR)/spare_plan.tcl

set spare_cells [dict create]
set name_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![regexp {^spare_(.+)_([a-z0-9]+)_\d+$} $name -> cluster kind] || ($kind ne "tie" && ![dict exists $spare_masters $kind])} {
    lappend name_faults "$name unknown kind"
    continue
  }
  dict lappend spare_cells $cluster [list $kind $inst]
}
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Planned clusters and their anchors
set planned [dict create]
set unit_centre [dict create]
foreach {unit patterns count reg_flops} $spare_units {
  for {set index 0} {$index < $count} {incr index} {
    dict set planned $unit$index [list control $unit $reg_flops]
  }
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [cell_centre $inst] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] > 0} {
    dict set unit_centre $unit [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
  }
}

# Row pieces outside the macros and the channels
set cuts $blockages
foreach inst $macros {
  lappend cuts [$inst getBBox]
}
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $cuts {
    if {[$area yMin] >= [$box yMax] || [$area yMax] <= [$box yMin]} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece x1 x2
      if {[$area xMin] > $x1} {
        lappend kept [list $x1 [expr {min($x2, [$area xMin])}]]
      }
      if {[$area xMax] < $x2} {
        lappend kept [list [expr {max($x1, [$area xMax])}] $x2]
      }
    }
    set pieces $kept
  }
  foreach piece $pieces {
    lappend segments [list [$box yMin] {*}$piece]
  }
}
# Grid points
# A point takes a cluster where a row piece lies within spare_grid_reach of
# it, measured as the insertion measures it.
set pitch [expr {int($spare_grid_pitch * $dbu)}]
set reach [expr {$spare_grid_reach * $dbu}]
set grid_points 0
set grid_point [dict create]
lassign $spare_grid_origin origin_x origin_y
for {set y [expr {[$core yMin] + int($origin_y * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + int($origin_x * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
    incr grid_points
    foreach segment $segments {
      lassign $segment row_y x1 x2
      if {abs($row_y - $y) + max(0, $x1 - $x, $x - $x2) <= $reach} {
        set name "grid[expr {($x - [$core xMin]) / $pitch}]_[expr {($y - [$core yMin]) / $pitch}]"
        dict set planned $name [list grid "" 0]
        dict set grid_point $name [list $x $y]
        break
      }
    }
  }
}

# Count and region
# Control cells must lie within spare_ring plus spare_grid_reach of their
# unit's anchor centre, and grid cells within spare_grid_reach of their
# cluster's centroid, which lies within spare_grid_reach of its grid point.
set count_faults $name_faults
set region_faults {}
set by_kind [dict create]
set control_clusters 0
set grid_clusters 0
set control_far 0.0
set grid_far 0.0
dict for {cluster plan} $planned {
  lassign $plan type unit
  if {![dict exists $spare_cells $cluster]} {
    lappend count_faults "$cluster missing"
    continue
  }
  incr ${type}_clusters
  set found [dict create]
  set centres {}
  foreach cell [dict get $spare_cells $cluster] {
    lassign $cell kind inst
    set want [expr {$kind eq "tie" ? $spare_tie : [dict get $spare_masters $kind]}]
    if {[[$inst getMaster] getName] ne $want} {
      lappend count_faults "[$inst getName] is [[$inst getMaster] getName]"
    }
    if {$kind ne "tie"} {
      dict incr found $kind
      dict incr by_kind $kind
    }
    lappend centres [list [cell_centre $inst] [$inst getName]]
  }
  set contents [dict get $spare_contents $type]
  foreach kind [dict keys $spare_masters] {
    set want [expr {[dict exists $contents $kind] ? [dict get $contents $kind] : 0}]
    set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
    if {$have != $want} {
      lappend count_faults "$cluster $kind $have of $want"
    }
  }

  if {$type eq "control"} {
    if {![dict exists $unit_centre $unit]} {
      lappend region_faults "$unit has no anchor register"
      continue
    }
    set middle [dict get $unit_centre $unit]
    set limit [expr {$spare_ring + $spare_grid_reach}]
  } else {
    set middle [list [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0 0}]] / [llength $centres]}] \
      [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0 1}]] / [llength $centres]}]]
    set limit $spare_grid_reach
    set offset [expr {hypot([lindex $middle 0] - [lindex [dict get $grid_point $cluster] 0], \
      [lindex $middle 1] - [lindex [dict get $grid_point $cluster] 1]) / $dbu}]
    if {$offset > $spare_grid_reach} {
      lappend region_faults [format "%s %.1f um off its grid point" $cluster $offset]
    }
  }
  foreach centre $centres {
    lassign $centre place name
    set distance [expr {hypot([lindex $place 0] - [lindex $middle 0], [lindex $place 1] - [lindex $middle 1]) / $dbu}]
    set ${type}_far [expr {max([set ${type}_far], $distance)}]
    if {$distance > $limit} {
      lappend region_faults [format "%s %.1f um out" $name $distance]
    }
  }
}
foreach cluster [dict keys $spare_cells] {
  if {![dict exists $planned $cluster]} {
    lappend count_faults "$cluster not planned"
  }
}
set spares 0
set kind_counts {}
foreach kind [dict keys $spare_masters] {
  set count [expr {[dict exists $by_kind $kind] ? [dict get $by_kind $kind] : 0}]
  incr spares $count
  lappend kind_counts "$kind $count"
}
verdict spare_count [expr {[llength $count_faults] == 0 && [llength $region_faults] == 0 && $spares > 0}] \
  [format "%d spares (%s), %d control and %d grid clusters (%d of %d grid points free), farthest %.1f um from the anchors, %.1f um from a grid centroid %s" \
  $spares [join $kind_counts {, }] $control_clusters $grid_clusters [dict size $grid_point] $grid_points \
  $control_far $grid_far [lrange [concat $count_faults $region_faults] 0 3]]

# Ties and open outputs
# Every gate input and flop D pin hangs on a tie cell of its own cluster,
# and every gate output is open.
set tie_faults {}
set tied 0
set ties 0
set tie_most 0
set spare_flops {}
dict for {cluster cells} $spare_cells {
  foreach cell $cells {
    lassign $cell kind inst
    set name [$inst getName]
    if {$kind eq "tie"} {
      incr ties
      set net [[$inst findITerm L] getNet]
      if {$net eq "NULL"} continue
      set load 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr load
        }
      }
      set tie_most [expr {max($tie_most, $load)}]
      if {$load > $spare_tie_fanout} {
        lappend tie_faults "$name drives $load"
      }
      continue
    }
    if {$kind eq "flop"} {
      lappend spare_flops [list $cluster $inst]
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ($kind eq "flop" && $pin ne "D")} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend tie_faults "$name/$pin on [$net getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        lappend tie_faults "$name/$pin open"
        continue
      }
      set drivers {}
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend drivers [$driver getInst]
        }
      }
      if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 \
        || ![string match "spare_${cluster}_tie_*" [[lindex $drivers 0] getName]] \
        || ![string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
        lappend tie_faults "$name/$pin on [$net getName]"
        continue
      }
      incr tied
    }
  }
}
verdict spare_ties [expr {[llength $tie_faults] == 0 && $tied > 0}] \
  "$tied inputs on $ties ties, at most $tie_most a tie (limit $spare_tie_fanout) [lrange $tie_faults 0 3]"

# Clocks
# Spare flops are on an ungated leaf, and reg_clk ones only in the register
# port's clusters.
set clock_faults {}
set reg_spares [dict create]
foreach entry $spare_flops {
  lassign $entry cluster inst
  set clk [$inst findITerm CLK]
  set root [clock_root $clk]
  set gate [clock_gate $clk]
  if {$root ni {core_clk reg_clk} || $gate ne "ungated"} {
    lappend clock_faults "[$inst getName] on '$root' behind $gate"
  }
  if {$root eq "reg_clk"} {
    dict incr reg_spares $cluster
  }
}
dict for {cluster plan} $planned {
  set want [lindex $plan 2]
  set have [expr {[dict exists $reg_spares $cluster] ? [dict get $reg_spares $cluster] : 0}]
  if {$have != $want} {
    lappend clock_faults "$cluster has $have on reg_clk, not $want"
  }
}
verdict spare_clocks [expr {[llength $clock_faults] == 0 && [llength $spare_flops] > 0}] \
  "[llength $spare_flops] spare flops, [tcl::mathop::+ {*}[dict values $reg_spares]] on reg_clk [lrange $clock_faults 0 3]"

# Chains
# Spare flops shift like any other, so each is on its clock's chains with
# SE on scan_en, and chain 15 takes every reg_clk flop.
set spare_chain_faults {}
foreach entry $spare_flops {
  lassign $entry cluster inst
  set name [$inst getName]
  if {![dict exists $on_chain $inst]} {
    lappend spare_chain_faults "$name off the chains"
  } elseif {([dict get $on_chain $inst] == 15) != ([clock_root [$inst findITerm CLK]] eq "reg_clk")} {
    lappend spare_chain_faults "$name on chain [dict get $on_chain $inst]"
  }
  if {![dict exists $reached $inst] || $name in $inverted} {
    lappend spare_chain_faults "$name SE off scan_en"
  }
}
set reg_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_root [$inst findITerm CLK]] eq "reg_clk"} {
    incr reg_flops
  }
}
if {[lindex $lengths 15] != $reg_flops} {
  lappend spare_chain_faults "chain 15 has [lindex $lengths 15] of $reg_flops reg_clk flops"
}
verdict spare_chains [expr {[llength $spare_chain_faults] == 0 && [llength $spare_flops] > 0}] \
  "[llength $spare_flops] spare flops, chain 15 [lindex $lengths 15] of $reg_flops reg_clk flops [lrange $spare_chain_faults 0 3]"

# Output blockages
# With SPARE_OUTPUT_M3 set, each output's M2 blockage also lies under an M3
# one, which keeps the way up to M3.
set covers [dict create]
set covers_m3 {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M3"} {
    lappend covers_m3 $box
  }
  if {$layer ne "M2"} continue
  for {set step [expr {[$box yMin] / $dbu}]} {$step <= [$box yMax] / $dbu} {incr step} {
    dict lappend covers $step $box
  }
}
set want_m3 [expr {[info exists ::env(SPARE_OUTPUT_M3)] && $::env(SPARE_OUTPUT_M3) eq "1"}]
proc under_m3 {m2_box} {
  foreach box $::covers_m3 {
    if {[$box xMin] <= [$m2_box xMin] && [$box yMin] <= [$m2_box yMin] && [$box xMax] >= [$m2_box xMax] && [$box yMax] >= [$m2_box yMax]} {
      return 1
    }
  }
  return 0
}
set gate_outputs 0
set uncovered {}
set no_way_up {}
dict for {cluster cells} $spare_cells {
  foreach cell $cells {
    lassign $cell kind inst
    if {$kind in {flop tie}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr gate_outputs
      set pin [$iterm getBBox]
      set covered 0
      for {set step [expr {[$pin yMin] / $dbu}]} {$step <= [$pin yMax] / $dbu && !$covered} {incr step} {
        foreach box [expr {[dict exists $covers $step] ? [dict get $covers $step] : {}}] {
          if {[$box xMin] >= [$pin xMin] && [$box yMin] >= [$pin yMin] && [$box xMax] <= [$pin xMax] && [$box yMax] <= [$pin yMax]} {
            set covered 1
            if {$want_m3 && ![under_m3 $box]} {
              lappend no_way_up [$inst getName]
            }
            break
          }
        }
      }
      if {!$covered} {
        lappend uncovered [$inst getName]
      }
    }
  }
}
if {$want_m3} {
  verdict spare_blockages [expr {[llength $uncovered] == 0 && [llength $no_way_up] == 0 && $gate_outputs > 0}] \
    "[expr {$gate_outputs - [llength $uncovered]}] of $gate_outputs gate outputs under M2, [expr {$gate_outputs - [llength $uncovered] - [llength $no_way_up]}] of them under M3 too [lrange [concat $uncovered $no_way_up] 0 3]"
} else {
  verdict spare_blockages [expr {[llength $uncovered] == 0 && $gate_outputs > 0}] \
    "[expr {$gate_outputs - [llength $uncovered]}] of $gate_outputs gate outputs under M2 [lrange $uncovered 0 3]"
}

# Net names
# A net that has a cell's name reads in a SPEF as that cell, and sign-off's
# timer then finds no parasitics on it.
set cell_names [dict create]
foreach inst [$block getInsts] {
  dict set cell_names [$inst getName] 1
}
set shared {}
foreach net [$block getNets] {
  if {[dict exists $cell_names [$net getName]]} {
    lappend shared [$net getName]
  }
}
verdict net_names [expr {[llength $shared] == 0}] "[llength $shared] nets with a cell's name [lrange $shared 0 3]"

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
