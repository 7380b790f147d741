# Libraries, parasitics and constraints of the hand-off sessions

set design [expr {[info exists ::env(HANDOFF_DESIGN)] ? $::env(HANDOFF_DESIGN) : "neston_iqc"}]
set platform $::env(PLATFORM_DIR)
set macro_masters {fakeregfile_32x46 fakeregfile_64x64}
source $::env(FLOW_DIR)/corner_timing.tcl

# Constraints of one mode and speed grade on the built tree
# The port budgets count from the registers' mean clock arrival, so the
# parasitics must be read first, and read again afterwards because the SDC's
# output loads come later. Without clock_driver the clock ports get no driving
# cell: a timing model starts its arcs at the clock pins, and the top brings
# its own driver. set_drive leaves a driving cell in place, so the SDC's
# set_driving_cell is made to pass over the clock ports while it is read.
proc read_constraints {mode grade spef {clock_driver 1}} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  set ::SPEED_GRADE $grade
  if {!$clock_driver} {
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {
      set clock_ports {}
      foreach clock [all_clocks] {
        lappend clock_ports {*}[get_full_name [get_property $clock sources]]
      }
      set ports {}
      foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
          lappend ports $port
        }
      }
      ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  source $::env(FLOW_SDC_FILE)
  if {!$clock_driver} {
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell
  }
  read_spef $spef
}
