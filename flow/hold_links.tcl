# Hold buffers of a layout by the link they sit on, dumped for flow/hold_links.py

set layout [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set dump_file $::env(HOLD_LINKS_DUMP)
if {![file exists $layout]} {
  puts stderr "hold_links: no database $layout"
  exit 1
}
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repeaters are passed through. Inverters count, because synthesis and
# repair leave them on scan links as well as buffers.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$master findMTerm CLK] ne "NULL"}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Gate domain and clock port of a register
# The nearest clock gate up the clock net names the domain. Nets are
# remembered, since every register of a domain meets the same tree.
set domain_of_net {}
proc clock_domain {inst} {
  global domain_of_net
  set net [[$inst findITerm CLK] getNet]
  set below {}
  set gate ""
  set result ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} break
    set key [$net getId]
    if {[dict exists $domain_of_net $key]} {
      set result [dict get $domain_of_net $key]
      if {$gate ne ""} {
        set result [list $gate [lindex $result 1]]
      }
      break
    }
    if {$gate eq ""} {
      lappend below $key
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set result [list [expr {$gate eq "" ? "ungated" : $gate}] [[lindex $bterms 0] getName]]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [plain [$source getName]]
      }
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [input_net $source]
    } else {
      break
    }
  }
  if {$result eq ""} {
    utl::error FLW 971 "The clock of [$inst getName] cannot be traced to a port."
  }

  # Only the nets below the first gate are known to be in its domain
  foreach key $below {
    dict set domain_of_net $key $result
  }
  return $result
}

# Register, port or cell that drives a net, up through repeaters
# Returns the kind and name of the source, its instance and the repeaters passed.
proc source_of {net} {
  set passed {}
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    foreach bterm $bterms {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] "" $passed]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none [plain [$net getName]] "" $passed]
    }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      lappend passed $inst
      set net [input_net $inst]
      continue
    }
    if {[is_register $inst]} {
      return [list register [plain [$inst getName]] $inst $passed]
    }
    if {[[$inst getMaster] isBlock]} {
      return [list macro [plain [$inst getName]] $inst $passed]
    }
    return [list cell [plain [$inst getName]] $inst $passed]
  }
  return [list none open "" $passed]
}

# Pins that a net finally reaches, down through repeaters
proc sinks_of {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list port [$bterm getName] ""]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend nets [output_net $inst]
      } else {
        lappend sinks [list [[$iterm getMTerm] getName] [plain [$inst getName]] $inst]
      }
    }
  }
  return $sinks
}

proc domain_name {inst} {
  if {$inst eq "" || ![is_register $inst]} {
    return "-"
  }
  return [join [clock_domain $inst] " "]
}

# Class of a link from a source to its sinks
proc link_class {source sinks} {
  lassign $source kind name inst
  set pins {}
  foreach sink $sinks {
    lassign $sink pin sink_name sink_inst
    if {$pin eq "port"} {
      lappend pins [expr {[string match scan_out* $sink_name] ? "scan_out" : "port"}]
    } elseif {$pin eq "SI" && [is_register $sink_inst]} {
      lappend pins SI
    } elseif {$pin eq "SE" && [is_register $sink_inst]} {
      lappend pins SE
    } else {
      lappend pins functional
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $sinks] == 0} {
    return "other: no load"
  }
  if {$kind eq "port" && [string match scan_in* $name]} {
    return "other: scan head"
  }
  if {"scan_out" in $pins} {
    return "other: scan tail"
  }
  if {$pins eq "SE"} {
    return "other: scan enable"
  }
  if {$pins eq "SI"} {
    if {$kind ne "register"} {
      return "other: scan link from $kind"
    }
    set from [clock_domain $inst]
    foreach sink $sinks {
      set to [clock_domain [lindex $sink 2]]
      if {[lindex $from 1] ne [lindex $to 1]} {
        return "other: scan link across clocks"
      }
      if {[lindex $from 0] ne [lindex $to 0]} {
        return "scan link across domains"
      }
    }
    return "scan link in one domain"
  }
  if {"SI" in $pins} {
    return "other: scan and functional loads"
  }
  return "functional path"
}

set dump [open $dump_file.part w]
puts $dump "database\t$layout"

# Hold buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
puts $dump "hold_buffers\t[llength $buffers]"
foreach inst $buffers {
  if {![is_repeater $inst]} {
    utl::error FLW 972 "Hold buffer [$inst getName] is a [[$inst getMaster] getName]."
  }
  set source [source_of [input_net $inst]]
  set sinks [sinks_of [output_net $inst]]
  set class [link_class $source $sinks]
  set first [lindex $sinks 0]
  set sink_pin "-"
  if {$first ne ""} {
    set sink_pin "[lindex $first 1]/[lindex $first 0]"
  }
  puts $dump [join [list buffer [plain [$inst getName]] $class \
    [lindex $source 1] [domain_name [lindex $source 2]] $sink_pin [domain_name [lindex $first 2]] \
    [llength $sinks]] \t]
}

# Scan links, each from the SI pin back to its source
set links {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} continue
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  lappend links $inst
}
if {[llength $links] == 0} {
  utl::error FLW 973 "No register of $layout has an SI pin."
}
puts $dump "scan_links\t[llength $links]"
foreach inst $links {
  set net [[$inst findITerm SI] getNet]
  set source [source_of $net]
  set hold 0
  foreach buffer [lindex $source 3] {
    if {[string match hold* [$buffer getName]]} {
      incr hold
    }
  }
  set class [link_class $source [list [list SI [plain [$inst getName]] $inst]]]

  # Flop to flop distance, which a port at the head does not have
  set length -
  set from [lindex $source 2]
  if {$from ne ""} {
    lassign [$from getLocation] from_x from_y
    lassign [$inst getLocation] x y
    set length [format %.2f [expr {double(abs($x - $from_x) + abs($y - $from_y)) / $dbu}]]
  }
  puts $dump [join [list link [plain [$inst getName]] $class \
    [lindex $source 1] [domain_name [lindex $source 2]] [domain_name $inst] \
    [llength [lindex $source 3]] $hold $length] \t]
}
close $dump
file rename -force $dump_file.part $dump_file
puts "hold_links: [llength $buffers] hold buffers and [llength $links] scan links written to $dump_file"
