# ROUTED TIMING OF THE ECO
# The ECO's threshold swap times the routed top on its own extracted wires at both corners.
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
