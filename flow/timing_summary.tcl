# Clock and slack summary

# Print the tree, repair and slack figures of a stage
# The flow's constraints leave scan_en and test_mode free, so the slack printed here includes
# shift paths timed at the function-mode periods.
proc timing_summary {stage} {
    set block [ord::get_db_block]

    # Count the tree cells of each clock, following buffers and clock gates from the port
    foreach clock {clk_pix clk_mem clk_ahb} {
        set nets [list [[$block findBTerm $clock] getNet]]
        set buffers 0
        set gates 0
        set sinks 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                    incr buffers
                } elseif {[string match ICG* $master]} {
                    incr gates
                } else {
                    incr sinks
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
        puts [format "Summary %s: %s tree buffers %d, clock gates %d, sinks %d" $stage $clock $buffers $gates $sinks]
    }

    # Count the repair cells by the names the resizer gives them
    set kinds {hold 0 rebuffer 0 split 0 clone 0 wire 0 place 0}
    foreach inst [$block getInsts] {
        if {[regexp {^(hold|rebuffer|split|clone|wire|place)\d} [$inst getName] - kind]} { dict incr kinds $kind }
    }
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} { incr count }
    }
    puts "Summary $stage: instances $count, repair cells $kinds"

    # Report skew and insertion delay at the slow corner
    report_clock_skew -setup -scenes slow -digits 1
    report_clock_latency -scenes slow -digits 1

    # Report setup and hold per clock and corner
    foreach corner {slow fast} {
        foreach clock {clk_pix clk_mem clk_ahb} {
            set line [format "Summary %s: %s %s" $stage $corner $clock]
            foreach {delay label} {max setup min hold} {
                set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
                set total 0.0
                foreach path $paths { set total [expr {$total + [sta::time_sta_ui [$path slack]]}] }
                set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
                set slack [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : "none"}]
                append line [format "  %s WNS %s TNS %.1f failing %d" $label $slack $total [llength $paths]]
            }
            puts $line
        }
    }
}
