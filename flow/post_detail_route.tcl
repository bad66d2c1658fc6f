# After detailed routing

# Save the routed database, then repair what is left on it
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
source $::env(SCL_FLOW)/eco.tcl
