# Spare cells, after global placement
# Clusters go on legal sites and are fixed there, so that detailed placement
# moves the logic around them. Inputs are tied low, gate outputs stay open
# under an M2 blockage, flops join their clock's ungated leaves and the scan
# chains (the stitch after this script takes them).

# The flow sources this inside a procedure, so what the procedures below
# share is global.
global spare_masters spare_tie spare_tie_fanout spare_contents spare_units spare_ring spare_grid_pitch \
  spare_grid_origin spare_grid_reach rows site_width row_height taken master tie_master clock_net scan_en m2 m3 m3_pitch spare_count displacement
uplevel #0 [list source $::env(FLOW_DIR)/spare_plan.tcl]
source $::env(FLOW_DIR)/clock_root.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach {kind name} $spare_masters {
  set master($kind) [$db findMaster $name]
  if {$master($kind) eq "NULL"} {
    utl::error FLW 991 "No spare master $name."
  }
}
set tie_master [$db findMaster $spare_tie]

# Free sites by row
# Fixed cells (taps, macros, port buffers placed at pins) are taken out of
# each row, and every spare placed takes its sites.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[[lindex $rows 0 3] getSite] getWidth]
set row_height [[[lindex $rows 0 3] getSite] getHeight]

set taken [dict create]
proc take {y x1 x2} {
  dict lappend ::taken $y [list $x1 $x2]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
  set box [$inst getBBox]
  foreach entry $rows {
    lassign $entry y
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

# Nearest free place for a cell of this width, as {distance x y row}
proc free_place {width x y} {
  global rows site_width row_height taken
  set best ""
  foreach entry $rows {
    lassign $entry row_y row_x1 row_x2 row
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set intervals [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    set gaps {}
    set start $row_x1
    foreach interval $intervals {
      lassign $interval x1 x2
      if {$x2 <= $row_x1 || $x1 >= $row_x2} continue
      if {$x1 > $start} { lappend gaps [list $start $x1] }
      set start [expr {max($start, $x2)}]
    }
    if {$start < $row_x2} { lappend gaps [list $start $row_x2] }
    foreach gap $gaps {
      lassign $gap g1 g2
      if {$g2 - $g1 < $width} continue
      set cx [expr {min(max($x - $width / 2, $g1), $g2 - $width)}]
      set cx [expr {$row_x1 + (($cx - $row_x1) / $site_width) * $site_width}]
      if {$cx < $g1} { incr cx $site_width }
      if {$cx + $width > $g2} continue
      set distance [expr {abs($cx + $width / 2 - $x) + $dy}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $cx $row_y $row]
      }
    }
  }
  return $best
}

proc place_spare {inst x y} {
  set width [[$inst getMaster] getWidth]
  set place [free_place $width $x $y]
  if {$place eq ""} {
    utl::error FLW 992 "No free site for [$inst getName]."
  }
  lassign $place distance px py row
  $inst setOrient [$row getOrient]
  $inst setLocation $px $py
  $inst setPlacementStatus FIRM
  take $py $px [expr {$px + $width}]
  return $distance
}

# Clock nets of ungated leaves
proc ungated_net {clock} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clk [$inst findITerm CLK]
    if {[clock_root $clk] eq $clock && [clock_gate $clk] eq "ungated"} {
      return [$clk getNet]
    }
  }
  utl::error FLW 993 "No ungated leaf of $clock."
}
set clock_net(core_clk) [ungated_net core_clk]
set clock_net(reg_clk) [ungated_net reg_clk]
set scan_en [[$block findBTerm scan_en] getNet]
set m2 [[$db getTech] findLayer M2]
set m3 ""
if {[info exists ::env(SPARE_OUTPUT_M3)] && $::env(SPARE_OUTPUT_M3) eq "1"} {
  set m3 [[$db getTech] findLayer M3]
  set m3_pitch [$m3 getPitch]
}

# Flattest M1 shape of a pin, in the layout's coordinates (rows are R0 or MX)
proc pin_shape {inst mterm} {
  set best ""
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set height [expr {[$box yMax] - [$box yMin]}]
      set width [expr {[$box xMax] - [$box xMin]}]
      if {$best eq "" || $height < [lindex $best 0] || ($height == [lindex $best 0] && $width > [lindex $best 1])} {
        set best [list $height $width [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lassign [lrange $best 2 5] x1 y1 x2 y2
  lassign [$inst getLocation] x y
  set cell_height [[$inst getMaster] getHeight]
  if {[$inst getOrient] eq "MX"} {
    return [list [expr {$x + $x1}] [expr {$y + $cell_height - $y2}] [expr {$x + $x2}] [expr {$y + $cell_height - $y1}]]
  }
  return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

# One cluster
# Cells go nearest first around the cluster's point, flops first, each kind
# in plan order, with a tie cell for every spare_tie_fanout inputs.
set spare_count [dict create]
set displacement 0
proc add_cluster {name type x y reg_flops} {
  global spare_contents master tie_master spare_tie_fanout clock_net scan_en m2 m3 m3_pitch spare_count displacement
  set block [ord::get_db_block]
  set cells {}
  dict for {kind count} [dict get $spare_contents $type] {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master($kind) "spare_${name}_${kind}_$index"]
      set displacement [expr {$displacement + [place_spare $inst $x $y]}]
      lappend cells [list $kind $inst]
      dict incr spare_count $kind
    }
  }

  set tie_net NULL
  set tie_nets {}
  set tie_load $spare_tie_fanout
  set ties 0
  set flops 0
  foreach cell $cells {
    lassign $cell kind inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$kind eq "flop" && $pin ne "D"} continue
      if {![$iterm isInputSignal]} continue
      if {$tie_load >= $spare_tie_fanout} {
        set tie [odb::dbInst_create $block $tie_master "spare_${name}_tie_$ties"]
        place_spare $tie {*}[lrange [$inst getLocation] 0 1]
        set tie_net [odb::dbNet_create $block "spare_${name}_low_$ties"]
        [$tie findITerm L] connect $tie_net
        $tie setDoNotTouch 1
        lappend tie_nets $tie_net
        incr ties
        set tie_load 0
      }
      $iterm connect $tie_net
      incr tie_load
    }
    if {$kind eq "flop"} {
      set clock [expr {$flops < $reg_flops ? "reg_clk" : "core_clk"}]
      [$inst findITerm CLK] connect $clock_net($clock)
      [$inst findITerm SE] connect $scan_en
      incr flops
    } else {
      $inst setDoNotTouch 1

      # Open output under an M2 blockage, which keeps one access to it for
      # a fix. The blockage covers the pin's flattest M1 shape alone, since
      # the whole pin spans its cell's inputs. With SPARE_OUTPUT_M3 set, an
      # M3 blockage over the same shape, one M3 track wider on each side,
      # keeps the way from that M2 segment up to M3 open as well.
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [pin_shape $inst [$iterm getMTerm]] x1 y1 x2 y2
        odb::dbObstruction_create $block $m2 $x1 $y1 $x2 $y2
        if {$m3 ne ""} {
          odb::dbObstruction_create $block $m3 [expr {$x1 - $m3_pitch}] $y1 [expr {$x2 + $m3_pitch}] $y2
        }
      }
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  dict incr spare_count tie $ties
}

# Control clusters
# Each unit's clusters stand on a ring around the centre of its anchor
# registers.
set report [open $::env(REPORTS_DIR)/3_spares.rpt w]
puts $report "cluster\ttype\tx_um\ty_um"
foreach {unit patterns clusters reg_flops} $spare_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 994 "No anchor register for the spare clusters of $unit."
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set ring [expr {int($spare_ring * $dbu)}]
  for {set index 0} {$index < $clusters} {incr index} {
    set angle [expr {$index * 6.283185 / $clusters}]
    set x [expr {int($cx + $ring * cos($angle))}]
    set y [expr {int($cy + $ring * sin($angle))}]
    add_cluster "${unit}$index" control $x $y $reg_flops
    puts $report [format "%s\tcontrol\t%.2f\t%.2f" "${unit}$index" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}

# Grid clusters
# A grid point over a macro or a channel takes no cluster.
set pitch [expr {int($spare_grid_pitch * $dbu)}]
set reach [expr {$spare_grid_reach * $dbu}]
lassign $spare_grid_origin origin_x origin_y
set grid_clusters 0
set grid_skipped 0
for {set y [expr {[$core yMin] + int($origin_y * $dbu)}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + int($origin_x * $dbu)}]} {$x < [$core xMax]} {incr x $pitch} {
    set place [free_place [$master(xor2) getWidth] $x $y]
    if {$place eq "" || [lindex $place 0] > $reach} {
      incr grid_skipped
      continue
    }
    set name "grid[expr {($x - [$core xMin]) / $pitch}]_[expr {($y - [$core yMin]) / $pitch}]"
    add_cluster $name grid $x $y 0
    puts $report [format "%s\tgrid\t%.2f\t%.2f" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr grid_clusters
  }
}
close $report

set total 0
dict for {kind count} $spare_count {
  if {$kind ne "tie"} { incr total $count }
}
utl::info FLW 995 "spares: $total cells ([join [lmap {kind count} $spare_count {string cat $kind " " $count}] {, }]), $grid_clusters grid clusters, $grid_skipped grid points skipped, mean distance [format %.2f [expr {double($displacement) / $total / $dbu}]] um."
