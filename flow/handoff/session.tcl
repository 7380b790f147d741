# Libraries, parasitics and constraints of the hand-off sessions

set design neston_iqc
set platform $::env(PLATFORM_DIR)
set macro_masters {fakeregfile_32x46 fakeregfile_64x64}

# Liberty of one corner (SS, TT or FF), into a named scene when several are loaded
# The register files have a typical view only, and it serves every corner.
proc read_corner_libraries {corner {scene ""}} {
  global platform macro_masters
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      set files [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "expected one $family $vt library at $corner, found [llength $files]"
      }
      read_liberty {*}$options [lindex $files 0]
    }
  }
  foreach macro $macro_masters {
    read_liberty {*}$options $platform/lib/NLDM/$macro.lib
  }
}

# Parasitics of the routed layout
# The platform's rules hold a single model, so every corner gets the same
# extraction, as sign-off takes it.
proc extract_final {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Constraints of one mode on the built tree
# The port budgets count from the registers' mean clock arrival, so the
# parasitics must be read first, and read again afterwards because the SDC's
# output loads come later. Without clock_driver the clock ports get no driving
# cell: a timing model starts its arcs at the clock pins, and the top brings
# its own driver. set_drive leaves a driving cell in place, so the SDC's
# set_driving_cell is made to pass over the clock ports while it is read.
proc read_constraints {mode spef {clock_driver 1}} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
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
