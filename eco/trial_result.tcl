# Blockages left over the trial's used outputs, and the result's DEF

foreach name {TRIAL_ODB TRIAL_FIX_REPORT TRIAL_BLOCKAGES TRIAL_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "trial_result: $name is not set"
  }
}
read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]

# Spares that the fix stage used, from its report
set used {}
set stream [open $::env(TRIAL_FIX_REPORT) r]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] == 4 && [string match spare_* [lindex $fields 0]]} {
    lappend used [lindex $fields 0]
  }
}
close $stream
if {![llength $used]} {
  error "trial_result: no used spare in $::env(TRIAL_FIX_REPORT)"
}

# M2 and M3 blockages
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer in {M2 M3}} {
    lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Blockages over each used output: any M2 or M3 blockage that overlaps the
# output pin's box
set stream [open $::env(TRIAL_BLOCKAGES) w]
puts $stream "output\tM2\tM3"
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "trial_result: no instance $name"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [$iterm getBBox]
    set count [dict create M2 0 M3 0]
    foreach entry $boxes {
      lassign $entry layer x1 y1 x2 y2
      if {$x1 < [$pin xMax] && $x2 > [$pin xMin] && $y1 < [$pin yMax] && $y2 > [$pin yMin]} {
        dict incr count $layer
      }
    }
    puts $stream "$name/[[$iterm getMTerm] getName]\t[dict get $count M2]\t[dict get $count M3]"
  }
}
close $stream

write_def $::env(TRIAL_DEF)
