# Early clock for the register files
# The macros stay on the register tree, each clock pin behind its port's
# clock gate. A negative latency on the macro pins asks the tree builder to
# reach them that much ahead of the registers at the slow corner. It traces
# through the gates, builds the lead as skew and then drops the latency, so
# the pins are timed on the tree alone. The lead is checked after the tree
# (post_cts.tcl) at the fast corner, where it is a little over half.

set lead $::env(MACRO_CLOCK_LEAD)
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    lappend macro_clock_pins [get_pins "[$inst getName]/$pin"]
  }
}
set_clock_latency [expr {-$lead}] $macro_clock_pins
utl::info FLW 951 "[llength $macro_clock_pins] macro clock pins get a lead of $lead ps at the slow corner."
