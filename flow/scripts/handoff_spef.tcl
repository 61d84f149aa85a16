set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(DB_IN)

# ASAP7's rules hold one process corner, so this one file serves every timing corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
