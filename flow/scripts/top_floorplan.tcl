source $::env(FLOW_SCRIPTS)/scan_swap.tcl
source $::env(FLOW_SCRIPTS)/top_pins.tcl
source $::env(FLOW_SCRIPTS)/top_regions.tcl
source $::env(FLOW_SCRIPTS)/top_blockages.tcl
