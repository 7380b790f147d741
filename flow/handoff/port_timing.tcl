# Timing of the ports at one corner, mode and speed grade, as the check of the views reads it

source $::env(FLOW_DIR)/handoff/session.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set grade $::env(HANDOFF_GRADE)
set groups [split $::env(HANDOFF_PORTS) ,]
set tag [string tolower $corner]
set work $::env(HANDOFF_WORK)

# Same libraries, parasitics and mode as the model of this corner, at the
# session's grade. A second corner must not be loaded in this session,
# because its delays would then show up in this corner's figures.
read_corner_liberty $platform $corner
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $work/port_timing_${mode}_${grade}_$tag.spef
read_extracted_parasitics $platform $spef
read_constraints $mode $grade $spef 0

# Inputs and outputs of each group
set group_ports {
  bin {{bin_in_valid bin_in_start bin_in_data[*]} {bin_out_valid bin_out_start bin_out_data[*]}}
  csr {{csr_req csr_we csr_addr[*] csr_wdata[*]} {csr_ack csr_rdata[*]}}
  scan {{scan_in[*] scan_en} {scan_out[*]}}
}

# Clocks of a port
# scan_en has a budget on both clocks and is reported on each, since its
# paths to the other clock's registers are false.
proc port_clocks {name} {
  if {$name eq "scan_en"} {
    return {core_clk reg_clk}
  }
  if {[string match csr_* $name] || $name in {scan_in[15] scan_out[15]}} {
    return reg_clk
  }
  return core_clk
}

# One path for each port, clock, check and edge, each after a line that names it
foreach group $groups {
  lassign [dict get $group_ports $group] input_names output_names
  set inputs [get_ports $input_names]
  set outputs [get_ports $output_names]
  set stream [open $work/port_timing_${group}_${grade}_$tag.rpt w]
  puts $stream "== corner $corner mode $mode grade $grade ports $group"
  foreach {kind delay side ports} [list setup max from $inputs hold min from $inputs \
      output_late max to $outputs output_early min to $outputs] {
    foreach port $ports {
      set name [get_full_name $port]
      foreach clock [port_clocks $name] {
        foreach edge {rise fall} {
          if {$side eq "from"} {
            set ends [list -${edge}_from $port -to [get_clocks $clock]]
          } else {
            set ends [list -from [get_clocks $clock] -${edge}_to $port]
          }
          with_output_to_variable text {
            report_checks -path_delay $delay {*}$ends -format full_clock_expanded \
              -fields {slew cap} -digits 3
          }
          puts $stream "== $kind $name $edge $clock"
          puts -nonewline $stream $text
        }
      }
    }
  }
  close $stream
}
file delete $spef
