# Routed layout against the bars of CI

source $::env(FLOW_DIR)/corner_timing.tcl

set design neston_iqc
# The sign-off level of the grade, whose rows of signoff/pending apply
set grade [expr {[info exists ::env(SPEED_GRADE)] ? $::env(SPEED_GRADE) : 1500}]
set level [expr {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne "" ? $::env(CHECK_LEVEL) : \
  [dict get {1400 neston_iqc 1500 neston_iqc_1500} $grade]}]
# One corner a run, slow or fast (CHECK_CORNER). With both loaded, the ports
# are timed from a register chosen for both corners at once, which read the
# bin inputs' hold at FF 3.8 ps better than a run with FF alone on the
# same layout and parasitics (flow-8); sign-off times one corner a run.
set check_corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
if {$check_corner ni {slow fast}} {
  puts "FAIL  corner                 CHECK_CORNER is '$check_corner', not slow or fast"
  exit 2
}
puts "check_route: level $level, speed grade $grade, corner $check_corner"
# Hold at FF is held to the balancing's own floor, so that the gap allowance
# below it leaves 4 ps at sign-off; the allowance alone let 3.1 ps through.
# The floors' script reads the allowances (bin_input_gaps.tcl) too.
source $::env(FLOW_DIR)/bin_input_floors.tcl
set bin_hold_floor_fast [expr {[info exists ::env(BIN_HOLD_FLOOR_FF)] ? $::env(BIN_HOLD_FLOOR_FF) : $hold_floor_fast}]
set bin_hold_floor_slow [expr {[info exists ::env(BIN_HOLD_FLOOR_SS)] ? $::env(BIN_HOLD_FLOOR_SS) : $bin_gap_hold_slow}]
set bin_setup_floor_slow [expr {[info exists ::env(BIN_SETUP_FLOOR_SS)] ? $::env(BIN_SETUP_FLOOR_SS) : $bin_gap_setup_slow}]
set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures 0
proc verdict {name ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Pending rows
# A row NAME:CHECK:ITEM waives a miss of that item, with * allowed in NAME
# and ITEM. A row NAME:CHECK covers every item of the check.
set pending_rows {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set stream [open $pending_file r]
  while {[gets $stream line] >= 0} {
    set key [lindex [split [string trim $line]] 0]
    if {$key eq "" || [string match #* $key]} continue
    lappend pending_rows $key
  }
  close $stream
}
proc pending {check item} {
  global pending_rows level
  foreach key $pending_rows {
    set parts [split $key :]
    if {[llength $parts] < 2 || [lindex $parts 0] ne $level || [lindex $parts 1] ne $check} continue
    if {[llength $parts] == 2 || [string match [join [lrange $parts 2 end] :] $item]} {
      return $key
    }
  }
  return ""
}

# Libraries of the corner, under its name
define_corners $check_corner
read_corner_liberty $platform [dict get {slow SS fast FF} $check_corner] $check_corner

# Layout, the flow's routed database or a DEF
if {[info exists ::env(CHECK_DEF)]} {
  read_lef [lindex [glob $platform/lef/*tech*.lef] 0]
  foreach lef [glob $platform/lef/asap7sc7p5t_28_L_1x_*.lef $platform/lef/asap7sc7p5t_28_SL_1x_*.lef \
    $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set layout $::env(CHECK_DEF)
} else {
  set layout $results/5_route.odb
  read_db $layout
}
set block [ord::get_db_block]
puts "Checking $layout"

# Router violations
set drc_report [expr {[info exists ::env(CHECK_DRC)] ? $::env(CHECK_DRC) : "$reports/5_route_drc.rpt"}]
if {![file exists $drc_report]} {
  verdict router_drc 0 "no report $drc_report"
} else {
  set stream [open $drc_report r]
  set rules {}
  set rule ""
  while {[gets $stream line] >= 0} {
    if {[regexp {violation type:\s*(.*\S)} $line -> rule]} continue
    if {[regexp {on Layer (\S+)} $line -> layer]} {
      dict incr rules "rules/[string map {" " _} $rule]/$layer"
    }
  }
  close $stream
  set open {}
  set waived {}
  dict for {item count} $rules {
    if {[pending routing $item] ne ""} {
      lappend waived "$item ($count)"
    } else {
      lappend open "$item ($count)"
    }
  }
  set detail "[tcl::mathop::+ 0 {*}[dict values $rules]] violations [lrange $open 0 5]"
  if {[llength $waived] > 0} {
    append detail ", listed [lrange $waived 0 5]"
  }
  verdict router_drc [expr {[llength $open] == 0}] $detail
}

# Unrouted nets
# A signal net with two pins or more must have wires.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted_nets [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"

# Placement
set placed [expr {![catch {check_placement -verbose} message]}]
verdict placement $placed [expr {$placed ? "legal" : $message}]

# Supply pins
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 4]"
foreach net {VDD VSS} {
  set joined [expr {![catch {check_power_grid -net $net} message]}]
  verdict grid_$net $joined [expr {$joined ? "every shape joined" : $message}]
}

# Constraints of one mode (func unless CHECK_MODE says shift), with the built tree
read_mode_constraints $platform [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set setup_report $reports/5_route_check_setup_${::SIGNOFF_MODE}_${grade}_$check_corner.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
# Some timers list an input that nothing reads among the endpoints. Such
# ports (csr_wdata[31:4]) have nothing to time and are left out. So is the
# side of the scan flops that func's scan_en value shuts off: the scan
# inputs (SI), where the head of each chain sees only its still scan_in
# port. Shift leaves scan_en free, so both sides are timed there.
set skipped_pin [expr {$::SIGNOFF_MODE eq "shift" ? "" : "SI"}]
set stream [open $setup_report r]
set untimed {}
while {[gets $stream line] >= 0} {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name] || ($skipped_pin ne "" && [string match */$skipped_pin $name])} continue
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT"} continue
  lappend untimed $name
}
close $stream
set detail "[llength $untimed] endpoints untimed"
if {[llength $untimed]} {
  append detail " [lrange $untimed 0 4]"
}
verdict constrained [expr {[llength $untimed] == 0}] $detail

# Each bin input's pin drives its port buffer alone
# Hold repair names its buffers hold<n>, and only the name tells a hold
# buffer placed in front of the port buffer at the pin from the port
# buffer itself, which timing repair may have replaced.
set split {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || ![string match bin_in_* [$port getName]]} continue
  set loads [[$port getNet] getITerms]
  set load [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
  if {$load eq "NULL" || ![regexp {^(BUF|INV)} [[$load getMaster] getName]] || \
    [regexp {^hold[0-9]+$} [$load getName]]} {
    lappend split [$port getName]
  }
}
verdict bin_input_port_net [expr {[llength $split] == 0}] \
  "[llength $split] bin inputs with more than their port buffer on the pin's net [lrange $split 0 4]"

# Slack on extracted parasitics
# Extraction refuses a layout with opens or shorts, which leaves slack untimed.
set spef $reports/5_route_check_${grade}_$check_corner.spef
if {[catch {read_extracted_parasitics $platform $spef} message]} {
  verdict parasitics 0 "no extraction, slack not timed: $message"
} else {
  foreach {kind corner corner_name} {setup slow SS setup fast FF hold slow SS hold fast FF} {
    if {$corner ne $check_corner} continue
    set side [expr {$kind eq "setup" ? "-max" : "-min"}]
    set worst [worst_slack $side -corner $corner]
    set total [total_negative_slack $side -corner $corner]
    set item "$kind/$::SIGNOFF_MODE/$corner_name"
    set row [pending slack $item]
    set ok [expr {$worst >= 0 || $row ne ""}]
    verdict "slack $item" $ok [format "worst %.1f ps, total %.1f ps%s" $worst $total \
      [expr {$row ne "" && $worst < 0 ? ", listed as $row" : ""}]]
  }
  # Bin inputs against floors that cover the measured gap between our
  # extraction and sign-off's (bin_input_floors.tcl), so that a near miss
  # at the bin inputs fails here rather than at sign-off.
  if {$::SIGNOFF_MODE eq "func"} {
    foreach {item delay corner corner_name floor} [list bin_input_hold min fast FF $bin_hold_floor_fast \
      bin_input_hold min slow SS $bin_hold_floor_slow bin_input_setup max slow SS $bin_setup_floor_slow] {
      if {$corner ne $check_corner} continue
      set path [lindex [find_timing_paths -from [get_ports bin_in_*] -path_delay $delay -corner $corner -sort_by_slack] 0]
      if {$path eq ""} {
        verdict "$item/$corner_name" 0 "no path from the bin inputs"
        continue
      }
      set worst [get_property $path slack]
      verdict "$item/$corner_name" [expr {$worst >= $floor}] \
        [format "worst %.1f ps at %s (at least %.1f)" $worst [get_full_name [get_property $path startpoint]] $floor]
    }
  }
  # Setup reserve for later fixes at SS: the read-data registers' inputs
  # keep spare_setup_reserve, and the outputs that a fix taps keep
  # spare_tap_reserve through them.
  if {$::SIGNOFF_MODE eq "func" && $check_corner eq "slow"} {
    uplevel #0 [list source $::env(FLOW_DIR)/spare_plan.tcl]
    foreach {name variable} {SETUP_RESERVE spare_setup_reserve TAP_RESERVE spare_tap_reserve} {
      if {[info exists ::env($name)]} {
        set $variable $::env($name)
      }
    }
    foreach {item patterns pin floor} [list setup_reserve $spare_reserve_endpoints D $spare_setup_reserve \
      tap_reserve $spare_tap_registers QN $spare_tap_reserve] {
      set worst ""
      set worst_pin ""
      set count 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        set hit 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set hit 1; break }
        }
        if {!$hit || [$inst findITerm $pin] eq "NULL"} continue
        set path [lindex [find_timing_paths -through [get_pins [string map {[ \\[ ] \\]} $name]/$pin] \
          -path_delay max -corner slow -sort_by_slack] 0]
        if {$path eq ""} continue
        incr count
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin $name/$pin
        }
      }
      # On a fixed layout the reserve has served its purpose and is only reported
      if {$count == 0} {
        verdict "$item/SS" 0 "no timed path through the reserved pins"
      } elseif {[info exists ::env(RESERVE_SPENT)]} {
        puts [format "info  %-22s worst %.1f ps at %s over %d pins (was at least %.1f before the fix)" \
          "$item/SS" $worst $worst_pin $count $floor]
      } else {
        verdict "$item/SS" [expr {$worst >= $floor}] \
          [format "worst %.1f ps at %s over %d pins (at least %.1f)" $worst $worst_pin $count $floor]
      }
    }

  }

  # Spare flops' clock against their anchors
  # A fix joins a control cluster's flops to its unit's registers, so their
  # clock arrival stays within SPARE_CLOCK_SKEW of the mean arrival at the
  # anchors on the same clock, at this corner (rising edge).
  if {$::SIGNOFF_MODE eq "func"} {
    uplevel #0 [list source $::env(FLOW_DIR)/spare_plan.tcl]
    set skew_limit [expr {[info exists ::env(SPARE_CLOCK_SKEW)] && $::env(SPARE_CLOCK_SKEW) ne "" ? $::env(SPARE_CLOCK_SKEW) : 30.0}]
    set property [expr {$check_corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set corner_name [expr {$check_corner eq "slow" ? "SS" : "FF"}]
    set worst 0.0
    set worst_flop ""
    set flops 0
    foreach {unit patterns clusters reg_flops} $spare_units {
      set anchors [dict create]
      set spares {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[regexp "^spare_${unit}\\d+_flop_" $name]} {
          lappend spares $name
          continue
        }
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set pin [get_pins [string map {[ \\[ ] \\]} $name]/CLK]
            dict lappend anchors [get_name [get_property $pin clocks]] [get_property $pin $property]
            break
          }
        }
      }
      foreach name $spares {
        set pin [get_pins $name/CLK]
        set clock [get_name [get_property $pin clocks]]
        if {![dict exists $anchors $clock]} continue
        set times [dict get $anchors $clock]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set gap [expr {[get_property $pin $property] - $mean}]
        incr flops
        if {abs($gap) > abs($worst)} {
          set worst $gap
          set worst_flop "$name ($unit, $clock)"
        }
      }
    }
    if {$flops == 0} {
      verdict "spare_clock/$corner_name" 0 "no spare flop shares a clock with its anchors"
    } else {
      verdict "spare_clock/$corner_name" [expr {abs($worst) <= $skew_limit}] \
        [format "%d spare flops, worst %+.1f ps from their anchors' mean at %s (within %.1f)" $flops $worst $worst_flop $skew_limit]
    }
  }

  set timing_report $reports/5_route_check_timing_${::SIGNOFF_MODE}_${grade}_$check_corner.rpt
  report_checks -path_delay max -group_path_count 5 -digits 1 > $timing_report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $timing_report
}

puts "$failures failed"
if {$failures > 0} {
  exit 1
}
