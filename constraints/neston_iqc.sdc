# neston_iqc constraints, in ps and fF

# Mode: func, shift or layout, from SIGNOFF_MODE as a Tcl or environment variable
# The layout flow times func and shift together in mode layout: the func
# clocks and budgets, scan_en left free, and the scan ports with the shift
# mode's hold budget, so that placement and repair also fix shift hold.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift layout}} {
    error "neston_iqc.sdc: unknown mode '$mode', expected func, shift or layout"
}

# Clocks
set core_func_period 714
if {$mode ne "shift"} {
    set core_period $core_func_period
    set reg_period 5000
} else {
    set core_period 10000
    set reg_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# After clock tree synthesis
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Functional mode holds scan_en low and shift mode holds it high, so each mode
# times only its own side of the scan muxes and clock gates.
if {$mode ne "layout"} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have only a typical view, so their delays get 10% each way.
foreach macro {fakeregfile_32x46 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Port drivers and loads
# Ports face a neighbour's port buffer: a BUFx2 drives every input, clocks too,
# and each output sees 4 fF (a BUFx2 input of 0.52 fF and about 18 um of M4).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# core_clk: bin input and output
if {$mode ne "shift"} {
    set bin_inputs [get_ports {bin_in_valid bin_in_start bin_in_data[*]}]
    set_input_delay {*}$core_outside -max 464 $bin_inputs
    set_input_delay {*}$core_outside -min 0 $bin_inputs
    # The port buffers sit at the pins and drive wires of up to 90 um, whose
    # delay at FF the global-route estimate puts up to 8 ps above the
    # extracted one. The layout flow therefore asks 18 ps more hold at the bin
    # inputs, and the routing stage takes off what the routed timing doesn't
    # need on inputs short of setup.
    if {$mode eq "layout"} {
        set_input_delay {*}$core_outside -min -18 $bin_inputs
    }

    set bin_outputs [get_ports {bin_out_valid bin_out_start bin_out_data[*]}]
    set_output_delay {*}$core_outside -max 464 $bin_outputs
    set_output_delay {*}$core_outside -min 0 $bin_outputs

    # core_clk: reset
    # The core reset comes from a register on core_clk outside the block and
    # half the period is left to that side.
    set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
}

# reg_clk: register port
if {$mode ne "shift"} {
    set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
    set_input_delay {*}$reg_outside -max 2250 $csr_inputs
    set_input_delay {*}$reg_outside -min 0 $csr_inputs

    set csr_outputs [get_ports {csr_ack csr_rdata[*]}]
    set_output_delay {*}$reg_outside -max 2250 $csr_outputs
    set_output_delay {*}$reg_outside -min 0 $csr_outputs

    # reg_clk: reset
    # The register-port reset comes from a register on reg_clk and gets half
    # the period outside, as the core reset does.
    set_input_delay {*}$reg_outside -max [expr {$reg_period / 2}] [get_ports reg_rst_n]
    set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
}

# Scan chains: 0 to 14 on core_clk, 15 on reg_clk, half the shift period outside
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
if {$mode eq "shift"} {
    set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_in]
    set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
    set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports $core_scan_out]
    set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

    set_input_delay {*}$reg_outside -max [expr {$reg_period / 2}] [get_ports {scan_in[15]}]
    set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}$reg_outside -max [expr {$reg_period / 2}] [get_ports {scan_out[15]}]
    set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
}

# Scan ports in the layout flow
# At the func periods a shift budget cannot be met, so the maximum side gets
# no outside delay. The minimum side is the shift mode's, so that the chain
# heads are repaired for hold. The chain heads came out 15 ps worse
# after routing than on the placement estimate, so the flow asks 20 ps more.
if {$mode eq "layout"} {
    set_input_delay {*}$core_outside -max 0 [get_ports $core_scan_in]
    set_input_delay {*}$core_outside -min -20 [get_ports $core_scan_in]
    set_output_delay {*}$core_outside -max 0 [get_ports $core_scan_out]
    set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

    set_input_delay {*}$reg_outside -max 0 [get_ports {scan_in[15]}]
    set_input_delay {*}$reg_outside -min -20 [get_ports {scan_in[15]}]
    set_output_delay {*}$reg_outside -max 0 [get_ports {scan_out[15]}]
    set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[15]}]
}

# Ports that the mode leaves still
# In the layout flow every port moves.
if {$mode ne "layout"} {
    if {$mode eq "func"} {
        set still_inputs [get_ports {scan_in[*]}]
        set still_outputs [get_ports {scan_out[*]}]
    } else {
        set still_inputs [get_ports {bin_in_* csr_req csr_we csr_addr[*] csr_wdata[*] core_rst_n reg_rst_n}]
        set still_outputs [get_ports {bin_out_* csr_ack csr_rdata[*]}]
    }
    # The ports of the other mode stand still, so they get no budget on a clock.
    # One core_clk period bounds the paths from those inputs.
    set_max_delay $core_func_period -ignore_clock_latency -from $still_inputs
    # Hold is not checked from an input that does not move in this mode.
    set_false_path -hold -from $still_inputs
    # The same bound holds for the paths to those outputs.
    set_max_delay $core_func_period -ignore_clock_latency -to $still_outputs
    # Hold is not checked at an output that nothing samples in this mode.
    set_false_path -hold -to $still_outputs
}

# Crossings between core_clk and reg_clk
# Every crossing is a four-phase handshake through two-flop synchronizers, and
# its data is held until the synchronized level arrives, so only the wire delay
# matters. It is bounded by one core_clk period without clock latency.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# The same bound from reg_clk to core_clk
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between the two asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# nor the other way round
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
