# Parasitic extraction of a routed database

# SCL_EXTRACT_DB names the database in the results folder and SCL_EXTRACT_SPEF the SPEF to write.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCL_EXTRACT_DB) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SCL_EXTRACT_SPEF)
