# Gated branch balance on the clk_pix tree

source $::env(SCL_FLOW)/sram_clock.tcl
source $::env(SCL_FLOW)/port_clock.tcl

# Return 1 where every load of a net is a register clock pin, 0 where none is, and -1 for a mix
proc clock_branch_leaf {net} {
    set registers 0
    set others 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
            incr registers
        } else {
            incr others
        }
    }
    if {$registers && !$others} { return 1 }
    if {!$registers} { return 0 }
    return -1
}

# Move a pin to another net and estimate both nets again
# A load of the old net is taken off and put back, because the timer recomputes the old
# driver's delay only after a connection. Without it that delay stayed as before the move, 6 ps
# off a full estimate.
proc clock_branch_connect {pin net} {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $net
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $old
        break
    }
    est::estimate_parasitic_net [get_nets [$old getName]]
    est::estimate_parasitic_net [get_nets [$net getName]]
}

# Return the clk_pix register clock pins of the unit that an instance drives
proc clock_branch_registers {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [port_clock_gate_registers $inst] }
    set registers {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend registers [get_pins [[$iterm getInst] getName]/CLK] }
    }
    return $registers
}

# Return the slowest transition at a pin in ps
proc clock_branch_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} { set slew [expr {max($slew, 1e12 * [$vertex slew $edge max])}] }
    }
    return $slew
}

# Print the clk_pix register arrivals at both corners
proc clock_branch_spread {label} {
    sta::worst_slack_cmd max
    set pins {}
    foreach pin [get_pins -hierarchical */CLK] {
        set cell [get_name [get_lib_cells -of_objects [$pin instance]]]
        if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
        lappend pins $pin
    }
    set result {}
    foreach corner {slow fast} {
        set arrivals {}
        foreach pin $pins {
            set arrival [port_clock_arrival $pin clk_pix $corner]
            if {$arrival ne ""} { lappend arrivals $arrival }
        }
        set arrivals [lsort -real $arrivals]
        set count [llength $arrivals]
        set low [lindex $arrivals 0]
        set high [lindex $arrivals end]
        puts [format "Clock balance: %s, %s corner, %d registers, min %.1f, 1%% %.1f, 99%% %.1f, max %.1f, max less min %.1f ps" \
            $label $corner $count $low [lindex $arrivals [expr {int(0.01 * $count)}]] \
            [lindex $arrivals [expr {int(0.99 * $count)}]] $high [expr {$high - $low}]]
        dict set result $corner [list $low $high]
    }
    return $result
}

# Hang one unit on the tree net that brings its registers nearest the target
# The choice follows the port registers' gate choice, with three measured passes and the best
# net kept. Nets whose loads include registers are never candidates, since a leaf buffer hung
# there chains behind another leaf. A move that leaves the unit's input slew above max_slew counts
# as a miss. Where no net within the reach comes inside the limit, the passes are repeated with
# the far reach.
proc clock_branch_attach {unit tree target limit reach far_reach max_slew} {
    lassign $unit inst input registers
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pin [$inst findITerm $input]
    set unit_pin [get_pins [$inst getName]/$input]
    lassign [$inst getLocation] unit_x unit_y
    set start [$pin getNet]
    set kept $start
    set kept_error [expr {abs([port_clock_mean $registers] - $target)}]
    set first $kept_error
    set moves 0
    set tried [dict create [$start getName] 1]
    foreach distance_limit [list $reach $far_reach] {
        if {$kept_error <= $limit} break
        set rate 0.3
        foreach pass {1 2 3} {
            set unit_arrival [port_clock_arrival $unit_pin clk_pix]
            set offset [expr {[port_clock_mean $registers] - $unit_arrival}]
            set best ""
            set best_cost 1e30
            foreach item $tree {
                lassign $item net arrival x y driver
                if {$driver eq [$inst getName] || [dict exists $tried [$net getName]]} continue
                set distance [expr {(abs($x - $unit_x) + abs($y - $unit_y)) / double($micron)}]
                if {$distance > $distance_limit} continue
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
            dict set tried [$net getName] 1
            clock_branch_connect $pin $net
            incr moves
            sta::worst_slack_cmd max
            set distance [expr {(abs($x - $unit_x) + abs($y - $unit_y)) / double($micron)}]
            if {$distance > 5.0} {
                set rate [expr {max(0.0, [port_clock_arrival $unit_pin clk_pix] - [port_clock_arrival [get_pins $driver/Y] clk_pix]) / $distance}]
            }
            set error [expr {abs([port_clock_mean $registers] - $target)}]
            if {[clock_branch_slew $unit_pin] > $max_slew} { set error 1e30 }
            if {$error < $kept_error} {
                set kept $net
                set kept_error $error
            }
        }
    }

    # Go back to the best net measured
    if {[$pin getNet] ne $kept} {
        clock_branch_connect $pin $kept
        incr moves
        sta::worst_slack_cmd max
    }
    puts [format "Clock balance: %s (%d registers) on %s, %+.1f ps off the target, before %.1f ps on %s, %d moves" \
        [$inst getName] [llength $registers] [$kept getName] [expr {[port_clock_mean $registers] - $target}] \
        $first [$start getName] $moves]
    return $moves
}

# Balance the clk_pix gated branches and ungated leaves against one another
# A unit is a clock gate on the clk_pix tree other than an SRAM gate, or a leaf buffer of
# ungated registers. The first sweep aims every unit at the registers' mean arrival. The later
# sweeps aim at the middle of the registers' range, because the units that no net can move set
# both ends, and the port budgets follow the reference register wherever its unit lands.
proc clock_branch_balance {limit reach far_reach sweeps} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set sram_gates [sram_clock_gates]
    set started [clock seconds]
    set moves 0
    sta::worst_slack_cmd max

    # Put registers hung on trunk nets onto the nearest leaf of the same driver
    # A register on a net that also drives leaf buffers is clocked a buffer stage early, 30 ps in
    # the largest gated branch.
    set nets [list [[$block findBTerm clk_pix] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaves {}
        set strays {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
                if {[$output getNet] eq "NULL"} continue
                lappend nets [$output getNet]
                if {[string match BUF* [$master getName]] && [clock_branch_leaf [$output getNet]] == 1} { lappend leaves [$output getNet] }
            } elseif {[$master isSequential] && ![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend strays $iterm
            }
        }
        if {![llength $leaves]} continue
        foreach iterm $strays {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            set best_distance 1e30
            foreach leaf $leaves {
                foreach load [$leaf getITerms] {
                    if {[$load isOutputSignal]} continue
                    lassign [[$load getInst] getLocation] load_x load_y
                    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
                    if {$distance < $best_distance} {
                        set best $leaf
                        set best_distance $distance
                    }
                }
            }
            set pin [get_pins [[$iterm getInst] getName]/CLK]
            set before [port_clock_arrival $pin clk_pix]
            clock_branch_connect $iterm $best
            incr moves
            sta::worst_slack_cmd max
            puts [format "Clock balance: register %s moved from %s to %s, %.1f um away, %.1f ps now %.1f ps" \
                [get_full_name $pin] [$net getName] [$best getName] [expr {$best_distance / double($micron)}] \
                $before [port_clock_arrival $pin clk_pix]]
        }
    }

    # Collect the units
    set units {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            if {[dict exists $sram_gates [$inst getName]]} continue
            set input CLK
        } elseif {[string match BUF* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [clock_branch_leaf $output] != 1} continue
            set input A
        } else {
            continue
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL" || [port_clock_gate $net] ne ""} continue
        if {[port_clock_arrival [get_pins [$inst getName]/$input] clk_pix] eq ""} continue
        set registers [clock_branch_registers $inst]
        if {![llength $registers]} continue
        set clocked 1
        foreach pin $registers {
            if {[port_clock_arrival $pin clk_pix] eq ""} { set clocked 0 }
        }
        if {$clocked} { lappend units [list $inst $input $registers] }
    }

    # Take the worst unit input slew as built as the ceiling for every move
    set max_slew 0.0
    foreach unit $units {
        lassign $unit inst input
        set max_slew [expr {max($max_slew, [clock_branch_slew [get_pins [$inst getName]/$input]])}]
    }
    puts [format "Clock balance: %d units, worst input slew %.1f ps" [llength $units] $max_slew]

    # List the candidate nets, tree nets without register loads
    set tree {}
    foreach item [sram_clock_tree_nets] {
        if {[clock_branch_leaf [lindex $item 0]] == 0} { lappend tree $item }
    }
    puts "Clock balance: [llength $tree] clk_pix tree nets to choose from"

    # Sweep the units that lie off the target
    set target [lindex [port_clock_means clk_pix] 0]
    set range [clock_branch_spread "as built"]
    for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
        if {$sweep > 1} { set target [expr {([tcl::mathop::+ {*}[dict get $range slow]]) / 2.0}] }
        puts [format "Clock balance: sweep %d, target %.1f ps" $sweep $target]
        set moved 0
        foreach unit $units {
            lassign $unit inst input registers
            if {abs([port_clock_mean $registers] - $target) <= $limit} continue
            incr moves [clock_branch_attach $unit $tree $target $limit $reach $far_reach $max_slew]
            incr moved
        }
        set range [clock_branch_spread "sweep $sweep, $moved units"]
    }
    puts [format "Clock balance: %d moves in %d s" $moves [expr {[clock seconds] - $started}]]
}
