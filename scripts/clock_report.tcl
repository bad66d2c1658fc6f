# Clock tree report

# Runs under the flow's environment (make run). SCL_DB names the database, by default the final one in
# the results folder. SCL_SPEF_SLOW and SCL_SPEF_FAST give the extracted parasitics of each corner, and
# SCL_PARASITICS=placement takes placement estimates instead. SCL_CLOCK_REPORT names the report file,
# and SCL_SDC_DIR another folder of mode constraints.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set database [expr {[info exists ::env(SCL_DB)] ? $::env(SCL_DB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set estimate [expr {[info exists ::env(SCL_PARASITICS)] && $::env(SCL_PARASITICS) eq "placement"}]
set tag [expr {$estimate ? "  \[placement estimate\]" : ""}]
set constraints [expr {[info exists ::env(SCL_SDC_DIR)] ? $::env(SCL_SDC_DIR) : "$root/constraints"}]
set clocks {clk_pix clk_mem clk_ahb}
set modes {func shift}

# Limits
# clk_pix: 60 ps between any two registers, the clock tree target set for this block, since the
# specification gives no register skew for clk_pix.
# clk_mem: 10 ps between the mean arrivals of the two bus columns (Discovery-SCL specification,
# Clocks, Bus clock).
# SRAM clock lead: 40 to 60 ps ahead of the registers that drive each SRAM, at the slow corner
# (Discovery-SCL specification, Clocks, SRAM clocks).
# Clock pin slew: the constraints' set_max_transition -clock_path, where they set one.
set pixel_spread_limit 60.0
set column_limit 10.0
set lead_min 40.0
set lead_max 60.0

# Measure one corner in one mode
# Each view runs in a session of its own, with one corner's Liberty and parasitics and one mode's
# constraints. The flow loads both corners, but report_clock_skew then gives the worst over them
# unless a call names one, and a mode's constraints cannot be unread to read the other's.
proc measure_view {corner mode output} {
    global database estimate tag clocks root constraints
    global pixel_spread_limit column_limit lead_min lead_max
    set lines {}
    set view "$corner $mode"

    # Load the corner
    # The parasitics come before the constraints, as in the flow, so that the reference register of
    # each port budget is picked by its arrival. The loads that the constraints set are on data
    # outputs, so no clock figure needs the SPEF read again after them.
    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
    read_db $database
    if {$estimate} {
        source $::env(LAYER_PARASITICS_FILE)
        estimate_parasitics -placement
    } else {
        read_spef -corner $corner $::env(SCL_SPEF_[string toupper $corner])
    }

    # Record the clock path slew limits that the constraints set
    # set_max_transition hands each clock limit to set_slew_limit_clk, which has no query command.
    set ::clock_slew_limits {}
    rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
    proc ::sta::set_slew_limit_clk {clock rise_fall path_type min_max slew} {
        if {$path_type eq "clk" && $min_max eq "max"} { dict lappend ::clock_slew_limits [sta::get_name $clock] $slew }
        ::sta::set_slew_limit_clk_recorded $clock $rise_fall $path_type $min_max $slew
    }

    # Read the mode's constraints on the built tree, with the test ports held as sign-off holds them
    unset -nocomplain ::env(SCL_TEST_FREE)
    set ::clock_tree_built 1
    read_sdc $constraints/discovery_scl_$mode.sdc
    set_propagated_clock [all_clocks]

    # Open the clock gates for shift
    # OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves every gated
    # register unclocked in shift. SE is held at 0 on the gates instead, with ENA free.
    if {$mode eq "shift"} {
        suppress_message STA 1521
        set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
        if {[llength $gates]} { set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"] }
    }
    sta::worst_slack_cmd max

    # Collect every sink clock pin with its early, late and mean arrival
    # The mean is midway between early and late, as the constraints' port budgets take it.
    set macros [::clock_arrival::macros]
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} continue
        set early [::clock_arrival::edges $vertex $edge min]
        set late [::clock_arrival::edges $vertex $edge max]
        set kind [expr {[[[$pin instance] cell] name] in $macros ? "macro" : "register"}]
        foreach clock $clocks {
            set low {}
            set high {}
            dict for {key time} $early { if {[lindex $key 0] eq $clock} { lappend low $time } }
            dict for {key time} $late { if {[lindex $key 0] eq $clock} { lappend high $time } }
            if {![llength $low] || ![llength $high]} continue
            set low [expr {1e12 * [tcl::mathfunc::min {*}$low]}]
            set high [expr {1e12 * [tcl::mathfunc::max {*}$high]}]
            set iterm [sta::sta_to_db_pin $pin]
            dict set sinks $clock "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [list $kind $low $high [expr {($low + $high) / 2}]]
        }
    }

    # Walk each tree from its port through buffers, inverters and clock gates
    set block [ord::get_db_block]
    foreach clock $clocks {
        set tree_pins($clock) {}
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
        set nets [list [$port getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                lappend tree_pins($clock) "[$inst getName]/[[$iterm getMTerm] getName]"
                if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} continue
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend tree_pins($clock) "[$inst getName]/[[$other getMTerm] getName]"
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }

    foreach clock $clocks {
        set name "$view $clock"
        if {![dict exists $sinks $clock]} {
            lappend lines "FAIL: $name: no clocked sink$tag"
            continue
        }

        # Insertion delay over every sink, spread over the registers alone
        set insertion_min 1e9
        set insertion_max -1e9
        set registers {}
        dict for {pin item} [dict get $sinks $clock] {
            lassign $item kind low high mean
            set insertion_min [expr {min($insertion_min, $low)}]
            set insertion_max [expr {max($insertion_max, $high)}]
            if {$kind eq "register"} { lappend registers $mean }
        }
        set count [llength $registers]
        if {!$count} {
            lappend lines "FAIL: $name: no clocked register$tag"
            continue
        }
        set register_min [tcl::mathfunc::min {*}$registers]
        set register_max [tcl::mathfunc::max {*}$registers]
        set register_mean [expr {[tcl::mathop::+ {*}$registers] / $count}]
        set spread [expr {$register_max - $register_min}]

        # Path skew as the timer reports it
        # report_clock_skew -clocks fails in this OpenSTA, so the report is asked for one clock directly.
        # It counts SRAM clock pins and clock gate enables too, so it is given for information.
        set skew {}
        foreach check {setup hold} {
            utl::teeStringBegin
            sta::report_clk_skew [get_clocks $clock] [sta::scenes] $check 0 1
            set text [utl::teeStringEnd]
            if {[regexp "(-?\[0-9.\]+) $check skew" $text - value]} { lappend skew $value } else { lappend skew "-" }
        }

        # Worst slew at any pin of the tree, and against the constraints' limit
        set worst 0.0
        set worst_pin "-"
        set over 0
        set limit ""
        if {[dict exists $::clock_slew_limits $clock]} {
            set limit [expr {1e12 * [tcl::mathfunc::min {*}[dict get $::clock_slew_limits $clock]]}]
        }
        foreach pin_name $tree_pins($clock) {
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} continue
            set slew 0.0
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} { set slew [expr {max($slew, 1e12 * [$vertex slew $edge max])}] }
            }
            if {$limit ne "" && $slew > $limit} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin_name
            }
        }

        set worst_pin [string map {\\ {}} $worst_pin]
        lappend lines [format "ROW %-4s %-5s %-7s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6s %6s %6.1f  %s%s" \
            $corner $mode $clock $count $insertion_min $insertion_max $register_min $register_mean $register_max \
            $spread {*}$skew $worst $worst_pin $tag]

        if {$limit eq ""} {
            lappend lines [format "INFO: %s slew: worst %.1f ps at %s, the constraints set no clock path limit%s" \
                $name $worst $worst_pin $tag]
        } else {
            lappend lines [format "%s: %s slew: worst %.1f ps at %s, %d tree pins over the %.1f ps limit%s" \
                [expr {$over ? "FAIL" : "PASS"}] $name $worst $worst_pin $over $limit $tag]
        }

        if {$clock eq "clk_pix"} {
            lappend lines [format "%s: %s register skew: %.1f ps over %d registers (%.1f to %.1f ps), limit %.0f ps%s" \
                [expr {$spread <= $pixel_spread_limit ? "PASS" : "FAIL"}] $name $spread $count \
                $register_min $register_max $pixel_spread_limit $tag]
        }

        # Bus columns of clk_mem, from the registers of each placement group
        if {$clock eq "clk_mem"} {
            set columns {}
            foreach side {west east} {
                set group [$block findGroup bus_$side]
                if {$group eq "NULL"} continue
                set times {}
                foreach inst [$group getInsts] {
                    set inst_name [$inst getName]
                    foreach iterm [$inst getITerms] {
                        set pin_name "$inst_name/[[$iterm getMTerm] getName]"
                        if {[dict exists $sinks clk_mem $pin_name]} { lappend times [lindex [dict get $sinks clk_mem $pin_name] 3] }
                    }
                }
                if {[llength $times]} {
                    dict set columns $side [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
                }
            }
            if {[dict size $columns] != 2} {
                lappend lines "FAIL: $name columns: the bus_west and bus_east groups do not both hold clk_mem registers$tag"
            } else {
                lassign [dict get $columns west] west west_count
                lassign [dict get $columns east] east east_count
                set difference [expr {abs($west - $east)}]
                lappend lines [format "%s: %s columns: mean arrivals differ by %.1f ps (west %.1f ps over %d, east %.1f ps over %d), limit %.0f ps%s" \
                    [expr {$difference <= $column_limit ? "PASS" : "FAIL"}] $name $difference \
                    $west $west_count $east $east_count $column_limit $tag]
            }
        }
    }

    # SRAM clock lead over the registers that drive each SRAM, as the flow places the SRAM clock gates
    if {$corner eq "slow"} {
        source $root/flow/sram_clock.tcl
        if {[catch {sram_clock_gates} gates]} {
            lappend lines "FAIL: $view sram_lead: $gates$tag"
        } else {
            dict for {gate_name sram_name} $gates {
                if {[catch {sram_register_arrival [get_cells $sram_name]} result]} {
                    lappend lines "FAIL: $view sram_lead $sram_name: $result$tag"
                    continue
                }
                lassign $result registers count
                set sram [sram_clock_arrival [get_pins $sram_name/clk]]
                if {$sram eq ""} {
                    lappend lines "FAIL: $view sram_lead $sram_name: no clk_pix arrival at the SRAM clock pin$tag"
                    continue
                }
                set lead [expr {$registers - $sram}]
                lappend lines [format "%s: %s sram_lead %s: %.1f ps (%d registers at %.1f ps, SRAM at %.1f ps), window %.0f to %.0f ps%s" \
                    [expr {$lead >= $lead_min && $lead <= $lead_max ? "PASS" : "FAIL"}] $view $sram_name $lead \
                    $count $registers $sram $lead_min $lead_max $tag]
            }
        }
    }

    set channel [open $output w]
    puts $channel [join $lines \n]
    puts $channel "DONE"
    close $channel
}

# Measure a single view when called for one
if {[info exists ::env(SCL_VIEW)]} {
    measure_view {*}$::env(SCL_VIEW) $::env(SCL_VIEW_OUT)
    exit 0
}

# Print a line of the report, marked where the figures are estimates
proc say {line} {
    global tag output
    if {[string first $tag $line] < 0} { append line $tag }
    lappend output $line
    puts $line
}

# Check the inputs
set report [expr {[info exists ::env(SCL_CLOCK_REPORT)] ? $::env(SCL_CLOCK_REPORT) : "$root/build/clock_report.txt"}]
set work [file rootname $report]
file mkdir $work
set output {}
set lines {}
say "Clock report: $database, [expr {$estimate ? "placement estimates" : "extracted parasitics"}]"
if {![file exists $database]} { lappend lines "FAIL: no database $database" }
if {!$estimate} {
    foreach corner $::env(CORNERS) {
        set variable SCL_SPEF_[string toupper $corner]
        if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
            lappend lines "FAIL: $corner: no SPEF, $variable is not set or names no file"
        }
    }
}

# Run every view, two sessions at a time
set views {}
if {![llength $lines]} {
    foreach corner $::env(CORNERS) {
        foreach mode $modes { lappend views [list $corner $mode] }
    }
}
set pending $views
set running {}
set failed {}
while {[llength $pending] || [llength $running]} {
    if {[llength $pending] && [llength $running] < 2} {
        set pending [lassign $pending view]
        lassign $view corner mode
        set ::env(SCL_VIEW) $view
        set ::env(SCL_VIEW_OUT) $work/${corner}_$mode.txt
        file delete $::env(SCL_VIEW_OUT)
        set log $work/${corner}_$mode.log
        puts "Clock report: measuring $corner in $mode, log $log$tag"
        set channel [open |[list $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 $script >& $log] w]
        lappend running [list $channel $view $log]
        continue
    }
    set running [lassign $running oldest]
    lassign $oldest channel view log
    if {[catch {close $channel}]} {
        lappend lines "FAIL: $view: the session failed, see $log"
        dict set failed $view 1
    }
}

# Gather the views into one table
set rows {}
foreach view $views {
    if {[dict exists $failed $view]} continue
    set file $work/[join $view _].txt
    if {![file exists $file]} {
        lappend lines "FAIL: $view: no figures"
        continue
    }
    set channel [open $file]
    set text [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $text end] ne "DONE"} { lappend lines "FAIL: $view: the figures are incomplete" }
    foreach line [lrange $text 0 end-1] {
        if {[string match "ROW *" $line]} { lappend rows [string range $line 4 end] } else { lappend lines $line }
    }
}
say "Times in ps. Insertion is over every sink, register arrivals are midway between early and late,"
say "spread is the register max less min, and setup and hold are report_clock_skew's figures."
say [format "%-4s %-5s %-7s %6s %7s %7s %7s %7s %7s %6s %6s %6s %6s  %s" \
    corner mode clock regs ins_min ins_max reg_min reg_mean reg_max spread setup hold slew "worst slew pin"]
foreach line [concat $rows {""} $lines] { say $line }
set failures [llength [lsearch -all $lines FAIL:*]]
say [expr {$failures ? "CLOCK REPORT FAIL: $failures failures" : "CLOCK REPORT PASS"}]

set channel [open $report w]
puts $channel [join $output \n]
close $channel
puts "Clock report: written to $report$tag"
exit [expr {$failures ? 1 : 0}]
