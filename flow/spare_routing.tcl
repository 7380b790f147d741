# Spare nets below M6
# A metal-only fix reroutes the tie nets whose inputs it takes and the nets
# of the spare flops it uses, and the fix stage holds every net with wires
# on M6 or M7. So with SPARE_NETS_LOW = 1 these nets route on M2 to M5 alone.
if {[info exists ::env(SPARE_NETS_LOW)] && $::env(SPARE_NETS_LOW) eq "1"} {
  set spare_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
      lappend spare_nets [string map {[ \\[ ] \\]} [$net getName]]
    }
  }
  set_net_routing -layers M2-M5 [get_nets [lsort -unique $spare_nets]]
  utl::info FLW 998 "spare nets on M2 to M5: [llength [lsort -unique $spare_nets]]"
}

# Room around the control clusters
# A fix wires a cluster's cells to each other and to taps close by. With
# SPARE_ROUTE_RESERVE set, global routing keeps that share of M2 to M5 free
# over each control cluster and SPARE_ROUTE_MARGIN um around it, so that the
# fix's nets find tracks there without moving wires that reach M6 and M7.
if {[info exists ::env(SPARE_ROUTE_RESERVE)] && $::env(SPARE_ROUTE_RESERVE) ne "" && $::env(SPARE_ROUTE_RESERVE) > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($::env(SPARE_ROUTE_MARGIN) * $dbu)}]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> cluster] || [string match grid* $cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x1 y1 x2 y2
      dict set boxes $cluster [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
        [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {cluster box} $boxes {
    lassign $box x1 y1 x2 y2
    set region [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
      {expr {double($value) / $dbu}}]
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $::env(SPARE_ROUTE_RESERVE)
    }
  }
  utl::info FLW 999 "routing reserve of $::env(SPARE_ROUTE_RESERVE) on M2 to M5 over [dict size $boxes] control clusters"
}
