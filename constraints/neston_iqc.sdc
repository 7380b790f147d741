# neston_iqc constraints, in ps and fF

# Mode: func, shift or layout, from SIGNOFF_MODE as a Tcl or environment variable
# The layout flow times func and shift together in mode layout: the func
# clocks and budgets, scan_en left free, and the scan ports and scan_en with
# the shift mode's hold budget, so that placement and repair also fix shift
# hold.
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

# Speed grade: 1500 (1.5 GHz, the 144 GS/s part, default) or 1400 (1.4 GHz),
# from SPEED_GRADE as a Tcl or environment variable. One layout serves both
# grades; the grade sets the core_clk period, the bin port budgets (65% of
# the period outside the block) and every bound that follows the period.
if {[info exists ::SPEED_GRADE]} {
    set grade $::SPEED_GRADE
} elseif {[info exists ::env(SPEED_GRADE)]} {
    set grade $::env(SPEED_GRADE)
} else {
    set grade 1500
}
if {$grade ni {1400 1500}} {
    error "neston_iqc.sdc: unknown speed grade '$grade', expected 1400 or 1500"
}

# Clocks
# The period is the grade's frequency rounded down to the picosecond, and the
# bin ports leave 65% of it outside, rounded down too.
set core_func_period [dict get {1400 714 1500 666} $grade]
set bin_outside [dict get {1400 464 1500 433} $grade]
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
# Functional mode holds scan_en low, so it times only the functional side of
# the scan muxes and clock gates. Shift mode leaves scan_en free and times it
# from its port (below), so its buffer tree to every scan-enable pin and
# clock-gate test-enable pin is checked, and the scan muxes' scan side too.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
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
    set_input_delay {*}$core_outside -max $bin_outside $bin_inputs
    set_input_delay {*}$core_outside -min 0 $bin_inputs
    # The port buffers sit at the pins and drive wires of up to 90 um, whose
    # delay at FF the global-route estimate puts up to 8 ps above the
    # extracted one. The layout flow therefore asks 18 ps more hold at the bin
    # inputs, and the routing stage balances each input on the routed timing.
    if {$mode eq "layout"} {
        set_input_delay {*}$core_outside -min -18 $bin_inputs
    }

    set bin_outputs [get_ports {bin_out_valid bin_out_start bin_out_data[*]}]
    set_output_delay {*}$core_outside -max $bin_outside $bin_outputs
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

    # scan_en has the scan ports' budget on both clocks, since it reaches the
    # scan-enable pins of both clocks' registers and clock gates.
    set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$reg_outside -max [expr {$reg_period / 2}] [get_ports scan_en] -add_delay
    set_input_delay {*}$reg_outside -min 0 [get_ports scan_en] -add_delay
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

    # scan_en gets the shift mode's minimum side on both clocks and no maximum
    # side, so that hold repair sees its paths to the scan-enable and clock-gate
    # test-enable pins, which shift mode times, and asks no setup at the func
    # period. Its hold across the clocks is not checked, as for every crossing.
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
    set_input_delay {*}$reg_outside -min 0 [get_ports scan_en] -add_delay
}

# Functional inputs in shift
# With scan_en free, shift also times the capture cycles of a scan test, in
# which the functional inputs reach their registers. The tester drives them
# as it drives the scan ports, with half the shift period outside, each on
# its own clock.
if {$mode eq "shift"} {
    set core_inputs [get_ports {bin_in_valid bin_in_start bin_in_data[*] core_rst_n}]
    set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set reg_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] reg_rst_n}]
    set_input_delay {*}$reg_outside -max [expr {$reg_period / 2}] $reg_inputs
    set_input_delay {*}$reg_outside -min 0 $reg_inputs
}

# Ports that the mode leaves still
# In the layout flow every port moves. In func the scan ports stand still,
# and in shift the functional outputs, which the tester does not sample.
if {$mode ne "layout"} {
    if {$mode eq "func"} {
        set still_inputs [get_ports {scan_in[*]}]

        # The scan inputs get no budget on a clock; one core_clk period bounds
        # the paths from them.
        set_max_delay $core_func_period -ignore_clock_latency -from $still_inputs

        # Hold is not checked from an input that does not move in this mode.
        set_false_path -hold -from $still_inputs

        set still_outputs [get_ports {scan_out[*]}]
    } else {
        set still_outputs [get_ports {bin_out_* csr_ack csr_rdata[*]}]
    }

    # The still outputs get no budget on a clock either; one core_clk period
    # bounds the paths to them.
    set_max_delay $core_func_period -ignore_clock_latency -to $still_outputs

    # Hold is not checked at an output that nothing samples in this mode.
    set_false_path -hold -to $still_outputs
}

# Crossings between core_clk and reg_clk
# Every crossing is a four-phase handshake through two-flop synchronizers, and
# its data is held until the synchronized level arrives, so only the wire delay
# matters. It is bounded by one core_clk period without clock latency.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The same bound holds from reg_clk to core_clk.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]

# No hold check between the two asynchronous clocks, from core_clk to reg_clk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# nor from reg_clk to core_clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# scan_en in shift
# scan_en reaches the registers and clock gates of both clocks with the budget
# of each (above), and each budget also reaches the other clock's pins, where
# the crossing bound of one func period would count its 5 ns outside. Its
# paths are bounded by one shift period without clock latency instead, since
# scan_en changes at most once a shift period; hold stays clocked.
if {$mode eq "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]

    # The same bound holds at core_clk's registers and clock gates.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks core_clk]
}
