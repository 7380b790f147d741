# Spare list of a layout for the chip's ECO work, written as a table
# (SPARE_LIST): each spare with its cluster, kind, cell, place, and for a
# flop its clock and its chain and place along it (0 next to scan_in)

source $::env(FLOW_DIR)/spare_plan.tcl
source $::env(FLOW_DIR)/clock_root.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain and place of every flop
set chain_of [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  while {1} {
    set flops [lsearch -all -inline -index 0 [next_in_chain $net] flop]
    if {[llength $flops] != 1} break
    set inst [lindex $flops 0 1]
    dict set chain_of [$inst getName] [list $chain $position]
    incr position
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
}

# Spares
set kinds [dict create]
foreach {kind master} $spare_masters {
  dict set kinds $master $kind
}
set stream [open $::env(SPARE_LIST) w]
puts $stream "# spare\tcluster\tkind\tcell\tx_um\ty_um\tclock\tchain\tchain_place"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index] || $kind eq "tie"} continue
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set clock ""
  set chain ""
  set place ""
  if {$kind eq "flop"} {
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_of $name]} {
      error "spare_list: $name is on no chain"
    }
    lassign [dict get $chain_of $name] chain place
  }
  puts $stream [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s" $name $cluster $kind $master \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock $chain $place]
  incr count
}
close $stream
puts "spare_list: $count spares in $::env(SPARE_LIST)"
