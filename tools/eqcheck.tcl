# Routed netlist from the database, and a copy without the scan outputs, run by laypnr

read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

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
