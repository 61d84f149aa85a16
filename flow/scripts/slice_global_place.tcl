# AFTER GLOBAL PLACEMENT (slice)
# Scan stitching on the placed flops, then a buffer at every data input's pin.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/slice_port_buffers.tcl
