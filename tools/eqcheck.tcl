# Routed netlist from the database, and a copy without the scan outputs, run by laypnr

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# Registers held by spare cells take their synthesized names (EQUIV_RENAME:
# spare, tab, register), so that eqcheck pairs them with the reference
if {[info exists ::env(EQUIV_RENAME)] && $::env(EQUIV_RENAME) ne ""} {
  set stream [open $::env(EQUIV_RENAME)]
  set renamed 0
  while {[gets $stream line] >= 0} {
    lassign [split $line "\t"] spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      error "eqcheck.tcl: no spare $spare to rename"
    }
    $inst rename [string map {[ \\[ ] \\]} $register]
    incr renamed
  }
  close $stream
  if {$renamed == 0} {
    error "eqcheck.tcl: $::env(EQUIV_RENAME) names no register"
  }
}

# Cells without logic: taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# The RTL ties scan_out low, so eqcheck compares the block without those ports
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != 16} {
  error "eqcheck.tcl: expected 16 scan_out ports, found $removed"
}
write_verilog -remove_cells $physical $::env(EQUIV_COPY)
