# Macro clock pins off the register tree
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off now and hung on an
# early branch of the register tree once it is built.

set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $inst $pin [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "[llength $::macro_clock_pins] macro clock pins taken off the tree."
