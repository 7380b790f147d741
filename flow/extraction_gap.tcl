# Gap at the bin inputs between our extraction and sign-off's parasitics
# The final database is timed twice in func at the grade of SPEED_GRADE,
# on our extraction and on a sign-off run's SPEF (SIGNOFF_SPEF_DIR, with
# SS.spef and FF.spef): setup at SS and hold at FF and SS, input by input.
# The report gives each input's gap (ours less sign-off's), and the check
# fails where the worst exceeds the gap that the flow's margins allow
# (bin_input_floors.tcl, or GAP_LIMITS).

source $::env(FLOW_DIR)/corner_timing.tcl
set platform $::env(PLATFORM_DIR)
set spef_dir $::env(SIGNOFF_SPEF_DIR)
set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set report_file $::env(GAP_REPORT)
foreach corner {SS FF} {
  if {![file exists $spef_dir/$corner.spef]} {
    error "extraction_gap: no $spef_dir/$corner.spef"
  }
}

read_corner_libraries $platform
read_db $odb
read_mode_constraints $platform func

# Setup at SS and hold at FF and SS, each from its own corner's paths
proc path_slack {port delay corner} {
  set path [lindex [find_timing_paths -from $port -path_delay $delay -corner $corner -sort_by_slack] 0]
  if {$path eq ""} {
    error "extraction_gap: no $delay path from [get_full_name $port]"
  }
  return [get_property $path slack]
}

proc corner_slacks {} {
  set slacks [dict create]
  foreach port [get_ports bin_in_*] {
    dict set slacks [get_full_name $port] \
      [list [path_slack $port max slow] [path_slack $port min fast] [path_slack $port min slow]]
  }
  return $slacks
}

set spef $::env(REPORTS_DIR)/gap_own.spef
read_extracted_parasitics $platform $spef
file delete $spef
set own [corner_slacks]
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef
set signoff [corner_slacks]

set stream [open $report_file w]
puts $stream "# bin input\tsetup_SS_own\tsetup_SS_signoff\tsetup_SS_gap\thold_FF_own\thold_FF_signoff\thold_FF_gap\thold_SS_own\thold_SS_signoff\thold_SS_gap (ps; gap = ours less sign-off's)"
set worst [dict create setup_SS {0.0 ""} hold_FF {0.0 ""} hold_SS {0.0 ""}]
foreach name [lsort -dictionary [dict keys $own]] {
  set line $name
  foreach item {setup_SS hold_FF hold_SS} ours [dict get $own $name] theirs [dict get $signoff $name] {
    set gap [expr {$ours - $theirs}]
    append line [format "\t%.2f\t%.2f\t%.2f" $ours $theirs $gap]
    if {$gap > [lindex [dict get $worst $item] 0]} {
      dict set worst $item [list $gap $name]
    }
  }
  puts $stream $line
}
set summary [format "extraction gap over %d bin inputs:" [dict size $own]]
dict for {item entry} $worst {
  append summary [format " %s %.2f ps (%s)" $item {*}$entry]
}

# Each worst gap against the margin that the flow keeps for it
set failed 0
source $::env(FLOW_DIR)/bin_input_gaps.tcl
set limits [list setup_SS $bin_gap_setup_slow hold_FF $bin_gap_hold_fast hold_SS $bin_gap_hold_slow]
if {[info exists ::env(GAP_LIMITS)]} {
  set limits $::env(GAP_LIMITS)
}
foreach {item limit} $limits {
  set gap [lindex [dict get $worst $item] 0]
  set ok [expr {$gap <= $limit}]
  append summary [format "\n%-5s %s gap %.2f ps, margin %.2f ps" [expr {$ok ? "pass" : "FAIL"}] $item $gap $limit]
  if {!$ok} { set failed 1 }
}
puts $stream "# $summary"
close $stream
puts $summary
if {$failed} {
  exit 1
}
