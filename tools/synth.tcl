# Flat synthesis of neston_iqc at the slow corner, run as: gatesyn tools/synth.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP neston_iqc]
set platform [setting PLATFORM_DIR build/platform/asap7_m7]
set out [setting SYNTH_DIR build/synth]
set lib_dir $platform/lib/NLDM
file mkdir $out

# Libraries
# LVT comes first and sets the units. SLVT is offered for logic only, so every
# register, latch and clock gate stays LVT. The register files come last.
set libraries {}
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    if {$vt eq "LVT"} { lappend libraries {*}[glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib] }
}
lappend libraries $lib_dir/fakeregfile_32x46.lib $lib_dir/fakeregfile_64x64.lib
read_liberty $libraries

# Cells not to use
# The platform bars the smallest sizes, scan flops and clock gates. We also bar
# every register without a scan twin: DFFHQx4 and DFFLQx4 (Q output), the
# flop with asynchronous set and reset, and the latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Wires of the seven-layer stack
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# Design
set rtl_files [setting RTL_FILES [lsort [glob -nocomplain rtl/*.v rtl/*.sv]]]
if {![llength $rtl_files]} { error "synth.tcl: no RTL files" }
read_rtl -top $top -parameter EST_LANES=[setting EST_LANES 8] $rtl_files

# Registers stay as written, with their own polarity, for the equivalence and
# RTL checks. Units keep their names while logic is optimised across them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {core_rst_n reg_rst_n}
set_keep_hierarchy -all -across
set_thread_count [setting SYNTH_THREADS 8]

read_sdc -read_dir /opt/signoff constraints/neston_iqc.sdc

# Instantiated clock gates stay, including any that is always enabled
set gates [get_cells -hierarchical u_icg]
if {![llength $gates]} { flow_warning "synth.tcl: no clock gate instance u_icg found" }
set_dont_touch $gates

synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
write_netlist -flat -paths $out/$top.v

# Reports
report_results > $out/$top.results.txt
report_cell_usage -flat > $out/$top.cells.txt
report_estimate -path_count 4 > $out/$top.estimate.txt

# Cells and area by unit
set units {}
set area {}
set slvt 0
set total 0
set total_area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [lindex [split $name ./] 0]
    if {![string match u_* $unit]} { set unit (top) }
    dict incr units $unit
    set cell_area [get_property $cell area]
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0.0) + $cell_area}]
    set total_area [expr {$total_area + $cell_area}]
    if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
    incr total
}
set report [open $out/$top.units.txt w]
puts $report [format "%-20s %10s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-20s %10d %12.1f" $unit [dict get $units $unit] [dict get $area $unit]]
}
puts $report [format "%-20s %10d %12.1f" total $total $total_area]
puts $report [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
close $report
