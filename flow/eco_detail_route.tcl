# Detailed route of the routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCL_ECO_DB) 5_1_grt.sdc

# Take the wires off every signal net, so that the block routes from its guides
# The router finds access points only for the pins of nets without wires. With the untouched
# nets' wires kept, three of the first five ECO attempts of the clean run of 6ada1ba stopped
# with DRT-1231 on a pin of an untouched net after 52 to 65 minutes. From its guides the whole
# block routed in 1 h 38 min at the detailed route stage, with no stop.
# The clock nets that the ECO did not change keep their wires, held fixed (clock_route.tcl).
source $::env(SCL_FLOW)/clock_route.tcl
set frozen [clock_route_freeze]
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    odb::dbWire_destroy $wire
    incr cleared
}
puts "ECO: $cleared nets route again from their guides"

# Route the block
set arguments {-verbose 1}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt {*}$arguments
clock_route_thaw $frozen
if {![design_is_routed]} { utl::error FLW 982 "The ECO left nets unrouted." }

orfs_write_db $::env(RESULTS_DIR)/$::env(SCL_ECO_OUT)
