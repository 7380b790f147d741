# Whether a master has a signal pin (fill, decap and taps have none)

proc signal_cell {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}
