# ----------------------------------------------------------------------------
# eco_check.tcl  Extraction and figures of the ECO's rerouted database
# ----------------------------------------------------------------------------

source flow/load.tcl
set stage_dir $::env(STAGE_DIR)

read_db $::env(ECO_ROUTED)
set ::clock_tree_built 1
read_mode_sdc func
source $platform/setRC.tcl
source flow/eco_lib.tcl

extract $::env(ECO_NAME)
violations
