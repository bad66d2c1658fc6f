# Routed-database ECO

# The ECO reads the routed database that SCL_ECO_DB names and the parasitics extracted from it
# in a session of its own, and writes the routed database that SCL_ECO_OUT names.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCL_ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(SCL_FLOW)/timing_summary.tcl
source $::env(SCL_FLOW)/sram_clock.tcl
source $::env(SCL_FLOW)/eco_vt.tcl

# Read the extracted parasitics for both corners
# The kit has one extraction rule set, so both corners read the same SPEF.
if {![file exists $::env(SCL_ECO_SPEF)]} { utl::error FLW 970 "No extracted parasitics in $::env(SCL_ECO_SPEF)." }
foreach corner {slow fast} { read_spef -corner $corner $::env(SCL_ECO_SPEF) }

# Read the constraints again on the routed tree
# The port budgets count from the registers' mean clock arrival, which moves after global
# routing. With the global-route constraints one input path read +6.5 ps here and -9.0 ps at
# sign-off, whose reference register was another one.
set ::clock_tree_built 1
source $::env(SCL_FUNC_SDC)
set_propagated_clock [all_clocks]
sram_clock_report
timing_summary 5_2_route_eco$::env(SCL_ECO_ROUND)_routed

# Balance the clk_mem columns, bring the port branches near the mean and trim the SRAM clock
# leads, then read the constraints again
source $::env(SCL_FLOW)/port_clock.tcl
source $::env(SCL_FLOW)/clock_eco.tcl
clock_mem_balance 8.0
port_branch_tune clk_pix 40.0
sram_gate_tune 50.0
sram_clock_report
source $::env(SCL_FUNC_SDC)
set_propagated_clock [all_clocks]

# Swap flavours for hold, then for setup
# Hold is mended to 3 ps where the cell keeps 30 ps of setup, and setup to 3 ps where the cell
# keeps 15 ps of hold. Sign-off extracts the same wires with the same rules.
set hold_swaps [eco_vt_repair hold 3.0 30.0 6]
set setup_swaps [eco_vt_repair setup 3.0 15.0 6]
puts "ECO: $hold_swaps cells slowed for hold, $setup_swaps sped up for setup"
timing_summary 5_2_route_eco$::env(SCL_ECO_ROUND)
orfs_write_db $::env(RESULTS_DIR)/$::env(SCL_ECO_OUT)

# List what is left for the next round to mend
# A miss of setup or hold at either corner, a slew or capacitance violator, a clk_pix port
# register further than 45 ps from the mean at either corner, or an SRAM clock lead that a delay
# chain can mend is left. Sign-off's port skew limit read 46.3 ps on this design. The reset synchroniser's first stage is left out, since its port
# path is timed without clock latency. The next round is passed over when the file holds the one
# word clean, and the round after it then too.
set open {}
foreach corner {slow fast} {
    foreach {delay label} {max setup min hold} {
        set worst [find_timing_paths -scenes $corner -path_delay $delay -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $worst]} { utl::error FLW 972 "No $label paths at the $corner corner." }
        set slack [sta::time_sta_ui [[lindex $worst 0] slack]]
        if {$slack < 0} { lappend open [format "%s %s %.1f ps at %s" $label $corner $slack \
            [get_full_name [[lindex $worst 0] pin]]] }
    }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} { lappend open "slew or capacitance at $name" }
}
set means [port_clock_means clk_pix]
set ports 0
set reset_loads {}
foreach pin [get_fanout -from [get_ports rst_pix_n] -flat -endpoints_only] {
    if {![$pin is_top_level_port]} { lappend reset_loads [get_full_name [$pin instance]]/CLK }
}
if {![llength $reset_loads]} { utl::error FLW 974 "rst_pix_n reaches no register." }
dict for {name pin} [port_clock_registers] {
    if {$name in $reset_loads} continue
    set offset [port_clock_offset $pin clk_pix $means]
    if {$offset eq ""} continue
    incr ports
    if {abs($offset) > 45.0} { lappend open [format "port register %s %+.1f ps off the mean" $name $offset] }
}
if {$ports == 0} { utl::error FLW 973 "No clk_pix port registers found." }
dict for {gate_name sram_name} [sram_clock_gates] {
    set lead [sram_lead $sram_name]
    set chain [sram_delay_chain [[ord::get_db_block] findInst $gate_name]]
    if {$lead > 60.0 || ($lead < 40.0 && [llength $chain])} {
        lappend open [format "SRAM clock lead %s %.1f ps, outside 40 to 60 ps" $sram_name $lead]
    }
}
set stream [open $::env(RESULTS_DIR)/5_2_route_eco$::env(SCL_ECO_ROUND)_open.txt w]
if {[llength $open]} {
    puts $stream [join $open "\n"]
} else {
    puts $stream clean
}
close $stream
puts "ECO: [llength $open] items left for the next round ($ports clk_pix port registers read)"
foreach item $open { puts "ECO open: $item" }
