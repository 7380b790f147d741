# Clock port and clock gate behind a clock pin, through buffers and inverters

# Output pin that drives a net, or "" for none
proc net_driver {net} {
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  return $driver
}

# Net one step up a clock path: through a clock gate to its CLK, through a
# repeater to its input, else NULL
proc clock_upstream {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm CLK] getNet]
  }
  set net NULL
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return $net
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set net [clock_upstream [$driver getInst]]
  }
  return ""
}

# Nearest clock gate up a clock pin, or "ungated"
# A link between two domains sees the skew of the gates and their own trees,
# which in flow-5 cost 1.4 hold buffers a link against 0.03 within a domain.
proc clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} break
    set driver [net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [clock_upstream $inst]
  }
  return ungated
}
