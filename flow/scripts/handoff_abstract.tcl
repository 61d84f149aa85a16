read_db $::env(DB_IN)

# Every layer that the slice routes on is blocked over the whole outline, so the top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
