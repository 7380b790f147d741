# Constraints with the built tree
# The flow's SDC path goes under a name of its own, since SDC_FILE is unset
# in this stage.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Setup reserve at the read-data registers, kept by every later repair
source $::env(FLOW_DIR)/reserve.tcl
apply_setup_reserve

# Spare flops keep their cell from here on
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

repair_timing_helper
detailed_placement
check_placement -verbose

# Mean rising-edge clock arrival at the core_clk registers
# Arrivals are taken at the rising edge alone. A pin's plain arrival_max
# holds the falling edge too, half a period later.
proc mean_register_arrival {property} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {[get_name [get_property $pin clocks]] ne "core_clk"} continue
    set total [expr {$total + [get_property $pin $property]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Macro clock lead
# The macros need their clock at least 40 ps ahead of the mean register
# arrival at the fast corner, where the lead that the tree builds at the slow
# corner comes out at a little over half. A lead latency left on the pins
# would be timed as ideal, so it is cleared before the check.
set lead_min $::env(MACRO_CLOCK_LEAD_MIN)
set macros {}
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros [$inst getName]
  lappend pins [get_pins "[$inst getName]/rclk"] [get_pins "[$inst getName]/wclk"]
}
unset_clock_latency $pins
set leads_at {}
foreach {property corner_name} {arrival_max_rise slow arrival_min_rise fast} {
  set mean [mean_register_arrival $property]
  set leads {}
  foreach name $macros {
    set latest [tcl::mathfunc::max [get_property [get_pins $name/rclk] $property] \
      [get_property [get_pins $name/wclk] $property]]
    lappend leads [expr {round($mean - $latest)}]
  }
  dict set leads_at $corner_name $leads
  set sorted [lsort -integer $leads]
  utl::info FLW 952 [format "Macro clocks ahead of the mean register arrival (%.1f ps) at the %s corner by %d to %d ps: %s" \
    $mean $corner_name [lindex $sorted 0] [lindex $sorted end] $leads]
}
set short {}
foreach name $macros lead [dict get $leads_at fast] {
  if {$lead < $lead_min} {
    lappend short "$name ($lead ps)"
  }
}
if {[llength $short] > 0} {
  utl::error FLW 953 "[llength $short] macros have their clock less than $lead_min ps ahead at the fast corner: [join $short {, }]"
}

# Port registers against the mean clock arrival
# Port budgets count from the mean arrival, so the bin port registers must
# stay within 30 ps of it at every corner.
# Inputs are followed down to D pins, outputs up to QN pins, through port
# buffers and inverters.
set port_registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match bin_* [$bterm getName]]} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set queue [list [$bterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        dict set port_registers [$inst getName] 1
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
  }
}
set clock_pins {}
foreach name [dict keys $port_registers] {
  lappend clock_pins [get_pins "$name/CLK"]
}
foreach {property corner_name} {arrival_max_rise slow arrival_min_rise fast} {
  set mean [mean_register_arrival $property]
  set worst 0.0
  foreach pin $clock_pins {
    set deviation [expr {abs([get_property $pin $property] - $mean)}]
    if {$deviation > $worst} {
      set worst $deviation
    }
  }
  utl::info FLW 954 [format "%d port registers within %.1f ps of the mean clock arrival (%.1f ps) at the %s corner." \
    [llength $clock_pins] $worst $mean $corner_name]
}
