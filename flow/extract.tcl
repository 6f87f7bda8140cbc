# ==============================================================================
# extract.tcl  Extraction of a routed database in a session of its own
# ==============================================================================

set level $::env(LEVEL)

source flow/platform.tcl
source flow/$level.cfg
load_design $::env(EXTRACT_DB) slow

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
