set_thread_count $::env(THREADS)
read_db $::env(IN_DB)

# The kit has one set of extraction rules, so every corner's parasitics come from it.
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(OUT_SPEF)
