# ============================================================================
# extract.tcl   Routed database to SPEF, in a session of its own
# ============================================================================
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
