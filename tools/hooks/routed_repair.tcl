# ROUTED REPAIR
# Rounds of repair on extracted wires, each routed and extracted again, and a round that loses is undone. Limits
# and setup come before hold, hold keeps the setup margin, and the clocks of late registers may move.
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
repair_routed_timing -rounds $::env(ECO_ROUNDS) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -hold_margin $::env(ECO_HOLD_MARGIN) -all_gains \
  -hold_args [list -setup_margin $::env(ECO_SETUP_MARGIN)] \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter 32]
# The repair leaves its working parasitics in the session; the steps after it time on a full extraction.
extract_parasitics -for_timing -ext_model_file $rules
