# Port register clock placement

# Load the clock arrival procedures that the constraints also use
source /opt/signoff/sdc.tcl

# Return a clock's arrival at a pin in ps, midway between early and late
proc port_clock_arrival {pin clock {corner slow}} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals $clock $corner]} { return "" }
    return [expr {[dict get $arrivals $clock $corner] * 1e12}]
}

# Return the clock's mean register arrival in ps at the slow and the fast corner
proc port_clock_means {clock} {
    sta::worst_slack_cmd max
    set means [lindex [::clock_arrival::measure $clock] 2]
    return [list [expr {[dict get $means slow] * 1e12}] [expr {[dict get $means fast] * 1e12}]]
}

# Return a pin's offset from the mean at the corner where it lies further off
proc port_clock_offset {pin clock means} {
    set worst ""
    foreach corner {slow fast} mean $means {
        set arrival [port_clock_arrival $pin $clock $corner]
        if {$arrival eq ""} { return "" }
        set offset [expr {$arrival - $mean}]
        if {$worst eq "" || abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

# List the clock pins of the registers that an input port reaches or that reach an output port
# The test controls are left out, since the functional mode holds them.
proc port_clock_registers {} {
    set found {}
    set clocks {scan_en test_mode}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
    }
    foreach port [all_inputs] {
        if {[get_full_name $port] in $clocks} continue
        foreach pin [get_fanout -from $port -flat -endpoints_only] {
            if {[$pin is_top_level_port]} continue
            set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
            if {[llength $clock_pin]} { dict set found [get_full_name $clock_pin] $clock_pin }
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        if {[$pin is_top_level_port] || [$pin port_name] ne "CLK"} continue
        dict set found [get_full_name $pin] $pin
    }

    # Leave out the clock gates
    dict for {name pin} $found {
        if {[string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} { dict unset found $name }
    }
    return $found
}

# Return the clock gate above a tree net, or an empty string
proc port_clock_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return [$driver getName] }
        if {![string match BUF* $master]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# List the register leaves of the tree, each with its gate, mean register offset and sinks
proc port_clock_leaves {clock means} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set sinks {}
        set total 0.0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [string match ICG* [$master getName]] || [$iterm getMTerm] eq "NULL"} { set leaf 0; break }
            set offset [port_clock_offset [get_pins [[$iterm getInst] getName]/CLK] $clock $means]
            if {$offset eq ""} { set leaf 0; break }
            set total [expr {$total + $offset}]
            lappend sinks [$iterm getInst]
        }
        if {!$leaf || ![llength $sinks]} continue
        lappend leaves [list $net [port_clock_gate $net] [expr {$total / [llength $sinks]}] $sinks]
    }
    return $leaves
}

# Move the port registers that lie too far from the clock's mean arrival to a nearby leaf
# The budgets at the ports count from the mean arrival of the clock's registers, and sign-off
# holds each port register within 5% of the period of it at every corner. Offsets are judged at
# the slow and the fast corner, since a branch that stayed inside the limit at the slow corner
# lay 3 ps outside it at the fast one. A register moves only to a leaf behind
# the same clock gate, within the reach of one of its registers, whose registers lie within the
# limit. Where no leaf serves, the whole gated branch moves, if it is no larger than gate_size
# registers. The update script runs around every change.
proc port_clock_attach {clock limit reach gate_size update} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set means [port_clock_means $clock]
    set mean [lindex $means 0]
    puts [format "Port clock: %s mean register arrival %.1f ps (slow), %.1f ps (fast)" $clock {*}$means]
    set leaves {}
    set moved 0
    dict for {name pin} [port_clock_registers] {
        set offset [port_clock_offset $pin $clock $means]
        if {$offset eq "" || abs($offset) <= $limit} continue
        if {![llength $leaves]} { set leaves [port_clock_leaves $clock $means] }
        set register [sta::sta_to_db_inst [$pin instance]]
        set iterm [$register findITerm CLK]
        set current [$iterm getNet]
        set gate [port_clock_gate $current]
        lassign [$register getLocation] x y

        # Choose the leaf whose registers come nearest the mean, within the reach
        set best ""
        set best_cost [expr {abs($offset)}]
        foreach leaf $leaves {
            lassign $leaf net leaf_gate leaf_offset sinks
            if {$net eq $current || $leaf_gate ne $gate} continue
            set distance 1e30
            foreach sink $sinks {
                lassign [$sink getLocation] sx sy
                set distance [expr {min($distance, (abs($sx - $x) + abs($sy - $y)) / double($micron))}]
            }
            if {$distance > $reach || abs($leaf_offset) > $limit} continue
            set cost [expr {abs($leaf_offset) + 0.2 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $net
            }
        }
        if {$best ne ""} {
            uplevel #0 [lindex $update 0]
            $iterm disconnect
            $iterm connect $best
            uplevel #0 [lindex $update 1]
            sta::worst_slack_cmd max
            incr moved
            set now [port_clock_offset $pin $clock $means]
            puts [format "Port clock: %s at %+.1f ps moved from %s to %s, now %+.1f ps" \
                $name $offset [$current getName] [$best getName] $now]
            set offset $now
        }

        # Note the gate of a register that no leaf brings near enough
        if {abs($offset) > $limit && $gate ne ""} { dict lappend late $gate [list $name $offset] }
        if {abs($offset) > $limit && $gate eq ""} {
            puts [format "Port clock: %s at %+.1f ps has no leaf within %.0f um inside the limit" $name $offset $reach]
        }
    }
    puts "Port clock: $moved registers moved"

    # Move the gate of each branch that still lies too far off
    # The branch is aimed 5 ps inside the limit at the slow corner, where a branch lay 4 ps nearer
    # the mean than at the fast one, so that the input paths into it lose no more setup than
    # they must.
    if {[info exists late]} {
        dict for {gate names} $late {
            set registers [llength [port_clock_gate_registers [$block findInst $gate]]]
            puts "Port clock: gate $gate carries [llength $names] port registers off the mean, of $registers"
            if {$registers > $gate_size} {
                puts "Port clock: gate $gate left, since it carries over $gate_size registers"
                continue
            }
            set target [expr {$mean + ($limit - 5.0) * ([lindex $names 0 1] > 0 ? 1 : -1)}]
            port_clock_gate_attach [$block findInst $gate] $target $reach $update
        }
    }
}

# Return the registers behind a clock gate, through buffers
proc port_clock_gate_registers {gate} {
    set registers {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend registers [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $registers
}

# Return the mean clk_pix arrival at a list of pins in ps
proc port_clock_mean {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [port_clock_arrival $pin clk_pix]}] }
    return [expr {$total / [llength $pins]}]
}

# Hang a clock gate on the clk_pix tree net that brings its registers nearest a target arrival
# The prediction and the passes follow the SRAM gates' choice, and the best net measured is kept.
# Such a branch came 75 ps after the mean, and its registers have 330 ps of setup slack from the
# SRAM, so an earlier clock costs no setup there.
proc port_clock_gate_attach {gate target reach update} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pin [$gate findITerm CLK]
    set gate_pin [get_pins [$gate getName]/CLK]
    lassign [$gate getLocation] gate_x gate_y
    set registers [port_clock_gate_registers $gate]
    set tree [sram_clock_tree_nets]
    sta::worst_slack_cmd max
    set kept [$pin getNet]
    set kept_error [expr {abs([port_clock_mean $registers] - $target)}]
    set start $kept_error
    set rate 0.3
    foreach pass {1 2 3} {
        set gate_arrival [port_clock_arrival $gate_pin clk_pix]
        set offset [expr {[port_clock_mean $registers] - $gate_arrival}]
        set best ""
        set best_cost 1e30
        foreach item $tree {
            lassign $item net arrival x y driver
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
            if {$distance > $reach} continue
            set arrival [port_clock_arrival [get_pins $driver/Y] clk_pix]
            set predicted [expr {$arrival + $rate * $distance + $offset}]
            set cost [expr {abs($predicted - $target) + 0.1 * $distance}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $item
            }
        }
        if {$best eq ""} break
        lassign $best net arrival x y driver
        if {[$pin getNet] ne $net} {
            uplevel #0 [lindex $update 0]
            $pin disconnect
            $pin connect $net
            uplevel #0 [lindex $update 1]
        }
        sta::worst_slack_cmd max
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
        if {$distance > 5.0} {
            set rate [expr {max(0.0, [port_clock_arrival $gate_pin clk_pix] - [port_clock_arrival [get_pins $driver/Y] clk_pix]) / $distance}]
        }
        set error [expr {abs([port_clock_mean $registers] - $target)}]
        if {$error < $kept_error} {
            set kept $net
            set kept_error $error
        }
    }

    # Go back to the best net measured
    if {[$pin getNet] ne $kept} {
        uplevel #0 [lindex $update 0]
        $pin disconnect
        $pin connect $kept
        uplevel #0 [lindex $update 1]
        sta::worst_slack_cmd max
    }
    puts [format "Port clock: gate %s on %s, its %d registers %.1f ps off the target, before %.1f ps" \
        [$gate getName] [$kept getName] [llength $registers] [expr {[port_clock_mean $registers] - $target}] $start]
}

# Follow a net through single-load buffers to a scan input
# Returns the first load on the net and the register whose scan input it reaches, or an empty
# list where the path branches or ends elsewhere.
proc port_scan_follow {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set current $iterm
        for {set depth 0} {$depth < 32} {incr depth} {
            set inst [$current getInst]
            if {[[$current getMTerm] getName] eq "SI"} { return [list $iterm $inst] }
            if {![string match BUF* [[$inst getMaster] getName]]} break
            set loads {}
            foreach load [[[$inst findITerm Y] getNet] getITerms] {
                if {![$load isOutputSignal]} { lappend loads $load }
            }
            if {[llength $loads] != 1} break
            set current [lindex $loads 0]
        }
    }
    return {}
}

# Start each scan chain whose first register lies off the clock's mean at a register near it
# A chain's first register takes scan_in, so sign-off holds it to the port skew limit. Chain 0
# began at a register whose leaf came 115 ps after the mean, 138 um from its tree driver. The
# nearest register of the same chain within the limit moves to the head of the chain, and the
# old first register follows it. Only scan inputs change, so the function stays as it was, and
# the hold repair below treats the new scan paths.
proc port_scan_head {clock limit} {
    set block [ord::get_db_block]
    set means [port_clock_means $clock]
    foreach bterm [$block getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set head [port_scan_follow [$bterm getNet]]
        if {![llength $head]} continue
        set first [lindex $head 1]
        set offset [port_clock_offset [get_pins [$first getName]/CLK] $clock $means]
        if {$offset eq "" || abs($offset) <= $limit} continue
        lassign [$first getLocation] first_x first_y

        # Walk the chain for the nearest register inside the limit whose scan output path is its own
        set best ""
        set best_distance 1e30
        set current $first
        for {set count 0} {$count < 5000} {incr count} {
            set next [port_scan_follow [[$current findITerm QN] getNet]]
            if {![llength $next]} break
            set candidate [lindex $next 1]
            set onward [port_scan_follow [[$candidate findITerm QN] getNet]]
            if {[llength $onward] && [[lindex $onward 0] getInst] ne $candidate} {
                set candidate_offset [port_clock_offset [get_pins [$candidate getName]/CLK] $clock $means]
                if {$candidate_offset ne "" && abs($candidate_offset) <= $limit - 10.0} {
                    lassign [$candidate getLocation] x y
                    set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
                    if {$distance < $best_distance} {
                        set best [list $candidate $onward $candidate_offset]
                        set best_distance $distance
                    }
                }
            }
            set current $candidate
        }
        if {$best eq ""} {
            puts "Port scan: [$bterm getName] starts at [$first getName], and no register of its chain lies inside the limit"
            continue
        }

        # Move the register to the head: the port feeds it, it feeds the old head, and its old
        # predecessor feeds its old successor
        lassign $best register onward register_offset
        set port_net [[$first findITerm SI] getNet]
        set before_net [[$register findITerm SI] getNet]
        set register_net [[$register findITerm QN] getNet]
        set onward_load [lindex $onward 0]
        [$register findITerm SI] disconnect
        [$register findITerm SI] connect $port_net
        [$first findITerm SI] disconnect
        [$first findITerm SI] connect $register_net
        $onward_load disconnect
        $onward_load connect $before_net
        puts [format "Port scan: %s now starts at %s (%+.1f ps), %.1f um from %s (%+.1f ps)" [$bterm getName] \
            [$register getName] $register_offset [expr {$best_distance / double([$block getDbUnitsPerMicron])}] \
            [$first getName] $offset]
    }
}
