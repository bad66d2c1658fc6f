# Worst endpoints of a stage database

# SCL_STAGE names the stage (6_final by default) and SCL_PARASITICS gives its parasitics: spef for
# the extracted layout, global_routing or placement for the flow's estimates. The stage's margin
# comes from the technology set-up, and the final layout has none.
set root [file dirname [file dirname [file normalize [info script]]]]
set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(SCL_STAGE)] ? $::env(SCL_STAGE) : "6_final"}]
set parasitics [expr {[info exists ::env(SCL_PARASITICS)] ? $::env(SCL_PARASITICS) : "spef"}]
set database [expr {[info exists ::env(SCL_DB)] ? $::env(SCL_DB) : "$results/$stage.odb"}]
set constraints [expr {[info exists ::env(SCL_SDC)] ? $::env(SCL_SDC) : "$root/constraints/discovery_scl_func.sdc"}]
set table [expr {[info exists ::env(SCL_ENDPOINT_TABLE)] ? $::env(SCL_ENDPOINT_TABLE) : "$::env(REPORTS_DIR)/${stage}_endpoint_slack.tsv"}]
set spef(slow) [expr {[info exists ::env(SCL_SPEF_SLOW)] ? $::env(SCL_SPEF_SLOW) : "$results/6_final.spef"}]
set spef(fast) [expr {[info exists ::env(SCL_SPEF_FAST)] ? $::env(SCL_SPEF_FAST) : "$results/6_final.spef"}]

# Stop on a missing input
file delete $table
set inputs [list database $database constraints $constraints]
if {$parasitics eq "spef"} {
    lappend inputs "slow SPEF" $spef(slow) "fast SPEF" $spef(fast)
} elseif {$parasitics ni {placement global_routing}} {
    puts stderr "stage_endpoint_slack: FAIL: unknown parasitics '$parasitics'"
    exit 1
}
foreach {name path} $inputs {
    if {![file isfile $path]} {
        puts stderr "stage_endpoint_slack: FAIL: no $name $path"
        exit 1
    }
}

# Take the stage margin
switch -glob -- $stage {
    3_* { set key place }
    4_* { set key cts }
    5_1_* { set key grt }
    5_* { set key route }
    6_final { set key "" }
    default {
        puts stderr "stage_endpoint_slack: FAIL: no margin for stage $stage"
        exit 1
    }
}
set margin 0.0
if {$key ne ""} {
    source $::env(STAGE_MARGINS_FILE)
    set margin [dict get $::stage_margins $key]
}

# Load both corners with the stage's parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(LAYER_PARASITICS_FILE)
if {$parasitics eq "spef"} {
    foreach corner [sta::scenes] {
        if {![info exists spef($corner)]} {
            puts stderr "stage_endpoint_slack: FAIL: no SPEF for corner $corner"
            exit 1
        }
        read_spef -corner $corner $spef($corner)
        puts "stage_endpoint_slack: $corner parasitics from $spef($corner)"
    }
} elseif {$parasitics eq "global_routing"} {
    if {![grt::have_routes]} {
        puts stderr "stage_endpoint_slack: FAIL: $database holds no global routes"
        exit 1
    }
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Read the function mode, on the built tree after the clock tree stage
# The parasitics come first, so that the port budgets count from the registers' clock arrival.
# Before the tree the clocks stay ideal, as the flow's placement saw them.
if {$key eq "place"} {
    read_sdc $constraints
} else {
    set ::clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]
}

# Hold the test ports low, as sign-off's function mode does
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Write every setup endpoint of every clock at every corner
# The final table's worst endpoints are looked up in each stage's table, and a stage that listed
# only its own 200 worst missed 137 of the 200 worst extracted clk_pix endpoints at placement.
set channel [open $table.part w]
puts $channel "stage\tcorner\tclock\tendpoint\tslack_ps\tless_margin_ps"
foreach corner [sta::scenes] {
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_group [get_name $clock] -scenes $corner \
            -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            puts stderr "stage_endpoint_slack: FAIL: no setup path for $corner [get_name $clock]"
            exit 1
        }
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            puts $channel [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $stage $corner [get_name $clock] \
                [get_full_name [$path pin]] $slack [expr {$slack - $margin}]]
        }
        puts [format "stage_endpoint_slack: %s %s %s worst %.1f ps over %d endpoints" $stage $corner \
            [get_name $clock] [sta::time_sta_ui [[lindex $paths 0] slack]] [llength $paths]]
    }
}
close $channel
file rename -force $table.part $table
puts "stage_endpoint_slack: wrote $table"
