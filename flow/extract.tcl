# Extraction of a routed database into a SPEF, in a session of its own

source [file dirname [info script]]/openroad.tcl

# Extraction rewrites every wire and drops the router's patches, so it runs
# in its own session and the database is never written from here.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).tmp
file rename -force $::env(EXTRACT_SPEF).tmp $::env(EXTRACT_SPEF)
