# Gated branch balance on the routed clk_pix tree

source $::env(SCL_FLOW)/sram_clock.tcl
source $::env(SCL_FLOW)/port_clock.tcl
source $::env(SCL_FLOW)/legalise.tcl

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

# Print the clk_pix register arrivals at both corners and return the slow corner's range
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
    return [dict get $result slow]
}

# List the balance units with their input pin and registers
# A unit is a clock gate on the clk_pix tree other than an SRAM gate, or a leaf buffer of
# ungated registers.
proc clock_branch_units {} {
    set block [ord::get_db_block]
    set sram_gates [sram_clock_gates]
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
    return $units
}

# Return the wire delay per um from a tree net's driver to the units on it, as routed now
# The median over the units more than 10 um from their driver is taken.
proc clock_branch_rate {units} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set rates {}
    foreach unit $units {
        lassign $unit inst input
        set net [[$inst findITerm $input] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($micron)}]
        if {$distance < 10.0} continue
        set delay [expr {[port_clock_arrival [get_pins [$inst getName]/$input] clk_pix] - \
            [port_clock_arrival [get_pins [$driver getName]/Y] clk_pix]}]
        lappend rates [expr {max(0.0, $delay) / $distance}]
    }
    if {![llength $rates]} { utl::error FLW 962 "No clock balance unit lies 10 um or more from its driver." }
    set rates [lsort -real $rates]
    return [lindex $rates [expr {[llength $rates] / 2}]]
}

# Put a clock buffer in front of a unit, beside it
proc clock_branch_pad {inst input master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 963 "No buffer master $master_name." }
    set pin [$inst findITerm $input]
    set net [$pin getNet]
    set index 0
    while {[$block findInst "[$inst getName]_clock_pad$index"] ne "NULL"} { incr index }
    set buffer [odb::dbInst_create $block $master "[$inst getName]_clock_pad$index"]
    set pad_net [odb::dbNet_create $block "[$inst getName]_clock_pad${index}_net"]
    $pad_net setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} { $pad_net setNonDefaultRule [$net getNonDefaultRule] }
    $pin disconnect
    $pin connect $pad_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pad_net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Legalise the new pads with every other cell locked
# Only the pads move, so that no other net is routed again because of them.
proc clock_branch_legalise {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match *_clock_pad* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    legalise_repairs
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Return the mean delay of the pad buffers as measured, or the guess where there are none
proc clock_branch_pad_delay {guess} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_clock_pad* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        set in [port_clock_arrival [get_pins $name/A] clk_pix]
        set out [port_clock_arrival [get_pins $name/Y] clk_pix]
        if {$in eq "" || $out eq ""} continue
        lappend delays [expr {$out - $in}]
    }
    if {![llength $delays]} { return $guess }
    return [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
}

# Return each unit's input net, by unit name
proc clock_branch_nets {units} {
    set nets [dict create]
    foreach unit $units {
        lassign $unit inst input
        dict set nets [$inst getName] [[[$inst findITerm $input] getNet] getName]
    }
    return $nets
}

# Take the last pad buffer off a unit
proc clock_branch_unpad {inst input} {
    set pin [$inst findITerm $input]
    set pad_net [$pin getNet]
    set buffer ""
    foreach iterm [$pad_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match *_clock_pad* [$buffer getName]]} {
        utl::error FLW 964 "[$inst getName] is not driven by a pad buffer."
    }
    set upstream [[$buffer findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $pad_net
    $pin connect $upstream
}

# Put back the units of the last sweep that the change left further off the target or too slow
# Each entry holds the unit's name, the net that it left or the word pad, and its distance from
# the target before the change. A unit never tries again a net or a pad that it gave back.
proc clock_branch_return {changed target max_slew tried_name pads_name} {
    upvar $tried_name tried
    upvar $pads_name pads
    set block [ord::get_db_block]
    set returned 0
    foreach {name previous error} $changed {
        set inst [$block findInst $name]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set pin [$inst findITerm $input]
        set now [expr {abs([port_clock_mean [clock_branch_registers $inst]] - $target)}]
        if {$now < $error - 1.0 && [clock_branch_slew [get_pins $name/$input]] <= $max_slew} continue
        if {$previous eq "pad"} {
            clock_branch_unpad $inst $input
            dict set tried $name pad 1
            dict incr pads $name -1
            if {[dict get $pads $name] == 0} { dict unset pads $name }
        } else {
            dict set tried $name [[$pin getNet] getName] 1
            $pin disconnect
            $pin connect $previous
        }
        incr returned
    }
    return $returned
}

# Balance the clk_pix gated branches and ungated leaves on the routed tree
# Each sweep measures every unit on the global-route parasitics, hangs the units that lie more
# than limit off the target on the tree net whose predicted arrival is nearest, and routes the
# changed nets once. A prediction takes the net driver's arrival, the wire at the rate that the
# routed units show, and the unit's own delay to its registers. Nets that drive registers are
# never candidates, since a leaf buffer hung there chains behind another leaf, nor are the pads'
# nets, which a later sweep can take away. A net takes at most two new units a sweep, since each
# adds load to the others on it. The next sweep measures every move and takes back those that
# gained less than 1 ps or left the unit's input slower than the slowest as built. The update
# script pair runs around each sweep's changes.
proc clock_branch_balance {limit reach far_reach pad_master sweeps update} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set started [clock seconds]
    set moves 0
    sta::worst_slack_cmd max

    set units [clock_branch_units]
    set max_slew 0.0
    foreach unit $units {
        lassign $unit inst input
        set max_slew [expr {max($max_slew, [clock_branch_slew [get_pins [$inst getName]/$input]])}]
    }
    puts [format "Clock balance: %d units, worst input slew %.1f ps" [llength $units] $max_slew]
    set range [clock_branch_spread "as routed"]
    set target [lindex [port_clock_means clk_pix] 0]
    set last {}
    set tried [dict create]
    set pads [dict create]
    set pad_delay 20.0
    set best_spread [expr {[lindex $range 1] - [lindex $range 0]}]
    set best_nets [clock_branch_nets $units]

    for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
        set tree {}
        foreach item [sram_clock_tree_nets] {
            set net [lindex $item 0]
            if {[clock_branch_leaf $net] == 0 && ![string match *_clock_pad* [$net getName]]} { lappend tree $item }
        }
        set rate [clock_branch_rate $units]
        puts [format "Clock balance: sweep %d, target %.1f ps, %d tree nets, wire %.3f ps/um" \
            $sweep $target [llength $tree] $rate]

        # Take back the moves that did not gain
        uplevel #0 [lindex $update 0]
        set returned [clock_branch_return $last $target $max_slew tried pads]
        set last {}

        # Choose a net or a pad for every unit off the target
        # The far reach is searched only for late units that no net within the near reach brings
        # inside the limit, since far wires are slow and late units have nowhere else to go. An
        # early unit gets a buffer in front of it where that comes nearer than any net, and a
        # padded unit moves no more, since its buffer would be left without a load. A change
        # must gain 5 ps on the prediction, so that units do not swap nets back and forth, and
        # the next sweep takes back a pad that did not gain as it takes back a move.
        set moved 0
        set padded 0
        set added [dict create]
        foreach unit $units {
            lassign $unit inst input registers
            set unit_pin [get_pins [$inst getName]/$input]
            set mean [port_clock_mean $registers]
            if {abs($mean - $target) <= $limit} continue
            set offset [expr {$mean - [port_clock_arrival $unit_pin clk_pix]}]
            lassign [$inst getLocation] unit_x unit_y
            set pin [$inst findITerm $input]
            set error [expr {abs($mean - $target)}]
            set best ""
            set best_error $error
            if {![dict exists $pads [$inst getName]]} {
                set reaches [expr {$mean > $target ? [list $reach $far_reach] : [list $reach]}]
                foreach distance_limit $reaches {
                    set best_cost $best_error
                    foreach item $tree {
                        lassign $item net arrival x y driver
                        if {$driver eq [$inst getName] || $net eq [$pin getNet]} continue
                        if {[dict exists $tried [$inst getName] [$net getName]]} continue
                        if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= 2} continue
                        set distance [expr {(abs($x - $unit_x) + abs($y - $unit_y)) / double($micron)}]
                        if {$distance > $distance_limit} continue
                        set predicted [expr {$arrival + $rate * $distance + $offset}]
                        set cost [expr {abs($predicted - $target) + 0.05 * $distance}]
                        if {$cost < $best_cost} {
                            set best_cost $cost
                            set best $item
                            set best_error [expr {abs($predicted - $target)}]
                        }
                    }
                    if {$best_error <= $limit} break
                }
            }
            set pad_error [expr {abs($mean + $pad_delay - $target)}]
            if {$mean < $target - $limit && $pad_error < $best_error && $pad_error + 5.0 < $error \
                && ![dict exists $tried [$inst getName] pad]} {
                clock_branch_pad $inst $input $pad_master
                lappend last [$inst getName] pad $error
                dict incr pads [$inst getName]
                incr padded
            } elseif {$best ne "" && $best_error + 5.0 < $error} {
                lappend last [$inst getName] [$pin getNet] $error
                dict incr added [[lindex $best 0] getName]
                $pin disconnect
                $pin connect [lindex $best 0]
                incr moved
            }
        }
        if {$padded} { clock_branch_legalise }
        uplevel #0 [lindex $update 1]
        incr moves $moved
        set range [clock_branch_spread "sweep $sweep, $moved units moved, $padded padded, $returned returned"]
        set pad_delay [clock_branch_pad_delay $pad_delay]
        set spread [expr {[lindex $range 1] - [lindex $range 0]}]
        if {$spread < $best_spread} {
            set best_spread $spread
            set best_nets [clock_branch_nets $units]
        }
        if {!$moved && !$returned && !$padded} break
    }
    if {[llength $last]} {
        uplevel #0 [lindex $update 0]
        set returned [clock_branch_return $last $target $max_slew tried pads]
        uplevel #0 [lindex $update 1]
        if {$returned} { set range [clock_branch_spread "$returned units returned"] }
    }

    # Go back to the sweep with the least spread
    # Each sweep predicts, so a later one can undo an earlier one's gain. Pads stay, and their
    # units kept their nets since they were padded.
    if {[lindex $range 1] - [lindex $range 0] > $best_spread + 0.5} {
        uplevel #0 [lindex $update 0]
        set restored 0
        dict for {name net_name} $best_nets {
            set inst [$block findInst $name]
            set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set pin [$inst findITerm $input]
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$pin getNet] eq $net || [dict exists $pads $name]} continue
            $pin disconnect
            $pin connect $net
            incr restored
        }
        uplevel #0 [lindex $update 1]
        clock_branch_spread "best sweep restored, $restored units"
    }
    sta::worst_slack_cmd max
    foreach unit $units {
        lassign $unit inst input registers
        set offset [expr {[port_clock_mean $registers] - $target}]
        if {abs($offset) <= $limit} continue
        lassign [$inst getLocation] x y
        puts [format "Clock balance: %s (%d registers) left %+.1f ps off the target on %s, at %.1f %.1f um%s" \
            [$inst getName] [llength $registers] $offset [[[$inst findITerm $input] getNet] getName] \
            [expr {$x / double($micron)}] [expr {$y / double($micron)}] \
            [expr {[dict exists $pads [$inst getName]] ? ", [dict get $pads [$inst getName]] pads" : ""}]]
    }
    puts [format "Clock balance: %d moves in %d s" $moves [expr {[clock seconds] - $started}]]
    return $target
}
