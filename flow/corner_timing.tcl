# Timing of a routed layout, shared by the route check, the path classes, the ECO and the hand-off views

# Liberty of one corner (SS, TT or FF), into a named corner when several are loaded
# The register files have a typical view only, and it serves every corner.
proc read_corner_liberty {platform tag {corner ""}} {
  set options [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set lib_dir $platform/lib/NLDM
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
      set files [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*]
      if {[llength $files] != 1} {
        error "expected one $family $vt library at $tag, found [llength $files]"
      }
      read_liberty {*}$options [lindex $files 0]
    }
  }
  foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
    read_liberty {*}$options $lib_dir/$macro.lib
  }
}

# Libraries of both corners, slow (SS) and fast (FF)
proc read_corner_libraries {platform} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    read_corner_liberty $platform $tag $corner
  }
}

# Constraints of one mode, with the built tree
# The constraints read their mode from the global SIGNOFF_MODE, so they are
# sourced at global level.
proc read_mode_constraints {platform mode} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  uplevel #0 [list source $::env(FLOW_SDC_FILE)]
  uplevel #0 [list source $platform/setRC.tcl]
}

# Extracted parasitics
# The same parasitics serve both corners. The rules have one model.
# Extraction refuses a layout with opens or shorts, and the error goes to the caller.
proc read_extracted_parasitics {platform spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# The routed database of a flow stage, timed at both corners in one mode on
# its extracted wires, for the scripts that edit it after routing. The
# parasitics file is written to SPEF, read and removed.
proc read_routed_timing {platform odb mode spef} {
  read_corner_libraries $platform
  read_db $odb
  read_mode_constraints $platform $mode
  read_extracted_parasitics $platform $spef
  file delete $spef
}

# One corner of the routed database, for the same scripts run one corner a
# run (ROUTED_CORNERS = single). With both corners loaded, the port budgets
# count from one register chosen for both, which read the bin inputs' hold
# at FF 3.8 ps better than a run with FF alone.
proc routed_corner {} {
  if {![info exists ::env(ROUTED_CORNERS)] || $::env(ROUTED_CORNERS) ne "single"} {
    return ""
  }
  if {![info exists ::env(ROUTED_CORNER)] || $::env(ROUTED_CORNER) ni {slow fast}} {
    error "ROUTED_CORNER must be slow or fast when the routed layout is timed one corner a run"
  }
  return $::env(ROUTED_CORNER)
}
proc read_routed_corner {platform odb mode spef corner} {
  define_corners $corner
  read_corner_liberty $platform [dict get {slow SS fast FF} $corner] $corner
  read_db $odb
  read_mode_constraints $platform $mode
  read_extracted_parasitics $platform $spef
  file delete $spef
}

# The routed database for a step after routing: both corners in one run, or
# the corner of this run where the steps time one corner a run. Returns that
# corner, or nothing with both loaded.
proc read_routed {platform odb mode spef} {
  set corner [routed_corner]
  if {$corner eq ""} {
    read_routed_timing $platform $odb $mode $spef
  } else {
    read_routed_corner $platform $odb $mode [file rootname $spef]_$corner.spef $corner
  }
  return $corner
}
