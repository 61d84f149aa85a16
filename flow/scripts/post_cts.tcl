# CONSTRAINTS AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_AFTER_CTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
