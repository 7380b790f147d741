# Worst setup and hold paths of one mode on the final layout, sorted into classes

source $::env(FLOW_DIR)/corner_timing.tcl
set platform $::env(PLATFORM_DIR)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set work $::env(PATHS_WORK)
set layout [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set path_count 50
file mkdir $work

# One corner a run, slow for setup or fast for hold (CHECK_CORNER): the
# port budgets count from a register chosen for the corners loaded, and
# sign-off loads one corner a run (flow/check_route.tcl says what two
# corners in one run read at the bin inputs).
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$check_corner ni {slow fast}} {
  puts stderr "path_classes: CHECK_CORNER is '$check_corner', not slow or fast"
  exit 1
}
define_corners $check_corner
read_corner_liberty $platform [dict get {slow SS fast FF} $check_corner] $check_corner
read_db $layout
read_mode_constraints $platform $mode

# Registers that the port budgets count from
# The constraints choose them on the timing as it stands when they are read,
# before the parasitics, and the same call gives the same registers here.
set references {}
foreach clock {core_clk reg_clk} {
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  lappend references "$clock [expr {$at < 0 ? {none} : [get_full_name [lindex $words $at+1]]}]"
}

# Parasitics as the route check extracts them
set spef $work/6_final_${mode}_$check_corner.spef
if {[catch {read_extracted_parasitics $platform $spef} message]} {
  puts stderr "path_classes: no extraction on $layout, nothing timed: $message"
  exit 1
}
file delete $spef

# Clocks
# A generated clock's latency would need a look at each corner, so the
# report names any that the mode has.
set clocks {}
set generated {}
foreach clock [all_clocks] {
  lappend clocks [format "%s %.1f ps%s" [get_name $clock] [get_property $clock period] \
    [expr {[get_property $clock is_propagated] ? " propagated" : " ideal"}]]
  if {[get_property $clock is_generated]} {
    lappend generated [get_name $clock]
  }
}

# Macro instances, by the timer's names
# The database keeps the brackets of a name escaped, the timer does not.
set block [ord::get_db_block]
set macros {}
set clock_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set clock_gates [string map {\\ {}} [$inst getName]] 1
  }
}

proc unit_of {instance} {
  if {[string first . $instance] < 0} {
    return top
  }
  return [lindex [split $instance .] 0]
}

# Class of a path
# The first rule that fits wins. A path into an SI pin is a scan link in
# either mode, whatever units it joins.
proc path_class {start end start_clock end_clock} {
  global macros clock_gates
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  set start_instance [expr {$start_port ? "" : [string range $start 0 [expr {[string last / $start] - 1}]]}]
  set end_instance [expr {$end_port ? "" : [string range $end 0 [expr {[string last / $end] - 1}]]}]
  set end_pin [expr {$end_port ? "" : [string range $end [expr {[string last / $end] + 1}] end]}]

  if {$start_port && $start eq "scan_en"} { return "scan enable" }
  if {$start_port && [string match scan_in* $start]} { return "scan head" }
  if {$end_port && [string match scan_out* $end]} { return "scan tail" }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} { return crossing }
  if {$end_pin eq "SI"} { return "scan link" }
  if {$start_port && $start in {core_rst_n reg_rst_n}} { return reset }
  if {[string match {core_rst_q[12]$*} $start_instance]} { return reset }
  if {($start_port && [string match csr_* $start]) || ($end_port && [string match csr_* $end])} {
    return "register port"
  }
  if {$start_port && [string match bin_in_* $start]} { return "bin input" }
  if {$end_port && [string match bin_out_* $end]} { return "bin output" }
  if {[dict exists $clock_gates $end_instance] && $end_pin in {ENA SE}} { return "clock-gate enable" }
  if {[dict exists $macros $start_instance]} { return "macro read" }
  if {[dict exists $macros $end_instance]} { return "macro write" }
  foreach {unit class} {u_update "update arithmetic" u_estimator "accumulator arithmetic"} {
    if {[unit_of $start_instance] eq $unit || [unit_of $end_instance] eq $unit} {
      return $class
    }
  }
  set from [expr {$start_port ? $start : [unit_of $start_instance]}]
  set to [expr {$end_port ? $end : [unit_of $end_instance]}]
  return "other $from > $to"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return ""
  }
  return [get_name $clock]
}

# Worst path of every endpoint, worst first
# The first 50 are listed, and each class keeps its worst path.
# Every endpoint also counts in its class, as failing where its slack is
# below zero.
foreach {kind side corner corner_name} {setup max slow SS hold min fast FF} {
  if {$corner ne $check_corner} continue
  set name ${kind}_${mode}_$corner_name
  set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] < $path_count} {
    puts stderr "path_classes: $name has [llength $ends] timed endpoints, fewer than $path_count"
    exit 1
  }

  set table [open $work/$name.tsv w]
  puts $table [join [list design [$block getName]] \t]
  puts $table [join [list analysis $kind $mode $corner_name [llength $ends]] \t]
  puts $table [join [list clocks [join $clocks ", "] [expr {[llength $generated] ? [join $generated ", "] : "none"}] \
    [join $references ", "]] \t]
  set worst {}
  set count {}
  set endpoints {}
  set failing {}
  set rank 0
  set previous -1e30
  foreach path_end $ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [get_property $path_end slack]
    if {$slack < $previous} {
      puts stderr "path_classes: $name lists $end at $slack ps after a path at $previous ps"
      exit 1
    }
    set previous $slack
    set class [path_class $start $end [clock_name [get_property $path_end startpoint_clock]] \
      [clock_name [get_property $path_end endpoint_clock]]]
    incr rank
    dict incr endpoints $class
    if {$slack < 0} {
      dict incr failing $class
    } else {
      dict incr failing $class 0
    }
    if {$rank <= $path_count} {
      puts $table [join [list path $rank [format %.2f $slack] $class $start $end] \t]
      dict incr count $class
    }
    if {![dict exists $worst $class]} {
      dict set worst $class [list $slack $start $end $start_pin $end_pin \
        [sta::time_sta_ui [$path_end target_clk_time]] [sta::time_sta_ui [$path_end target_clk_delay]]]
    }
  }

  dict for {class total} $endpoints {
    puts $table [join [list fails $class [dict get $failing $class] $total] \t]
  }

  # Each class's worst path in full, in the order of the rows
  set details $work/$name.json
  file delete $details
  dict for {class row} $worst {
    lassign $row slack start end start_pin end_pin edge latency
    set listed [expr {[dict exists $count $class] ? [dict get $count $class] : 0}]
    puts $table [join [list worst $class $listed [format %.2f $slack] [format %.2f $edge] [format %.2f $latency] \
      $start $end] \t]
    report_checks -from $start_pin -to $end_pin -path_delay $side -corner $corner -format json >> $details
  }
  close $table
  puts "path_classes: $name, [llength $ends] endpoints, [dict size $worst] classes"
}
