# Macro placement
# Columns run south to north in the order of the data they hold. Each column
# lies on a feed line, or two columns straddle one, so that their current
# reaches the feed points without crossing the open field on M6.

source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros of one master whose name matches pattern, by the index in the name
proc macros_by_index {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# The wrapper level (u_sram) may be folded into its parent's instance.
set sep {[./]}
set wrapper "(?:u_sram${sep})?"
set reorder [macros_by_index fakeregfile_32x46 "^u_reorder${sep}g_out\\\[(\\d+)\\\]${sep}${wrapper}u_macro\$"]
set pair_pos [macros_by_index fakeregfile_32x46 "^u_pair_buffer${sep}g_pos\\\[(\\d+)\\\]${sep}${wrapper}u_macro\$"]
set pair_mir [macros_by_index fakeregfile_32x46 "^u_pair_buffer${sep}g_mir\\\[(\\d+)\\\]${sep}${wrapper}u_macro\$"]
set coef [macros_by_index fakeregfile_64x64 "^u_coef_store${sep}g_mem\\\[(\\d+)\\\]${sep}${wrapper}u_macro\$"]
set acc_corr [macros_by_index fakeregfile_32x46 "^u_estimator${sep}g_acc\\\[(\\d+)\\\]${sep}u_corr${sep}${wrapper}u_macro\$"]
set acc_pow [macros_by_index fakeregfile_32x46 "^u_estimator${sep}g_acc\\\[(\\d+)\\\]${sep}u_pow${sep}${wrapper}u_macro\$"]

foreach {group expected} {reorder 8 pair_pos 7 pair_mir 7 coef 4 acc_corr 8 acc_pow 8} {
  set count [dict size [set $group]]
  if {$count != $expected} {
    utl::error FLW 901 "Macro group $group has $count instances, expected $expected."
  }
}
set all_macros [lsort -unique [concat [dict values $reorder] [dict values $pair_pos] \
  [dict values $pair_mir] [dict values $coef] [dict values $acc_corr] [dict values $acc_pow]]]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr total }
}
if {$total != [llength $all_macros]} {
  utl::error FLW 902 "[llength $all_macros] of $total macros are known to the floorplan."
}

# Grid
# The M4 pins of both masters sit on a 0.096 um raster from the macro's
# origin, so a macro is placed on a row whose offset puts that raster on
# the M4 tracks. That is every eighth row here (2.16 um).
set ::die_ly [expr {[[$block getDieArea] yMin] / double($dbu)}]
proc snap_y {y} {
  set row_pitch 0.27
  set m4_pitch 0.048
  set pin_offset [expr {0.108 - 0.012}]
  set best {}
  set n0 [expr {int(floor(($y - $::core_ly) / $row_pitch)) - 8}]
  for {set n $n0} {$n < $n0 + 17} {incr n} {
    set candidate [expr {$::core_ly + $n * $row_pitch}]
    set phase [expr {fmod($candidate - $::die_ly + $pin_offset + 1e-6, $m4_pitch)}]
    if {$phase > 2e-6} continue
    if {$best eq "" || abs($candidate - $y) < abs($best - $y)} {
      set best $candidate
    }
  }
  return $best
}

# Supply pins and M5 straps
# A macro's M4 supply pins reach only the M5 straps that pass fully over
# them. A 32x46 can get a single strap of one net, which then carries all of
# its current. The rails of the rows beside a macro reach only the straps
# that lie fully over the rows, because a strap over a row end gets no via
# stack, and a macro's clock buffers tend to sit at those row ends. So each
# column moves along the site grid, away from its pin channel, until every
# net has two straps over its pins and one within three quarters of a pitch
# of the row ends on both sides.
proc pin_span {master net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set low {}
  set high {}
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {$low eq "" || [$box xMin] < $low} { set low [$box xMin] }
      if {$high eq "" || [$box xMax] > $high} { set high [$box xMax] }
    }
  }
  return [list [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
proc fits_straps {x master orient} {
  set width [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set reach [expr {(0.75 * $::m5_pitch) + $::m5_width / 2.0}]
  foreach net {VDD VSS} {
    lassign [pin_span $master $net] low high
    if {$orient eq "MY"} {
      lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
    }
    if {[llength [m5_straps $net [expr {$x + $low}] [expr {$x + $high}]]] < 2} {
      return 0
    }
    set west_end [expr {$x - $::row_halo}]
    set east_end [expr {$x + $width + $::row_halo}]
    if {[llength [m5_straps $net [expr {$west_end - $reach}] $west_end]] == 0 ||
        [llength [m5_straps $net $east_end [expr {$east_end + $reach}]]] == 0} {
      return 0
    }
  }
  return 1
}
proc snap_x {x master orient direction} {
  set site_width 0.054
  set x [expr {$::core_lx + round(($x - $::core_lx) / $site_width) * $site_width}]
  for {set step 0} {$step * $site_width < $::m5_pitch} {incr step} {
    set candidate [expr {$x + $direction * $step * $site_width}]
    if {[fits_straps $candidate $master $orient]} {
      return $candidate
    }
  }
  utl::error FLW 904 "No site within a strap pitch of x $x suits [$master getName]."
}

# Place a column of macros, index 0 at the south end, centres spread evenly
# over the macro field. The column moves west (direction -1) or east (1)
# from x to suit the straps.
proc place_column {macros x orient direction} {
  set count [dict size $macros]
  set span [expr {$::field_uy - $::field_ly}]
  set master [[lindex [dict values $macros] 0] getMaster]
  set x [snap_x $x $master $orient $direction]
  foreach index [lsort -integer [dict keys $macros]] {
    set inst [dict get $macros $index]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {[$master getHeight] / double($dbu)}]
    set centre [expr {$::field_ly + ($index + 0.5) * $span / $count}]
    set y [snap_y [expr {$centre - $height / 2.0}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
  return $x
}

set width_32x46 6.08
set width_64x64 8.36
set pin_channel 4.32

# West column: output reorder, lane order, pins to the west strip
set x_reorder [expr {$::core_lx + $::west_strip}]
place_column $reorder $x_reorder R0 1

# Pairing buffer, positive and mirror halves, pins east
# The pin channel of the positive half is centred between the second VDD and
# VSS feed lines, so that both halves lie within a few microns of both.
set line [expr {[lindex $::feed_x 1] + $::vss_shift / 2.0}]
set x_pos [expr {$line - $pin_channel / 2.0 - $width_32x46}]
set x_pos [place_column $pair_pos $x_pos MY -1]
place_column $pair_mir [expr {$x_pos + $width_32x46 + $pin_channel}] MY 1

# Coefficient store and correlation accumulators, pins west
# They straddle the third pair of feed lines in the same way, and the channel
# takes the pins of the correlation column.
set line [expr {[lindex $::feed_x 2] + $::vss_shift / 2.0}]
set x_coef [expr {$line - $pin_channel / 2.0 - $width_64x64}]
set x_coef [place_column $coef $x_coef R0 -1]
place_column $acc_corr [expr {$x_coef + $width_64x64 + $pin_channel}] R0 1

# Power accumulators, pins west
# The column goes to the east edge where no fourth feed line fits, with its
# halo on the edge, since a sliver of rows beyond it would get no M5 strap.
set x_pow [expr {$::core_ux - $::row_halo - $width_32x46}]
if {[llength $::feed_x] > 3} {
  set x_pow [expr {min([lindex $::feed_x 3] - 1.5, $x_pow)}]
}
place_column $acc_pow $x_pow R0 -1

# Halos
set halo [expr {round(0.54 * $dbu)}]
foreach inst $all_macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Channels
# Columns closer than 6 um leave only a wiring channel between them. It gets
# a soft blockage for the whole height of the macro field, and its rows are
# cut, because global placement passes over soft blockages.
proc cut_rows {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMax] <= $x1 || [$box xMin] >= $x2} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {($x1 - $x0) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient $direction $west_sites $site_width
    }
    set east_start [expr {$x0 + (($x2 - $x0 + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($end - $east_start) / $site_width}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $y0 $orient $direction $east_sites $site_width
    }
  }
}

set columns {}
foreach inst $all_macros {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [$box xMax]
}
set edges [lsort -integer [dict keys $columns]]
set channels 0
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
  set x1 [tcl::mathfunc::max {*}[dict get $columns [lindex $edges $i]]]
  set x2 [lindex $edges [expr {$i + 1}]]
  set gap [expr {($x2 - $x1) / double($dbu)}]
  if {$gap <= 0 || $gap > 6.0} continue
  set y1 [expr {round($::field_ly * $dbu)}]
  set y2 [expr {round($::field_uy * $dbu)}]
  set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $blockage setSoft
  cut_rows $x1 $y1 $x2 $y2
  incr channels
}
# East sliver
# Rows narrower than an M5 pitch between the east column's halo and the core
# edge can get no strap of each net, so they go.
set east_edge [tcl::mathfunc::max {*}[lmap inst $all_macros {[$inst getBBox] xMax}]]
set core_east [expr {round($::core_ux * $dbu)}]
set sliver [expr {$core_east - $east_edge - $halo}]
if {$sliver > 0 && $sliver < $::m5_pitch * $dbu} {
  cut_rows $east_edge [expr {round($::field_ly * $dbu)}] $core_east [expr {round($::field_uy * $dbu)}]
  utl::info FLW 905 "Removed the rows east of the power column ([expr {$sliver / double($dbu)}] um)."
}
utl::info FLW 903 "Placed [llength $all_macros] macros, $channels channel blockages."
