# Hold buffer trim

# Return the slack in ps of the worst path through a buffer's output at one corner, and the delay
# in ps of that path from its driver's input to the buffer's load, or an empty list where no
# constrained path passes the buffer
# Where the driver starts the path, its input is not on the path and no delay is returned.
proc hold_trim_path {buffer scene delay transition} {
    set through [expr {$transition eq "" ? "-through" : "-${transition}_through"}]
    set paths [find_timing_paths $through [get_pins $buffer/Y] -scenes $scene -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    set slack [sta::time_sta_ui [$path slack]]
    set pins {}
    set arrivals {}
    foreach point [get_property $path points] {
        lappend pins [get_full_name [get_property $point pin]]
        lappend arrivals [get_property $point arrival]
    }
    set index [lsearch -exact $pins $buffer/A]
    if {$index < 1 || $index + 2 >= [llength $pins] || [lindex $pins $index+1] ne "$buffer/Y"} {
        utl::error FLW 993 "Hold trim: the worst $delay path through $buffer/Y at the $scene corner does not pass the buffer."
    }
    if {$index == 1} { return [list $slack ""] }
    return [list $slack [expr {[lindex $arrivals $index+2] - [lindex $arrivals $index-2]}]]
}

# Print the worst setup and hold slack of the hold corners
proc hold_trim_slack {label} {
    set slack [dict create]
    dict set slack setup [worst_slack -max -scene slow]
    foreach scene {slow fast} { dict set slack $scene [worst_slack -min -scene $scene] }
    puts [format "Hold trim: %s, worst setup %.1f ps (slow), worst hold %.1f ps (slow), %.1f ps (fast)" \
        $label [dict get $slack setup] [dict get $slack slow] [dict get $slack fast]]
    return $slack
}

# Remove hold buffers that setup needs and hold can spare, one on any path in each pass
# Hold repair ran against clock arrivals that moved later, so buffers that it added early can
# now sit on setup-critical paths with hold slack to spare. A buffer goes when its worst hold
# path at each hold corner, less its rising or falling delay from the driver's input to the
# buffer's load, keeps hold_limit ps. The driver and both wires count as lost, since the new net
# may run straight and load the driver less than the old one. In the first trial, which counted
# the wires alone, the fast hold of pix_data[1] fell to 26.2 ps where 50.7 ps was estimated.
# Two buffers on one path would each spend the same slack, so every hold buffer in the fanin and
# fanout cones of a removed buffer waits for the next pass, which times the block again. Buffers
# at a port are left, because a port's drive is set by its constraints.
proc hold_trim {hold_limit setup_limit passes} {
    set block [ord::get_db_block]
    set start [hold_trim_slack start]
    set total 0

    # Start the wire estimator by a remove_buffers call that removes nothing
    # est::estimate_parasitic_net stopped with signal 11 in a session where no resizer command had
    # run. remove_buffers refuses a logic cell (RSZ-0097), and with no instance at all it would
    # remove every buffer in the block, so the count of instances is checked.
    set logic ""
    foreach inst [$block getInsts] {
        if {[regexp {^_\d+_$} [$inst getName]] && ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            set logic [$inst getName]
            break
        }
    }
    if {$logic eq ""} { utl::error FLW 992 "Hold trim: no logic cell found to start the wire estimator." }
    set count [llength [$block getInsts]]
    remove_buffers $logic
    if {[llength [$block getInsts]] != $count} { utl::error FLW 997 "Hold trim: remove_buffers $logic changed the netlist." }

    for {set pass 1} {$pass <= $passes} {incr pass} {

        # List the hold buffers with one load on a path that wants setup
        set hold_buffers {}
        set candidates {}
        set fanout 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp {^hold\d+$} $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend hold_buffers $name
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} {
                incr fanout
                continue
            }
            if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
            set setup [get_property [get_pins $name/Y] slack_max]
            if {[string is double -strict $setup] && $setup < $setup_limit} { lappend candidates [list $name $setup] }
        }
        if {![llength $hold_buffers]} { utl::error FLW 994 "Hold trim: no hold buffers (hold<N>) in the block." }

        # Choose removals on the current timing, worst setup first
        set chosen {}
        set blocked [dict create]
        set needed 0
        set waiting 0
        foreach candidate [lsort -real -index 1 $candidates] {
            set name [lindex $candidate 0]
            if {[dict exists $blocked $name]} {
                incr waiting
                continue
            }
            set setup [hold_trim_path $name slow max ""]
            if {![llength $setup]} { utl::error FLW 995 "Hold trim: no setup path through $name/Y at the slow corner." }
            if {[lindex $setup 0] >= $setup_limit} continue
            set worst 1e30
            foreach scene {slow fast} {
                foreach transition {rise fall} {
                    set hold [hold_trim_path $name $scene min $transition]
                    if {![llength $hold]} continue
                    lassign $hold slack delay
                    set worst [expr {$delay eq "" ? -1e30 : min($worst, $slack - $delay)}]
                }
            }
            if {$worst == 1e30} { utl::error FLW 996 "Hold trim: no hold path through $name/Y at either corner." }
            if {$worst < $hold_limit} {
                incr needed
                continue
            }
            lappend chosen $name
            puts [format "Hold trim: %s, setup %.1f ps, hold %.1f ps left without it" $name [lindex $setup 0] $worst]
            foreach cell [concat [get_fanin -to [get_pins $name/A] -flat -only_cells] \
                    [get_fanout -from [get_pins $name/Y] -flat -only_cells]] {
                dict set blocked [get_full_name $cell] 1
            }
        }

        # Remove them, then estimate the wires of the driver nets that take over their loads
        # A find_timing_paths -through leaves its pins marked as constrained for the rest of the
        # session, and remove_buffers then refuses their buffers (RSZ-0097). The buffers are taken
        # out in the database instead, keeping the driver's net as remove_buffers does.
        set nets {}
        foreach name $chosen {
            set inst [$block findInst $name]
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            foreach iterm [$inst getITerms] { $iterm disconnect }
            foreach iterm [$output getITerms] {
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            lappend nets [$input getName]
        }
        foreach name $nets { est::estimate_parasitic_net [get_nets $name] }
        set removed [llength $chosen]
        incr total $removed
        puts [format "Hold trim: pass %d, %d hold buffers, %d with one load (%d more), %d under %.0f ps of setup, %d removed, %d needed for hold, %d wait" \
            $pass [llength $hold_buffers] [expr {[llength $hold_buffers] - $fanout}] $fanout [llength $candidates] \
            $setup_limit $removed $needed $waiting]
        hold_trim_slack "after pass $pass"
        if {!$removed} break
    }

    set end [hold_trim_slack end]
    puts [format "Hold trim: %d hold buffers removed, worst setup %.1f to %.1f ps (slow), worst hold %.1f to %.1f ps (slow) and %.1f to %.1f ps (fast)" \
        $total [dict get $start setup] [dict get $end setup] [dict get $start slow] [dict get $end slow] \
        [dict get $start fast] [dict get $end fast]]
    return $total
}
