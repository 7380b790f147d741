# Static drop on the final layout at the power of sign-off's workload
source $::env(FLOW_DIR)/signal_cell.tcl

# Settings of the layout: the released part's, then those of the part's own
# file (FLOW_CONFIG), which give its design name and feed points
set settings [dict create]
set config_files [list $::env(FLOW_DIR)/config.mk]
if {[info exists ::env(FLOW_CONFIG)] && $::env(FLOW_CONFIG) ne ""} {
  lappend config_files $::env(FLOW_CONFIG)
}
foreach config_file $config_files {
  set stream [open $config_file r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key [string map [list {$(FLOW_DIR)} $::env(FLOW_DIR)] $value]
    }
  }
  close $stream
}

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set feed_file [expr {[info exists ::env(FEED_FILE)] ? $::env(FEED_FILE) : [dict get $settings FEED_FILE]}]
set reports $::env(REPORTS_DIR)
set supply 0.7
set limit_pct 3.0
set min_matched_pct 95.0
set limits_file [expr {[info exists ::env(DROP_LIMITS)] && $::env(DROP_LIMITS) ne "" ? $::env(DROP_LIMITS) : \
  "signoff/[dict get $settings DESIGN_NAME].limits.toml"}]
set tag [file rootname [file rootname [file tail $limits_file]]]

file mkdir $reports
set report [open $reports/6_drop_$tag.rpt w]
set failures 0
proc verdict {name ok detail} {
  global failures report
  set line [format "%-5s %-18s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}
proc give_up {name detail} {
  global failures report
  verdict $name 0 $detail
  close $report
  puts "$failures failed"
  exit 1
}

# Macro power of the limits file: the requirements' figures, or the 1.5 GHz
# grade's, which scale them by 1.5/1.4
set macro_mw [dict create]
if {![file readable $limits_file]} {
  give_up macro_power "$limits_file cannot be read"
}
set stream [open $limits_file r]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*(\S+)\s*$} $line -> master value]} {
    if {![string is double -strict $value]} {
      close $stream
      give_up macro_power "$limits_file: macro_mw.$master '$value' is not a power"
    }
    dict set macro_mw $master $value
  }
}
close $stream
foreach master {fakeregfile_32x46 fakeregfile_64x64} {
  if {![dict exists $macro_mw $master]} {
    give_up macro_power "$limits_file gives no macro_mw.$master"
  }
}
puts $report "macro power from $limits_file: [join [lmap {master value} $macro_mw {format "%s %s mW" $master $value}] {, }]"

# Power table
# One row per instance, with a header that names the columns. The check
# cannot run without it, so a missing or unreadable table fails.
if {![info exists ::env(POWER_TABLE)] || $::env(POWER_TABLE) eq ""} {
  give_up power_table "POWER_TABLE is not set"
}
set table_file $::env(POWER_TABLE)
if {![file readable $table_file]} {
  give_up power_table "$table_file cannot be read"
}
set stream [open $table_file r]
set columns [split [gets $stream] \t]
set instance_column [lsearch -exact $columns instance]
set cell_column [lsearch -exact $columns cell]
set power_column [lsearch -exact $columns total_w]
if {$instance_column < 0 || $cell_column < 0 || $power_column < 0} {
  close $stream
  give_up power_table "$table_file has no instance, cell and total_w columns"
}
set table [dict create]
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  set watts [lindex $fields $power_column]
  if {![string is double -strict $watts] || $watts < 0} {
    close $stream
    give_up power_table "$table_file line $line_number: total_w '$watts' is not a power"
  }
  dict set table [lindex $fields $instance_column] [list [lindex $fields $cell_column] $watts]
}
close $stream
if {[dict size $table] == 0} {
  give_up power_table "$table_file has no rows"
}
puts $report "table $table_file, [dict size $table] rows"

# Layout
if {![file exists $odb_file]} {
  give_up layout "$odb_file not found"
}
read_db $odb_file
set block [ord::get_db_block]

# Instance powers
# Macros take the figures of the requirements instead of their rows, and
# standard cells their rows. Cells without a signal pin (fill, decap, taps,
# end caps) draw no power and are not counted. A row that names another cell
# than the layout's shows a table of another layout. It still gives the
# power, and the report counts such rows.
set macro_total 0.0
set logic_total 0.0
set cells 0
set matched 0
set other_cell 0
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]]} {
      give_up macros "$name is a [$master getName], which has no power figure"
    }
    set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_total [expr {$macro_total + $watts}]
    continue
  }
  if {![$inst isPlaced]} continue
  if {![signal_cell $master]} continue
  incr cells
  if {[dict exists $table $name]} {
    lassign [dict get $table $name] cell watts
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set logic_total [expr {$logic_total + $watts}]
    incr matched
    if {$cell ne [$master getName]} {
      incr other_cell
    }
  } else {
    lappend unmatched $name
  }
}
set matched_pct [expr {$cells > 0 ? 100.0 * $matched / $cells : 0.0}]
verdict matched [expr {$matched_pct >= $min_matched_pct}] \
  [format "%d of %d standard cells found their row (%.1f%%, at least %.0f%%), %d did not, %d rows name another cell" \
    $matched $cells $matched_pct $min_matched_pct [llength $unmatched] $other_cell]
foreach name [lrange $unmatched 0 9] {
  puts $report "  unmatched $name"
}
verdict power 1 [format "%.1f mW: %.1f mW of standard cells, %.1f mW of macros" \
  [expr {1e3 * ($logic_total + $macro_total)}] [expr {1e3 * $logic_total}] [expr {1e3 * $macro_total}]]

# Feed points
# Each lands on an M7 strap of its own net, as a square as wide as the strap.
proc feed_points {file net} {
  set points {}
  set stream [open $file r]
  while {[gets $stream line] >= 0} {
    if {[regexp "^sources\\.$net\\s*=\\s*\\\[(.*)\\\]\\s*\$" $line -> body]} {
      foreach {- layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        lappend points [list $layer $x $y]
      }
    }
  }
  close $stream
  return $points
}
proc strap_under {net layer x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
      if {$px >= [$wire xMin] && $px <= [$wire xMax] && $py >= [$wire yMin] && $py <= [$wire yMax]} {
        return [expr {min([$wire xMax] - [$wire xMin], [$wire yMax] - [$wire yMin]) / double($dbu)}]
      }
    }
  }
  return 0
}
if {![file readable $feed_file]} {
  give_up feed_points "$feed_file cannot be read"
}

# Drop on each rail
foreach {net volts} [list VDD $supply VSS 0.0] {
  set points [feed_points $feed_file $net]
  set sources $reports/6_drop_sources_${tag}_$net.csv
  set stream [open $sources w]
  set off_grid 0
  foreach point $points {
    lassign $point layer x y
    set width [strap_under $net $layer $x $y]
    if {$width == 0} {
      incr off_grid
    }
    puts $stream [format "%.3f, %.3f, %.3f, %.2f" $x $y $width $volts]
  }
  close $stream
  if {[llength $points] == 0 || $off_grid > 0} {
    verdict feed_points_$net 0 "[llength $points] points in $feed_file, $off_grid not on a strap of $net"
    continue
  }

  set voltages $reports/6_drop_${tag}_$net.csv
  file delete $voltages
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[catch {analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages} message]} {
    verdict drop_$net 0 "the solver stopped: $message"
    continue
  }
  set worst -1.0
  set where ""
  set nodes 0
  set unparsed 0
  set stream [open $voltages r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set voltage [string trim [lindex $fields end]]
    if {![string is double -strict $voltage]} {
      incr unparsed
      continue
    }
    incr nodes
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where [format "%s at (%.2f, %.2f) um" [string trim [lindex $fields 0]] \
        [string trim [lindex $fields 3]] [string trim [lindex $fields 4]]]
    }
  }
  close $stream
  if {$nodes == 0 || $unparsed > 0} {
    verdict drop_$net 0 "the solver wrote $nodes voltages and $unparsed lines that do not parse"
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  verdict drop_$net [expr {$percent <= $limit_pct}] \
    [format "%.1f mV, %.2f%% of %.1f V (at most %.1f%%), worst %s, %d feed points" \
      [expr {1e3 * $worst}] $percent $supply $limit_pct $where [llength $points]]
}

close $report
puts "$failures failed"
if {$failures > 0} {
  exit 1
}
