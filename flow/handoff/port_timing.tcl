# Timing of every bin port at one corner, as the check of the views reads it

source $::env(FLOW_DIR)/handoff/session.tcl
set corner $::env(HANDOFF_CORNER)
set tag [string tolower $corner]
set work $::env(HANDOFF_WORK)

# Same libraries, parasitics and constraints as the model of this corner.
# A second corner must not be loaded in this session, because its delays
# would then show up in this corner's figures.
read_corner_liberty $platform $corner
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $work/port_timing_$tag.spef
read_extracted_parasitics $platform $spef
read_constraints func $spef 0

# One path for each port, check and edge, each after a line that names it
set inputs [get_ports {bin_in_valid bin_in_start bin_in_data[*]}]
set outputs [get_ports {bin_out_valid bin_out_start bin_out_data[*]}]
set stream [open $work/port_timing_$tag.rpt w]
puts $stream "== corner $corner"
foreach {kind delay side ports} [list setup max from $inputs hold min from $inputs \
    output_late max to $outputs output_early min to $outputs] {
  foreach port $ports {
    foreach edge {rise fall} {
      with_output_to_variable text {
        report_checks -path_delay $delay -${edge}_$side $port -format full_clock_expanded \
          -fields {slew cap} -digits 3
      }
      puts $stream "== $kind [get_full_name $port] $edge"
      puts -nonewline $stream $text
    }
  }
}
close $stream
file delete $spef
