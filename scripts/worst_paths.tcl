# Worst paths per clock and mode

# Runs under the flow's environment (make run), once per mode. SCL_MODE names the mode, SCL_DB the
# database, SCL_SPEF its extracted parasitics, SCL_PATHS the full report and SCL_EXCERPT the short one.
# In the func mode SCL_CLASSES names the table of clk_pix path classes.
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
set excerpt [open $::env(SCL_EXCERPT) w]
set failures {}
puts $excerpt "== $mode: worst path of each clock, setup at the slow corner and hold at both corners"
foreach clock {clk_pix clk_mem clk_ahb} {
    foreach {corner delay} {slow max slow min fast min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set paths [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            puts $report "== $mode $clock $corner $check: no path"
            puts $excerpt "$clock $corner $check: no path"
            lappend failures "$clock $corner $check has no path"
            continue
        }
        set path [lindex $paths 0]
        puts $excerpt [format "%-7s %-4s %-5s %+7.1f ps  %s -> %s" $clock $corner $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $report "== $mode $clock $corner $check"
        utl::teeStringBegin
        report_checks -path_group $clock -scenes $corner -path_delay $delay -group_path_count 1 \
            -fields {fanout cap slew} -digits 1 -format full
        puts $report [utl::teeStringEnd]
    }
}

# Report the worst path of each clk_pix path class at the slow corner
# A class that matches no cell or no clk_pix path fails the script, since a pattern that has gone
# stale after a netlist change would otherwise drop its class from the report without notice.
proc report_class {name from_patterns to_patterns} {
    upvar report report excerpt excerpt failures failures
    set from [get_cells -quiet $from_patterns]
    set to [get_cells -quiet $to_patterns]
    if {![llength $from] || ![llength $to]} {
        lappend failures "class $name: [expr {[llength $from] ? "end" : "start"}] patterns match no cell"
        return
    }
    set worst ""
    foreach path [find_timing_paths -from $from -to $to -scenes slow -path_delay max -group_path_count 10] {
        if {[get_name [get_property $path startpoint_clock]] ne "clk_pix"} continue
        if {[get_name [get_property $path endpoint_clock]] ne "clk_pix"} continue
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} {
        lappend failures "class $name: no clk_pix path from [llength $from] to [llength $to] cells"
        return
    }

    # Count the cells between the registers
    # Every property is read before report_checks, which frees the paths that were found.
    set slack [get_property $worst slack]
    set endpoint [get_property $worst endpoint]
    set points [get_property $worst points]
    set start [get_full_name [[get_property [lindex $points 0] pin] instance]]
    set end [get_full_name [[get_property [lindex $points end] pin] instance]]
    set cells {}
    foreach point $points {
        set pin [get_property $point pin]
        set instance [get_full_name [$pin instance]]
        if {$instance ne $start && $instance ne $end && [get_property $pin direction] eq "output"} { lappend cells $instance }
    }

    puts $report "== func clk_pix class $name slow setup"
    utl::teeStringBegin
    report_checks -from $from -to $endpoint -scenes slow -path_delay max -fields {fanout cap slew} -digits 1 -format full
    set text [utl::teeStringEnd]
    puts $report $text

    # Take the data path's stage lines from the report, from the launch register's clock pin on
    set lines [split $text "\n"]
    set stages {}
    set inside 0
    foreach line $lines {
        if {[string first "data arrival time" $line] >= 0} break
        if {!$inside} {
            set inside [expr {[string first "$start/" $line] >= 0}]
            continue
        }
        if {[regexp {^\s*\d+\s+\S+\s+\S+\s+(-?[0-9.]+)\s+\S+\s+[\^v]\s+\S+\s+\(} $line - delay]} {
            lappend stages [list $delay [string trim $line]]
        }
    }
    if {[llength $stages] != [llength $cells] + 1} {
        lappend failures "class $name: [llength $stages] stage lines in the report for [llength $cells] cells and the launch register"
        return
    }

    puts $excerpt "\n== func clk_pix class $name, slow corner setup"
    puts $excerpt "from    $from_patterns"
    puts $excerpt "to      $to_patterns"
    puts $excerpt "start   $start"
    puts $excerpt "end     [get_full_name $endpoint]"
    puts $excerpt [format "slack   %+.1f ps, %d cells between the registers" $slack [llength $cells]]
    puts $excerpt "  the three slowest stages, and the totals (fanout, cap fF, slew, delay, time ps):"
    foreach stage [lrange [lsort -real -decreasing -index 0 $stages] 0 2] { puts $excerpt "  [lindex $stage 1]" }
    foreach key {"data arrival time" "data required time" "slack ("} {
        set line [lsearch -inline -glob $lines "*$key*"]
        if {$line eq ""} {
            lappend failures "class $name: no line with $key in the report"
            return
        }
        puts $excerpt "  [string trim $line]"
    }
    puts "worst_paths: class $name [format %+.1f $slack] ps, [llength $cells] cells"
}

if {$mode eq "func"} {
    if {![file exists $::env(SCL_CLASSES)]} { error "worst_paths: class table $::env(SCL_CLASSES) does not exist" }
    set table [open $::env(SCL_CLASSES)]
    set classes 0
    foreach line [split [read $table] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        set fields [split $line "\t"]
        if {[llength $fields] != 3} {
            lappend failures "unparsed class line: $line"
            continue
        }
        report_class {*}$fields
        incr classes
    }
    close $table
    if {!$classes} { lappend failures "no class in $::env(SCL_CLASSES)" }
}

close $report
close $excerpt
foreach failure $failures { puts "worst_paths: FAIL $failure" }
if {[llength $failures]} { error "worst_paths: $mode has [llength $failures] failures" }
puts "worst_paths: $mode written to $::env(SCL_PATHS) and $::env(SCL_EXCERPT)"
