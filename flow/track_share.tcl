# Share of a layer's routing tracks that the supply straps take

# A track is taken along a strap where a minimum-width wire on it would come
# closer to the strap than the layer's spacing for the strap's width. The
# share weighs each taken track by the strap's length over the core.
proc track_share {layer_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set min_width [$layer getWidth]
  set core [$block getCoreArea]
  if {$vertical} {
    set across_low [$core xMin]
    set across_high [$core xMax]
    set along [expr {[$core yMax] - [$core yMin]}]
  } else {
    set across_low [$core yMin]
    set across_high [$core yMax]
    set along [expr {[$core xMax] - [$core xMin]}]
  }

  set grid [$block findTrackGrid $layer]
  set tracks {}
  foreach coordinate [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$coordinate >= $across_low && $coordinate <= $across_high} {
      lappend tracks $coordinate
    }
  }
  if {[llength $tracks] == 0} {
    return 0.0
  }

  set taken 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$vertical} {
          set from [$wire xMin]
          set to [$wire xMax]
          set length [expr {min([$wire yMax], [$core yMax]) - max([$wire yMin], [$core yMin])}]
        } else {
          set from [$wire yMin]
          set to [$wire yMax]
          set length [expr {min([$wire xMax], [$core xMax]) - max([$wire xMin], [$core xMin])}]
        }
        if {$length <= 0} continue
        set reach [expr {[$layer getSpacing [expr {$to - $from}] $length] + $min_width / 2}]
        set count 0
        foreach track $tracks {
          if {$track > $from - $reach && $track < $to + $reach} {
            incr count
          }
        }
        set taken [expr {$taken + double($count) * $length}]
      }
    }
  }
  return [expr {100.0 * $taken / ([llength $tracks] * double($along))}]
}
