# Routed wire extraction for the ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_grid.odb 5_route.sdc
source [file join [file dirname [info script]] eco_rename.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
