# Power grid
# M1 and M2 rails, M4 straps over the rows, M5 to M7 straps over the whole
# core. The macros block M1 to M4 only, so the core's M5 straps run on over
# them and take the current off their M4 rails.

source $::env(FLOW_DIR)/plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M4, about a tenth of the tracks for each rail
# Minimum-width straps along the middle of every other row. Wider ones, or
# ones over the rails, block the rails' via stacks up to M5, and there is no
# via between two parallel layers.
add_pdn_stripe -grid core -layer M4 -width 0.024 -pitch 1.08 -spacing 0.516 -offset 0.123

# M5, about a fifth of the tracks for each rail
set m5_vdd [dict get $::m5_first VDD]
add_pdn_stripe -grid core -layer M5 -width $::m5_width -pitch $::m5_pitch \
  -spacing [expr {[dict get $::m5_first VSS] - $m5_vdd - $::m5_width}] -offset $m5_vdd

# M5 at the row ends beside the macros
# The rails of a row reach only the straps that lie fully over the row, and
# the macros' clock buffers tend to sit at the row ends beside them. Where
# the pattern leaves a net without a strap within half a pitch of such an
# end, one more strap of that net runs in the pattern's gap next to it,
# 0.2 um clear of its neighbours.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::m5_pitch / 2.0 + $::m5_width / 2.0}]
set clear [expr {$::m5_width + 0.2}]
set ends {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    set gap_limit [expr {round($::row_halo * $dbu) + [[$row getSite] getWidth]}]
    if {[$row_box xMax] <= [$box xMin] && [$box xMin] - [$row_box xMax] < $gap_limit} {
      dict set ends [expr {[$row_box xMax] / double($dbu)}] -1
    }
    if {[$row_box xMin] >= [$box xMax] && [$row_box xMin] - [$box xMax] < $gap_limit} {
      dict set ends [expr {[$row_box xMin] / double($dbu)}] 1
    }
  }
}
set added {}
dict for {end side} $ends {
  foreach net {VDD VSS} {
    set window [lsort -real [list $end [expr {$end + $side * $reach}]]]
    if {[llength [m5_straps $net {*}$window]] > 0} continue
    for {set offset [expr {$::m5_width / 2.0}]} {$offset <= $reach} {set offset [expr {$offset + 0.012}]} {
      set centre [expr {$end + $side * $offset}]
      set x0 [expr {$centre - 2 * $clear}]
      set x1 [expr {$centre + 2 * $clear}]
      set free 1
      foreach other [concat $added [m5_straps VDD $x0 $x1] [m5_straps VSS $x0 $x1]] {
        if {abs($other - $centre) < $clear} {
          set free 0
        }
      }
      if {$free} {
        add_pdn_stripe -grid core -layer M5 -width $::m5_width -pitch $::feed_pitch \
          -offset [expr {$centre - $::core_lx}] -number_of_straps 1 -nets $net
        lappend added $centre
        break
      }
    }
  }
}

# M6 and M7 straps
# Each strap is given by its centre relative to the feed strap of its net and
# repeats at the feed pitch. VSS mirrors VDD, so a VSS strap lies as far east
# (M7) or north (M6) of its feed strap as the VDD strap lies west or south of
# its own. The current crowds near the feed points, so each feed line carries
# three straps of its net 1.2 um apart and each feed row two, and the rest
# are spread evenly. Straps sit on routing tracks, where each blocks one
# track fewer.
proc add_straps {layer net centres origin} {
  foreach centre $centres {
    set offset [expr {fmod($centre - $origin + 10 * $::feed_pitch, $::feed_pitch)}]
    add_pdn_stripe -grid core -layer $layer -width $::strap_width -pitch $::feed_pitch \
      -offset $offset -nets $net -snap_to_grid
  }
}

# M7, under 25% of the tracks for both rails together
set m7_vdd {-1.2 0.0 1.2 10.0 20.0 30.0}
set line_vdd [lindex $::feed_x 0]
set line_vss [expr {$line_vdd + $::vss_shift}]
add_straps M7 VDD [lmap x $m7_vdd {expr {$line_vdd + $x}}] $::core_lx
add_straps M7 VSS [lmap x $m7_vdd {expr {$line_vss - $x}}] $::core_lx

# M6, under 15% of the tracks for both rails together
# Besides the feed rows, a VDD and VSS pair runs a third of the feed pitch
# above and below each row. Where a core edge lies more than half a pitch
# beyond the last row, one more pair runs halfway between the outermost pair
# and that edge.
set third [expr {$::feed_pitch / 3.0}]
set m6_vdd [list 0.0 -1.2 $third -$third]
set row_vdd [expr {[lindex $::feed_y 0] - $::row_shift}]
set row_vss [expr {[lindex $::feed_y 0] + $::row_shift}]
add_straps M6 VDD [lmap y $m6_vdd {expr {$row_vdd + $y}}] $::core_ly
add_straps M6 VSS [lmap y $m6_vdd {expr {$row_vss - $y}}] $::core_ly
set edge_pairs {}
if {[lindex $::feed_y 0] - $::core_ly > $::feed_pitch / 2.0} {
  lappend edge_pairs [expr {($::core_ly + [lindex $::feed_y 0] - $third) / 2.0}]
}
if {$::core_uy - [lindex $::feed_y end] > $::feed_pitch / 2.0} {
  lappend edge_pairs [expr {($::core_uy + [lindex $::feed_y end] + $third) / 2.0}]
}
foreach y $edge_pairs {
  foreach {net centre} [list VDD [expr {$y - $::row_shift}] VSS [expr {$y + $::row_shift}]] {
    add_pdn_stripe -grid core -layer M6 -width $::strap_width -pitch $::feed_pitch \
      -offset [expr {$centre - $::core_ly}] -number_of_straps 1 -nets $net -snap_to_grid
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart and the rule wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro pins to the core's M5 straps
# The macro grid has no straps of its own. With them, the core's M5 straps
# stopped at every macro halo, and the rows next to a macro were fed from
# far along their rails.
define_pdn_grid -name macros -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0.54 0.27}
add_pdn_connect -grid macros -layers {M4 M5}
