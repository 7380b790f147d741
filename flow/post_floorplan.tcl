# Pins, then scan flops in place of the plain ones

source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

# The flow keeps scan_en free, so that repair gives it a buffer tree and
# times the shift paths for hold. Sign-off holds it by mode.
unset_case_analysis [get_ports scan_en]
