# Clock repairs on the routed tree

# Repeat each register leaf at its registers where its buffer stands far from them
# The tree builder left some leaf buffers 40 to 100 um from their registers, across an SRAM
# from the pin channel that holds them, and those leaves routed with up to 200 ps of clock slew.
# Moving the buffer put the long wire on its parent net, which then gave 200 ps more delay at
# global route, so the buffer stays and drives a repeater that is placed among the registers.
# The extraction that the ECO reads has no wire for the new nets, so the next extraction and the
# threshold-voltage ECO judge the timing.
proc clock_leaf_repeat {reach master_name} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 987 "No buffer master $master_name." }
    set repeated 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver NULL
        set sinks {}
        set sum_x 0.0
        set sum_y 0.0
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set sink_master [[$iterm getInst] getMaster]
            if {![$sink_master isSequential] || [string match ICG* [$sink_master getName]]} { set leaf 0; break }
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend sinks $iterm
        }
        if {!$leaf || $driver eq "NULL" || ![llength $sinks]} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set centre_x [expr {$sum_x / [llength $sinks]}]
        set centre_y [expr {$sum_y / [llength $sinks]}]
        lassign [$driver getAvgXY] found x y
        set distance [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / $micron}]
        if {$distance <= $reach} continue

        set repeater [odb::dbInst_create $block $master "[[$driver getInst] getName]_repeat"]
        set leaf_net [odb::dbNet_create $block "[$net getName]_repeat"]
        $leaf_net setSigType CLOCK
        foreach iterm [$repeater getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
            if {[$iterm isOutputSignal]} { $iterm connect $leaf_net }
        }
        foreach iterm $sinks {
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $repeater setLocation [expr {round($centre_x - [$master getWidth] / 2)}] [expr {round($centre_y)}]
        $repeater setPlacementStatus PLACED
        incr repeated
        puts [format "Clock leaf: %s repeated %.1f um away at its %d registers" [$net getName] $distance [llength $sinks]]
    }
    puts "Clock leaf: $repeated leaves repeated at their registers"
    return $repeated
}

# Give every SRAM clock gate the named master
# An ICGx2 beside the SRAM gave 77 ps of clock slew at the SRAM's clock pin.
proc sram_gate_resize {master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 985 "No clock gate master $master_name." }
    dict for {gate_name sram_name} [sram_clock_gates] {
        [$block findInst $gate_name] swapMaster $master
    }
    puts "SRAM clock: gates of [dict size [sram_clock_gates]] SRAMs resized to $master_name"
}

# Return the box around each SRAM clock gate that its neighbours stand in
# The legaliser could not widen one gate among locked neighbours, and a second attempt would
# take it up to 80 um from its SRAM, so the cells beside each gate are left free.
proc sram_gate_boxes {reach} {
    set block [ord::get_db_block]
    set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach gate_name [dict keys [sram_clock_gates]] {
        set box [[$block findInst $gate_name] getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    return $boxes
}

proc sram_gate_neighbour {inst boxes} {
    set box [$inst getBBox]
    foreach gate $boxes {
        lassign $gate x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { return 1 }
    }
    return 0
}

# Move each buffer inside a chain of single clock buffers to the middle of its neighbours
# The clk_pix input chain had its first two BUFx12 in the top row of a pin channel, which took
# the static drop on VSS there to 2.06%. The chain's wire length stays the same.
proc clock_chain_spread {reach} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        set input [$inst findITerm A]
        set output [$inst findITerm Y]
        if {$input eq "NULL" || $output eq "NULL"} continue
        set in_net [$input getNet]
        set out_net [$output getNet]
        if {[llength [$in_net getITerms]] != 2 || [llength [$in_net getBTerms]] || [llength [$out_net getITerms]] != 2} continue
        set ends {}
        foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
            if {[$iterm getInst] ne $inst} { lappend ends $iterm }
        }
        lassign [[lindex $ends 0] getAvgXY] found x0 y0
        lassign [[lindex $ends 1] getAvgXY] found x1 y1
        lassign [$output getAvgXY] found x y
        set middle_x [expr {($x0 + $x1) / 2.0}]
        set middle_y [expr {($y0 + $y1) / 2.0}]
        if {abs($middle_x - $x) + abs($middle_y - $y) <= $reach * $micron} continue
        $inst setLocation [expr {round($middle_x - [[$inst getMaster] getWidth] / 2)}] [expr {round($middle_y)}]
        $inst setPlacementStatus PLACED
        incr moved
        puts [format "Clock chain: %s moved %.1f um to the middle of its neighbours" [$inst getName] \
            [expr {(abs($middle_x - $x) + abs($middle_y - $y)) / $micron}]]
    }
    puts "Clock chain: $moved buffers moved"
    return $moved
}

# Return the mean clk_mem arrival in ps at the registers of one bus column, at one corner
proc clock_mem_column {side corner} {
    set total 0.0
    set count 0
    foreach inst [[[ord::get_db_block] findGroup bus_$side] getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {![llength $pin]} continue
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $arrivals clk_mem $corner]} continue
        set total [expr {$total + [dict get $arrivals clk_mem $corner] * 1e12}]
        incr count
    }
    if {!$count} { utl::error FLW 988 "No clk_mem register found in the $side bus column." }
    return [expr {$total / $count}]
}

# Return the west column's lead over the east one at the slow and the fast corner
proc clock_mem_gaps {} {
    sta::worst_slack_cmd max
    set gaps {}
    foreach corner {slow fast} {
        lappend gaps [expr {[clock_mem_column east $corner] - [clock_mem_column west $corner]}]
    }
    return $gaps
}

# Balance the two bus columns of clk_mem by threshold swaps on their trunks
# Each round takes the first swap that brings the worse corner's gap down: the early column's
# trunk, spine or leaves one flavour slower, or the late column's one flavour faster. The
# flavours' delays scale differently with the corner (three RVT swaps on the west trunk took
# 22.9 ps off the gap at the slow corner and 8.7 ps at the fast one), so a swap that leaves the
# worse corner further off is undone. A swap changes no wire, so the extraction stays valid.
proc clock_mem_balance {limit} {
    set block [ord::get_db_block]
    set order {SL L R}
    set gaps [clock_mem_gaps]
    for {set round 1} {$round <= 20} {incr round} {
        lassign $gaps slow fast
        set worst [expr {max(abs($slow), abs($fast))}]
        puts [format "Clock mem: round %d, west leads east by %.1f ps (slow) and %.1f ps (fast)" $round $slow $fast]
        if {$worst <= $limit} { return }
        set early [expr {$slow + $fast > 0 ? "west" : "east"}]
        set late [expr {$slow + $fast > 0 ? "east" : "west"}]
        set kept 0
        foreach {side step} [list $early 1 $late -1] {
            foreach stage {trunk_1 trunk_2 spine leaf_*} {
                set insts {}
                foreach inst [$block getInsts] {
                    if {[string match clk_mem_${side}_$stage [$inst getName]]} { lappend insts $inst }
                }
                if {![llength $insts]} continue
                set index [lsearch -exact $order [eco_current [[lindex $insts 0] getMaster]]]
                set flavour [lindex $order [expr {$index + $step}]]
                if {$index < 0 || $flavour eq ""} continue
                set masters [lmap inst $insts { [$inst getMaster] getName }]
                foreach inst $insts { $inst swapMaster [eco_flavour [$inst getMaster] $flavour] }
                set trial [clock_mem_gaps]
                if {max(abs([lindex $trial 0]), abs([lindex $trial 1])) < $worst} {
                    puts "Clock mem: [llength $insts] clk_mem_${side}_$stage buffers swapped to $flavour"
                    set gaps $trial
                    set kept 1
                    break
                }
                foreach inst $insts master $masters { $inst swapMaster [[ord::get_db] findMaster $master] }
            }
            if {$kept} break
        }
        if {!$kept} {
            puts [format "Clock mem: no swap brings the columns closer than %.1f ps" $worst]
            return
        }
    }
}

# Return the delay buffers in front of an SRAM clock gate, from the gate back to the tree
proc sram_delay_chain {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![string match sram_clock_delay_* [$driver getName]]} break
        lappend chain $driver
        set net [[$driver findITerm A] getNet]
    }
    return $chain
}

# Take the delay buffers off an SRAM clock gate and return the tree net that it is back on
proc sram_delay_remove {gate} {
    set pin [$gate findITerm CLK]
    set chain [sram_delay_chain $gate]
    if {![llength $chain]} { return [$pin getNet] }
    set tree_net [[[lindex $chain end] findITerm A] getNet]
    set nets {}
    foreach buffer $chain {
        set net [[$buffer findITerm Y] getNet]
        if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
            utl::error FLW 990 "The delay chain net [$net getName] drives more than the chain."
        }
        lappend nets $net
    }
    $pin disconnect
    foreach buffer $chain { odb::dbInst_destroy $buffer }
    foreach net $nets { odb::dbNet_destroy $net }
    $pin connect $tree_net
    return $tree_net
}

# Put a chain of delay buffers in front of an SRAM clock gate, beside the gate
proc sram_delay_insert {gate master length prefix} {
    set block [ord::get_db_block]
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    lassign [$gate getLocation] x y

    # Place the chain on the side of the gate away from its SRAM
    set step [expr {-[$master getWidth]}]
    set start [expr {$x + $step}]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] < $x} {
            set step [$master getWidth]
            set start [expr {$x + [[$gate getMaster] getWidth]}]
        }
    }
    $pin disconnect
    for {set index 1} {$index <= $length} {incr index} {
        set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
        set out_net [odb::dbNet_create $block "${prefix}_${index}_net"]
        $out_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation [expr {$start + ($index - 1) * $step}] $y
        $buffer setPlacementStatus PLACED
        set net $out_net
    }
    $pin connect $net
}

# Return an SRAM's clock lead in ps over the registers that drive it, at the slow corner
proc sram_lead {sram_name} {
    sta::worst_slack_cmd max
    lassign [sram_register_arrival [get_cells $sram_name]] registers count
    return [expr {$registers - [sram_clock_arrival [get_pins $sram_name/clk]]}]
}

# Delay each SRAM whose clock leads its registers by more than the window allows
# The threshold trim of the gate alone left 7 of 12 leads above 60 ps on the release 1.0 run,
# because the register leaves gain more delay than the short SRAM branches once routed. The
# gate gets a chain of buffers beside it, and the chain whose lead comes nearest the target is
# kept. The tree net keeps its route, with a buffer's input in place of the gate's clock pin.
# Once a pin leaves a net, the extraction has no wire to the pin that takes its place, so every
# chain, the gate's present one included, is measured in that state, and each is credited with
# its difference from the present one. A gate with a chain is measured without it too, so that a
# later round can shorten or drop the chain.
proc sram_gate_delay {target low high masters most prefix} {
    set block [ord::get_db_block]
    set inserted 0
    dict for {gate_name sram_name} [sram_clock_gates] {
        set gate [$block findInst $gate_name]
        set lead [sram_lead $sram_name]
        set chain [sram_delay_chain $gate]
        if {$lead >= $low && $lead <= $high} continue
        if {$lead < $low && ![llength $chain]} continue

        # List the chains to measure, the present one first
        set present {}
        if {[llength $chain]} { set present [list [[lindex $chain 0] getMaster] [llength $chain]] }
        set trials [list $present {}]
        foreach master_name $masters {
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} { utl::error FLW 989 "No delay buffer master $master_name." }
            for {set length 1} {$length <= $most} {incr length} { lappend trials [list $master $length] }
        }

        # Measure each chain against the present one
        sram_delay_remove $gate
        set offset ""
        set best $present
        set best_lead $lead
        foreach trial $trials {
            if {[llength $trial]} { sram_delay_insert $gate {*}$trial ${prefix}_trial }
            set measured [sram_lead $sram_name]
            sram_delay_remove $gate
            if {$offset eq ""} {
                set offset [expr {$lead - $measured}]
                continue
            }
            set predicted [expr {$measured + $offset}]
            if {abs($predicted - $target) < abs($best_lead - $target)} {
                set best $trial
                set best_lead $predicted
            }
        }

        # Build the chain that came nearest
        set name ${prefix}_[incr inserted]
        if {[llength $best]} { sram_delay_insert $gate {*}$best $name }
        puts [format "SRAM clock: %s lead %.1f ps, %s, lead %.1f ps predicted" $sram_name $lead \
            [expr {[llength $best] ? "[lindex $best 1] x [[lindex $best 0] getName] in front of its gate" : "no delay buffer"}] \
            $best_lead]
    }
}

# Give each SRAM clock gate, and the delay buffers in front of it, the threshold flavours whose
# clock lead comes nearest the target
# A swap changes no wire, so this trims the leads on the extraction after the routed ECO.
proc sram_gate_tune {target} {
    set block [ord::get_db_block]
    dict for {gate_name sram_name} [sram_clock_gates] {
        set gate [$block findInst $gate_name]
        set chain [sram_delay_chain $gate]
        set chain_masters [lmap buffer $chain { [$buffer getMaster] getName }]
        set chain_flavours [expr {[llength $chain] ? {SL L R} : {{}}}]
        set best [list [eco_current [$gate getMaster]] ""]
        set best_lead ""
        foreach flavour {SL L R} {
            set master [eco_flavour [$gate getMaster] $flavour]
            if {$master ne "NULL"} { $gate swapMaster $master }
            foreach chain_flavour $chain_flavours {
                foreach buffer $chain master_name $chain_masters {
                    set original [[ord::get_db] findMaster $master_name]
                    set swapped [expr {$chain_flavour eq "" ? "NULL" : [eco_flavour $original $chain_flavour]}]
                    $buffer swapMaster [expr {$swapped eq "NULL" ? $original : $swapped}]
                }
                set lead [sram_lead $sram_name]
                if {$best_lead eq "" || abs($lead - $target) < abs($best_lead - $target)} {
                    set best [list $flavour $chain_flavour]
                    set best_lead $lead
                }
            }
        }
        lassign $best flavour chain_flavour
        set master [eco_flavour [$gate getMaster] $flavour]
        if {$master ne "NULL"} { $gate swapMaster $master }
        foreach buffer $chain master_name $chain_masters {
            set original [[ord::get_db] findMaster $master_name]
            set swapped [expr {$chain_flavour eq "" ? "NULL" : [eco_flavour $original $chain_flavour]}]
            $buffer swapMaster [expr {$swapped eq "NULL" ? $original : $swapped}]
        }
        puts [format "SRAM clock: %s gate %s%s, lead %.1f ps" $sram_name $flavour \
            [expr {[llength $chain] ? ", [llength $chain] delay buffers $chain_flavour" : ""}] [sram_lead $sram_name]]
    }
}

# Return the buffers and clock gates below a clock net, and the registers that they reach
proc clock_subtree {net} {
    set cells {}
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend cells $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend cells $inst
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential]} {
                lappend registers [$inst getName]
            }
        }
    }
    return [list $cells $registers]
}

# Return the worst offset from the mean, at either corner, over a list of port register pins
proc port_branch_worst {clock pins} {
    set means [port_clock_means $clock]
    set worst 0.0
    foreach pin $pins { set worst [expr {max($worst, abs([port_clock_offset $pin $clock $means]))}] }
    return $worst
}

# Give each gated branch whose port registers lie off the clock's mean the flavour that brings
# them nearest it
# The gate and the buffers below it take one flavour together. Where that is not enough, the
# buffer that drives the gate joins them, and then every port register below that buffer
# counts. The flavour whose worst port register lies nearest the mean at either corner is kept.
# Moving the skid gate to another tree net found none nearer, and a swap changes no wire, so this
# runs on the extraction.
proc port_branch_tune {clock limit} {
    set block [ord::get_db_block]
    set means [port_clock_means $clock]
    set port_pins {}
    set branches {}
    dict for {name pin} [port_clock_registers] {
        set offset [port_clock_offset $pin $clock $means]
        if {$offset eq ""} continue
        set register [sta::sta_to_db_inst [$pin instance]]
        dict set port_pins [$register getName] $pin
        set gate [port_clock_gate [[$register findITerm CLK] getNet]]
        if {$gate ne "" && abs($offset) > $limit} { dict set branches $gate 1 }
    }
    foreach gate_name [dict keys $branches] {
        set gate [$block findInst $gate_name]
        set driver ""
        foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        set tops [list $gate]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} { lappend tops $driver }
        set kept_worst ""
        foreach top $tops {
            lassign [clock_subtree [[$top findITerm [expr {$top eq $gate ? "GCLK" : "Y"}]] getNet]] cells registers
            set cells [linsert $cells 0 $top]
            set pins {}
            foreach register $registers {
                if {[dict exists $port_pins $register]} { lappend pins [dict get $port_pins $register] }
            }
            set masters [lmap cell $cells { [$cell getMaster] getName }]
            set worst [port_branch_worst $clock $pins]
            if {$worst <= $limit} break

            # Try each flavour on the whole branch
            set best ""
            set best_worst $worst
            foreach flavour {SL L R} {
                foreach cell $cells master $masters {
                    set original [[ord::get_db] findMaster $master]
                    set swapped [eco_flavour $original $flavour]
                    $cell swapMaster [expr {$swapped eq "NULL" ? $original : $swapped}]
                }
                set trial [port_branch_worst $clock $pins]
                puts [format "Port branch: %s with %d cells in %s, worst of %d port registers %.1f ps off the mean" \
                    [$top getName] [llength $cells] $flavour [llength $pins] $trial]
                if {$trial < $best_worst} {
                    set best $flavour
                    set best_worst $trial
                }
            }

            # Keep the best flavour, or the masters as they were
            foreach cell $cells master $masters {
                set original [[ord::get_db] findMaster $master]
                set swapped [expr {$best eq "" ? "NULL" : [eco_flavour $original $best]}]
                $cell swapMaster [expr {$swapped eq "NULL" ? $original : $swapped}]
            }
            puts [format "Port branch: %s kept in %s, worst port register %.1f ps off the mean, before %.1f ps" \
                [$top getName] [expr {$best eq "" ? "its own flavours" : $best}] $best_worst $worst]
            if {$best_worst <= $limit} break
        }
    }
}
