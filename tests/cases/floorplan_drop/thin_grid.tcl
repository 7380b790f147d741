# The floorplan with M6 and M7 straps left only at the feed rows and lines,
# for the drop estimate's negative test

read_db $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines_x {}
foreach x $::feed_x {
  lappend lines_x $x [expr {$x + $::vss_shift}]
}

# Remove the straps of a layer whose centres lie more than 5 um from every
# feed line (M7) or row (M6), with the vias and pin shapes on them.
proc thin_layer {layer feeds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set vertical [expr {$layer eq "M7"}]
  set removed 0
  foreach net {VDD VSS} {
    set spans {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
        set span [expr {$vertical ? [list [$wire xMin] [$wire xMax]] : [list [$wire yMin] [$wire yMax]]}]
        set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2.0 / $dbu}]
        set near 0
        foreach feed $feeds {
          if {abs($centre - $feed) < 5.0} {
            set near 1
          }
        }
        if {!$near} {
          lappend spans $span
          odb::dbSBox_destroy $wire
          incr removed
        }
      }
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        if {$layer ni [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]} continue
        set centre [expr {$vertical ? ([$wire xMin] + [$wire xMax]) / 2 : ([$wire yMin] + [$wire yMax]) / 2}]
        foreach span $spans {
          if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
            odb::dbSBox_destroy $wire
            break
          }
        }
      }
    }
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        if {[[$box getTechLayer] getName] ne $layer} continue
        set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
        foreach span $spans {
          if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
            odb::dbBPin_destroy $pin
            break
          }
        }
      }
    }
  }
  puts "removed $removed $layer straps"
}

thin_layer M7 $lines_x
thin_layer M6 $::feed_y
write_db $::env(THIN_ODB)
