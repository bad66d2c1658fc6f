# Threshold-voltage ECO on the routed database

# The kit's LVT, RVT and SLVT cells share their footprints and pins, so swapping a cell between
# them changes no wire. Hold misses are mended by slowing cells on the path that have setup slack
# to spare, and setup misses by speeding up cells that have hold slack to spare.

# Return the master of another flavour, or NULL
# The RVT XOR, XNOR and half-adder cells are never taken, because their fast and slow views
# differ in their arcs (STA-1111), and a swap to one stopped the timer.
proc eco_flavour {master flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] - stem current]} { return NULL }
    if {$current eq $flavour} { return NULL }
    if {$flavour eq "R" && [regexp {^(XOR|XNOR|HA)} $stem]} { return NULL }
    return [[ord::get_db] findMaster $stem$flavour]
}

# Return the cell flavour, or an empty string for one without flavours
proc eco_current {master} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] - current]} { return "" }
    return $current
}

# List the launch register and the instances of a path's data arcs
# Capture registers, clock gates, SRAMs and cells that drive a clock net are left alone, so that
# no clock arrival or register check moves. The launch register counts, because a scan input
# is often fed straight from the previous register's output.
proc eco_path_cells {path} {
    set pins [[$path path] pins]
    set first 0
    set launch NULL
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
        set iterm [sta::sta_to_db_pin [lindex $pins $index]]
        if {$iterm eq "NULL"} {
            set first [expr {$index + 1}]
            set launch NULL
        } elseif {[[[$iterm getInst] getMaster] isSequential]} {
            set first [expr {$index + 1}]
            set launch [lindex $pins $index]
        }
    }
    set cells {}
    if {$launch ne "NULL"} {
        set inst [[sta::sta_to_db_pin $launch] getInst]
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
            lappend cells $inst [get_cells -of_objects $launch]
        }
    }
    foreach pin [lrange $pins $first end] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $cells $inst] >= 0} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]} continue
        set clock 0
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { set clock 1 }
        }
        if {$clock} continue
        lappend cells $inst [get_cells -of_objects $pin]
    }
    return $cells
}

# Return the worst slack in ps of a check type at a cell's output pins
proc eco_cell_slack {cell min_max} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_$min_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Swap one cell a path, slower for hold and faster for setup, until no path misses the target
# A cell is taken only where the other check keeps its guard after the swap. The order of the
# flavours is fastest first.
proc eco_vt_repair {check target guard rounds} {
    set order {SL L R}
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::find_timing
        set min_max [expr {$check eq "hold" ? "min" : "max"}]
        set other [expr {$check eq "hold" ? "max" : "min"}]
        set paths [find_timing_paths -path_delay $min_max -slack_max $target \
            -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} break

        # Take the cells of every path before any other query, which frees the paths
        set count [llength $paths]
        set path_cells [lmap path $paths { eco_path_cells $path }]
        set paths {}

        # Choose every swap on the current timing, then make them
        set chosen {}
        foreach cells $path_cells {
            set best NULL
            set best_slack -1e30
            foreach {inst cell} $cells {
                set current [eco_current [$inst getMaster]]
                if {$current eq ""} continue
                set index [lsearch -exact $order $current]
                set index [expr {$check eq "hold" ? $index + 1 : $index - 1}]
                if {$index < 0 || $index >= [llength $order]} continue
                set slack [eco_cell_slack $cell $other]
                if {$slack > $guard && $slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                    set best_flavour [lindex $order $index]
                }
            }
            if {$best eq "NULL" || [dict exists $chosen $best]} continue
            set master [eco_flavour [$best getMaster] $best_flavour]
            if {$master ne "NULL"} { dict set chosen $best $master }
        }
        dict for {inst master} $chosen { $inst swapMaster $master }
        set changed [dict size $chosen]
        puts [format "ECO: %s round %d, %d paths under %.1f ps, %d cells swapped" $check $round $count $target $changed]
        incr swaps $changed
        if {!$changed} break
    }
    return $swaps
}
