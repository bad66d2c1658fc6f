# Worst paths per clock and mode

# Runs under the flow's environment (make run), once per mode. SCL_MODE names the mode, SCL_DB the
# database, SCL_SPEF its extracted parasitics and SCL_PATHS the report file.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(SCL_MODE)
set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {SCL_DB SCL_SPEF} {
    if {![file exists $::env($name)]} { error "worst_paths: $name $::env($name) does not exist" }
}
read_db $::env(SCL_DB)
foreach corner {slow fast} { read_spef -corner $corner $::env(SCL_SPEF) }
unset -nocomplain ::env(SCL_TEST_FREE)
set ::clock_tree_built 1
source $root/constraints/discovery_scl_$mode.sdc
set_propagated_clock [all_clocks]

# Open the clock gates for shift, as the placement check does
if {$mode eq "shift"} {
    set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates]} { set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"] }
}

# Write the worst setup path at the slow corner and the worst hold path at both corners
set report [open $::env(SCL_PATHS) w]
foreach clock {clk_pix clk_mem clk_ahb} {
    foreach {corner delay} {slow max slow min fast min} {
        set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts $report "== $mode $clock $corner [expr {$delay eq "max" ? "setup" : "hold"}]: no path"
            continue
        }
        puts $report "== $mode $clock $corner [expr {$delay eq "max" ? "setup" : "hold"}]"
        utl::teeStringBegin
        report_checks -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1 \
            -fields {fanout cap slew} -digits 1 -format full
        puts $report [utl::teeStringEnd]
    }
}
close $report
puts "worst_paths: $mode written to $::env(SCL_PATHS)"
