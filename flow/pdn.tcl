# Power grid
# M1 and M2 rails, M4 straps over the rows, M5 to M7 straps over the whole
# core. The macros block M1 to M4 only, so the core's M5 straps run on over
# them and take the current off their M4 rails.

source $::env(FLOW_DIR)/plan.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M4, about a tenth of the tracks for each rail
# Minimum-width straps along the middle of every other row. Wider ones, or
# ones over the rails, block the rails' via stacks up to M5, and there is no
# via between two parallel layers.
add_pdn_stripe -grid core -layer M4 -width 0.024 -pitch 1.08 -spacing 0.516 -offset 0.123

# M5, about a fifth of the tracks for each rail
add_pdn_stripe -grid core -layer M5 -width 0.504 -pitch 3.36 -spacing 1.176 -offset 0.6

# M6, under 15% of the tracks for both rails together
# A VDD and a VSS strap run side by side along every feed row, 0.6 um apart,
# so that both rails have their feed points equally far from the core edges.
set m6_spacing 0.6
set m6_offset [expr {fmod([lindex $::feed_y 0] - $m6_spacing / 2.0 - $::strap_width - $::core_ly + 10 * $::m6_pitch, $::m6_pitch)}]
add_pdn_stripe -grid core -layer M6 -width $::strap_width -pitch $::m6_pitch \
  -spacing $m6_spacing -offset $m6_offset

# M7, under 25% of the tracks for both rails together, with a VDD strap on
# every feed line
set m7_offset [expr {fmod($::feed_x0 - $::core_lx - $::strap_width / 2.0 + 10 * $::m7_pitch, $::m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $::strap_width -pitch $::m7_pitch \
  -spacing [expr {$::m7_pitch / 2.0 - $::strap_width}] -offset $m7_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart and the rule wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro pins to the core's M5 straps
# The macro grid has no straps of its own. With them, the core's M5 straps
# stopped at every macro halo, and the rows next to a macro were fed from
# far along their rails.
define_pdn_grid -name macros -macro -cells {fakeregfile_32x46 fakeregfile_64x64} \
  -voltage_domains CORE -halo {0.54 0.27}
add_pdn_connect -grid macros -layers {M4 M5}
