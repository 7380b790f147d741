# Abstract and netlist of the final layout

source $::env(FLOW_DIR)/handoff/session.tcl
source $::env(FLOW_DIR)/signal_cell.tcl
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

read_corner_liberty $platform SS
read_db $::env(RESULTS_DIR)/6_final.odb

# The abstract is finished by flow/handoff/power_pins.py.
write_abstract_lef $work/${design}_abstract.lef

# Netlist without fill, tap and decap cells, which have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![signal_cell $master]} {
      lappend physical $master
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
