# After detailed routing

# Put the clock wires, held fixed during the route, back as routed wires
clock_route_thaw $::clock_route_frozen

# Save the routed database for the ECO stage
# The ECO (make eco) restarts from this copy, so that it can run again without a new route.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
