# SRAM clock placement on the clk_pix tree

# Load the clock arrival procedures that the constraints also use
source /opt/signoff/sdc.tcl

# Find the clock gate of every SRAM, as a dictionary of gate and SRAM names
proc sram_clock_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
        set gate ""
        foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            utl::error FLW 950 "The clock of SRAM [$inst getName] does not come from a clock gate."
        }
        dict set found [$gate getName] [$inst getName]
    }
    return $found
}

# Return the clk_pix arrival at a pin in ps at the slow corner, midway between early and late
proc sram_clock_arrival {pin} {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_pix slow]} { return "" }
    return [expr {[dict get $arrivals clk_pix slow] * 1e12}]
}

# Return the mean clock arrival of the registers that drive an SRAM's inputs
proc sram_register_arrival {sram} {
    set total 0.0
    set count 0
    foreach pin [get_fanin -to [get_pins [get_full_name $sram]/*_in*] -flat -startpoints_only] {
        if {[$pin is_top_level_port] || [$pin port_name] ne "CLK"} continue
        set arrival [sram_clock_arrival $pin]
        if {$arrival eq ""} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} { utl::error FLW 952 "No clocked register drives SRAM [get_full_name $sram]." }
    return [list [expr {$total / $count}] $count]
}

# List the clk_pix tree nets above the clock gates, each with its driver and arrival
# Only buffers are followed, so that no SRAM ends up behind another enable. The delay chains in
# front of SRAM clock gates are left out, since the ECO rebuilds them. A port branch gate hung on
# a chain net in the second ECO round lost its clock when the chain was rebuilt.
proc sram_clock_tree_nets {} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm clk_pix] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
            if {[string match sram_clock_delay_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] eq "NULL"} continue
            set arrival [sram_clock_arrival [get_pins [$inst getName]/Y]]
            if {$arrival eq ""} continue
            lassign [$inst getLocation] x y
            lappend found [list [$output getNet] $arrival $x $y [$inst getName]]
            lappend nets [$output getNet]
        }
    }
    return $found
}

# Connect every SRAM clock gate to the tree net that gives the lead closest to the target
# A net's lead is predicted from its driver's arrival, the wire to the gate at a rate per um and
# the gate's own delay. The first pass guesses the rate and the delay, and each later pass
# measures them on the net chosen before. The update script runs around every change, so that
# the new wire's parasitics count. A second sweep lets every gate see the loads that the others added.
proc sram_clock_attach {lead reach sweeps update} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set tree [sram_clock_tree_nets]
    puts "SRAM clock: [llength $tree] clk_pix tree nets to choose from"
    for {set sweep 1} {$sweep <= $sweeps} {incr sweep} {
        dict for {gate_name sram_name} [sram_clock_gates] {
            set gate [$block findInst $gate_name]
            set pin [$gate findITerm CLK]
            lassign [$gate getLocation] gate_x gate_y
            set sram [get_cells $sram_name]
            set gate_delay 45.0
            set rate 0.3

            # Leave out tree nets beyond the reach while any lies within it
            # A gate hung on a net 190 um away saw 200 ps of clock slew with global-route parasitics.
            set near {}
            foreach item $tree {
                lassign $item net arrival x y
                if {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron) <= $reach} { lappend near $item }
            }
            # Take the current net as the one to keep until a pass measures better
            # A pass predicts from the rate and delay measured on another net, and one such
            # choice with global-route parasitics gave a lead of -71 ps.
            sta::worst_slack_cmd max
            lassign [sram_register_arrival $sram] registers count
            set kept [$pin getNet]
            set kept_error 1e30
            set sram_arrival [sram_clock_arrival [get_pins $sram_name/clk]]
            if {$kept ne "NULL" && $sram_arrival ne ""} { set kept_error [expr {abs($registers - $sram_arrival - $lead)}] }

            foreach pass {1 2 3} {
                lassign [sram_register_arrival $sram] registers count
                set best ""
                set best_cost 1e30
                foreach item $tree {
                    lassign $item net arrival x y driver
                    set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
                    if {$distance > $reach && [llength $near]} continue
                    set arrival [sram_clock_arrival [get_pins $driver/Y]]
                    set predicted [expr {$arrival + $rate * $distance + $gate_delay}]
                    set cost [expr {abs($registers - $lead - $predicted) + 0.1 * $distance}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best $item
                    }
                }
                lassign $best net arrival x y driver
                if {[$pin getNet] ne $net} {
                    uplevel #0 [lindex $update 0]
                    if {[$pin getNet] ne "NULL"} { $pin disconnect }
                    $pin connect $net
                    uplevel #0 [lindex $update 1]
                }
                sta::worst_slack_cmd max
                set sram_arrival [sram_clock_arrival [get_pins $sram_name/clk]]
                set gate_arrival [sram_clock_arrival [get_pins $gate_name/CLK]]
                set gate_delay [expr {$sram_arrival - $gate_arrival}]
                set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($micron)}]
                if {$distance > 5.0} {
                    set rate [expr {max(0.0, $gate_arrival - [sram_clock_arrival [get_pins $driver/Y]]) / $distance}]
                }
                lassign [sram_register_arrival $sram] registers count
                set error [expr {abs($registers - $sram_arrival - $lead)}]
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
                set net $kept
                lassign [sram_register_arrival $sram] registers count
                set sram_arrival [sram_clock_arrival [get_pins $sram_name/clk]]
            }
            puts [format "SRAM clock: sweep %d, %s on %s, registers (%d) at %.1f ps, SRAM at %.1f ps, lead %.1f ps" \
                $sweep $sram_name [$net getName] $count $registers $sram_arrival [expr {$registers - $sram_arrival}]]
        }
    }
}

# Print each SRAM's clock lead over the registers that drive it
proc sram_clock_report {} {
    sta::worst_slack_cmd max
    dict for {gate_name sram_name} [sram_clock_gates] {
        lassign [sram_register_arrival [get_cells $sram_name]] registers count
        set sram_arrival [sram_clock_arrival [get_pins $sram_name/clk]]
        puts [format "SRAM clock lead: %s %.1f ps (registers %.1f ps, SRAM %.1f ps)" \
            $sram_name [expr {$registers - $sram_arrival}] $registers $sram_arrival]
    }
}
