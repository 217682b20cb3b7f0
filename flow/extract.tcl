# Parasitics of a routed database, in a session of their own

# Extraction orders the wires again and trims some wire ends, so the
# database that it runs on is never written.
source flow/config.tcl
set_thread_count 4

read_db $::env(MLSD_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(MLSD_EXTRACT_SPEF)
