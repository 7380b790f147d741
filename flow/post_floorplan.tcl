# Pins, then scan flops in place of the plain ones

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
