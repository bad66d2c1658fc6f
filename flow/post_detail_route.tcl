# After detailed routing

# Save the routed database for the ECO stage
# The ECO runs on its own (make eco) and is not yet part of the flow, because its first run
# left the router with hundreds of thousands of violations.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
