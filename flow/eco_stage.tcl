# Routed-database ECO as a stage of its own

# Restarts the ECO from the database that detailed routing saved before it, and writes the
# routed database that the fill step reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(SCL_ECO_SPEF)]} { set ::env(SCL_ECO_SPEF) $::env(RESULTS_DIR)/5_2_route_pre_eco.spef }
source $::env(SCL_FLOW)/eco.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
