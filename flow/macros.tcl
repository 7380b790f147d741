# Macro placement
# Columns run south to north in the order of the data they hold, and each
# heavy column sits under an M7 feed line, so that its current goes straight
# up to the feed points.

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
proc snap_x {x} {
  set site_width 0.054
  return [expr {$::core_lx + round(($x - $::core_lx) / $site_width) * $site_width}]
}

# Place a column of macros, index 0 at the south end, centres spread evenly
# over the macro field.
proc place_column {macros x orient} {
  set count [dict size $macros]
  set span [expr {$::field_uy - $::field_ly}]
  foreach index [lsort -integer [dict keys $macros]] {
    set inst [dict get $macros $index]
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {[$master getHeight] / double($dbu)}]
    set centre [expr {$::field_ly + ($index + 0.5) * $span / $count}]
    set y [snap_y [expr {$centre - $height / 2.0}]]
    place_macro -macro_name [$inst getName] -location [list [snap_x $x] $y] \
      -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

set width_32x46 6.08
set width_64x64 8.36
set pin_channel 4.32

# West column: output reorder, lane order, pins to the west strip
set x_reorder [expr {$::core_lx + $::west_strip}]
place_column $reorder $x_reorder R0

# Second column: pairing buffer, positive and mirror halves, pins east
set line [lindex $::feed_x 1]
set x_pos [expr {$line - 1.5}]
set x_mir [expr {$x_pos + $width_32x46 + $pin_channel}]
place_column $pair_pos $x_pos MY
place_column $pair_mir $x_mir MY

# East columns: accumulators, correlation and power apart, pins west
# The power column goes to the east edge where no fourth feed line fits.
set x_corr [expr {[lindex $::feed_x 2] - 1.5}]
set x_pow [expr {$::core_ux - 1.0 - $width_32x46}]
if {[llength $::feed_x] > 3} {
  set x_pow [expr {min([lindex $::feed_x 3] - 1.5, $x_pow)}]
}
place_column $acc_corr $x_corr R0
place_column $acc_pow $x_pow R0

# Centre: coefficient store, midway between pairing and correlation columns
set x_coef [expr {($x_mir + $width_32x46 + $x_corr) / 2.0 - $width_64x64 / 2.0}]
place_column $coef $x_coef R0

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
utl::info FLW 903 "Placed [llength $all_macros] macros, $channels channel blockages."
