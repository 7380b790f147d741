# Timing model of the final layout at one corner in one mode

source $::env(FLOW_DIR)/handoff/session.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set tag [string tolower $corner]
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

# The func model goes by the corner alone, as in earlier releases.
set name ${design}_$tag
if {$mode ne "func"} {
  append name _$mode
}

read_corner_liberty $platform $corner
read_db $::env(RESULTS_DIR)/6_final.odb

# The func session writes the parasitics view.
if {$mode eq "func"} {
  set spef $views/${design}_$tag.spef
} else {
  set spef $work/model_${mode}_$tag.spef
}
read_extracted_parasitics $platform $spef
read_constraints $mode $grade $spef 0

# Model
# The arcs do not depend on the clock periods, so the model written at one
# grade serves every grade of the part. The port timing at the other grades
# holds it to that.
set grades [lsort -integer [expr {[info exists ::env(HANDOFF_GRADES)] ? $::env(HANDOFF_GRADES) : "1500 1400"}]]
set grade_text [expr {[llength $grades] > 1 ? "speed grades [join $grades { and }]" : "speed grade $grades"}]
set raw $work/$name.lib
write_timing_model -library_name $name -cell_name $design $raw
set stream [open $raw r]
set body [read $stream]
close $stream
set stream [open $views/$name.lib w]
puts $stream "/* $design, corner $corner, mode $mode, $grade_text: the register files\
$macro_masters have only a typical view, so arcs through them are estimates at this corner. */"
puts -nonewline $stream $body
close $stream
if {$mode ne "func"} {
  file delete $spef
}

# Clock insertion delay, in func only
# Registers as the port budgets count them, macros by their clock pins, each
# pin at the middle of its early and late arrival of the rising edge
proc macro_arrivals {clock} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet [$inst getName]/*] {
      if {![get_property $pin is_clock]} continue
      with_output_to_variable text {report_arrival -digits 3 $pin}
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        lappend times [expr {($early + $late) / 2.0}]
      }
    }
  }
  return $times
}

if {$mode eq "func"} {
  set stream [open $work/clock_$tag.tsv w]
  puts $stream "clock\tsinks\tcount\tmean_ps\tmin_ps\tmax_ps"
  foreach clock {core_clk reg_clk} {
    puts $stream [format "%s\tregisters\t\t%.1f\t\t" $clock [mean_clock_arrival $clock]]
    set times [macro_arrivals $clock]
    if {[llength $times] > 0} {
      puts $stream [format "%s\tmacros\t%d\t%.1f\t%.1f\t%.1f" $clock [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
      puts $stream "$clock\tmacros\t0\t\t\t"
    }
  }
  close $stream
}
