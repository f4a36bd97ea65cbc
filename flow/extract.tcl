# ----------------------------------------------------------------------------
# extract.tcl  Parasitic extraction of a routed database
# ----------------------------------------------------------------------------

source flow/load.tcl

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
