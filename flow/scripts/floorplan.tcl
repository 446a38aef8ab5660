source $::env(FLOW_SCRIPTS)/m7_bands.tcl
source $::env(FLOW_SCRIPTS)/scan_swap.tcl
