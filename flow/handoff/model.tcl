# Timing model and parasitics of the final layout at one corner

source $::env(FLOW_DIR)/handoff/session.tcl
set corner $::env(HANDOFF_CORNER)
set tag [string tolower $corner]
set views $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

read_corner_liberty $platform $corner
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $views/${design}_$tag.spef
read_extracted_parasitics $platform $spef
read_constraints func $spef 0

# Model
set raw $work/${design}_$tag.lib
write_timing_model -library_name ${design}_$tag -cell_name $design $raw
set stream [open $raw r]
set body [read $stream]
close $stream
set stream [open $views/${design}_$tag.lib w]
puts $stream "/* $design, corner $corner, mode func: the register files $macro_masters\
have only a typical view, so arcs through them are estimates at this corner. */"
puts -nonewline $stream $body
close $stream

# Clock insertion delay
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
