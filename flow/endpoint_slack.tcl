# Worst endpoints of each clock

# Time function mode, as sign-off does
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Take the placement stage's margin from the technology set-up
source $::env(STAGE_MARGINS_FILE)
set margin [dict get $::stage_margins place]

# Write the 200 worst setup endpoints of every clock at every corner
# The caller names the stage in scl_stage. The stage margins are set by comparing these reports
# with the extracted slack of the final run.
set file [file join $::env(REPORTS_DIR) ${scl_stage}_endpoint_slack.tsv]
set channel [open $file w]
puts $channel "stage\tcorner\tclock\tendpoint\tslack_ps\tless_margin_ps"
foreach corner [sta::scenes] {
    foreach clock [all_clocks] {
        set paths [find_timing_paths -path_group [get_name $clock] -scenes $corner \
            -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            puts $channel [format "%s\t%s\t%s\t%s\t%.1f\t%.1f" $scl_stage $corner [get_name $clock] \
                [get_full_name [$path pin]] $slack [expr {$slack - $margin}]]
        }
        if {[llength $paths]} {
            puts [format "Endpoints: %s %s %s worst %.1f ps over %d" $scl_stage $corner [get_name $clock] \
                [sta::time_sta_ui [[lindex $paths 0] slack]] [llength $paths]]
        }
    }
}
close $channel

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
