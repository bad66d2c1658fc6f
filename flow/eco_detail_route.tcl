# Detailed route of the routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCL_ECO_DB) 5_1_grt.sdc

# Route again from its guide every net that an earlier attempt stopped on
# The router keeps the wires of the nets that the ECO left alone. Where it tears one of them up
# it can stop with DRT-1231 on a pin of that net, and the net then routes from its guide.
set block [ord::get_db_block]
set reroute_file $::env(RESULTS_DIR)/5_2_route_eco_reroute.txt
if {[file exists $reroute_file]} {
    set channel [open $reroute_file]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 986 "No net on the pin $pin." }
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "ECO: [$net getName] routes again from its guide, for $pin"
    }
}

# Route the changed nets
set arguments {-verbose 1}
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt {*}$arguments
if {![design_is_routed]} { utl::error FLW 982 "The ECO left nets unrouted." }

orfs_write_db $::env(RESULTS_DIR)/$::env(SCL_ECO_OUT)
