# Timing of a routed layout at both corners, shared by the route check and the path classes

# Libraries of both corners, slow (SS) and fast (FF)
proc read_corner_libraries {platform} {
  define_corners slow fast
  set lib_dir $platform/lib/NLDM
  foreach {corner tag} {slow SS fast FF} {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
      foreach vt {LVT SLVT} {
        foreach file [glob $lib_dir/asap7sc7p5t_${family}_${vt}_${tag}_nldm_*.lib*] {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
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
