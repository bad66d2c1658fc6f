# Clock nets routed first and held fixed

# The clock nets are routed alone, globally and then in detail, with the signal nets held back,
# and balanced on that route. Their wires are then held as special wires, which both routers
# treat as fixed shapes, while the signal nets are routed around them, and put back as routed
# wires at the end of each stage, so that extraction and sign-off read them as ordinary wires.
# A balance judged on the global route of the clock alone came apart once every net was routed
# again, because the clock wires then detoured around the signals.

# Return the clock nets that the routers route
proc clock_route_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

# Hold back every signal net, so that the routers see the clock nets alone, and return them
proc clock_route_hold {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        $net setSpecial
        lappend held $net
    }
    puts "Clock route: [llength $held] signal nets held back, [llength [clock_route_nets]] clock nets to route"
    return $held
}

# Release the signal nets held back
proc clock_route_release {held} {
    foreach net $held { $net clearSpecial }
}

# Extract the routed nets and read their parasitics at both corners
# Only the clock nets have wires when this runs, so the file holds the clock's parasitics.
proc clock_route_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    clock_route_parasitics $spef
}

# Read the clock's extracted parasitics over whatever the estimate gave the clock nets
proc clock_route_parasitics {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Hold every routed clock net's wire as special wires, and return the nets with their wires
# Each segment becomes a rectangle and each via a via of the same kind at the same place. The
# routed wire is detached and kept, to be put back by clock_route_thaw in the same session.
# With pin_vias 0 the vias down to M1 are left out, as the global router does not see them; the
# detailed route keeps them.
proc clock_route_freeze {{pin_vias 1}} {
    set frozen {}
    set shapes 0
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    foreach net [clock_route_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbWirePathItr_begin $itr $wire
        while {[odb::dbWirePathItr_getNextPath $itr $path]} {
            while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[odb::dbShape_isVia $shape]} {
                    lassign [odb::dbShape_getViaXY $shape] x y
                    set via [odb::dbShape_getTechVia $shape]
                    if {$via eq "NULL"} {
                        set via [odb::dbShape_getVia $shape]
                        set bottom [[$via getBottomLayer] getName]
                    } else {
                        set bottom [[$via getBottomLayer] getName]
                    }
                    if {!$pin_vias && $bottom eq "M1"} continue
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                        [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
                }
                incr shapes
            }
        }
        odb::dbWire_detach $wire
        $net setSpecial
        lappend frozen $net $wire
    }
    puts "Clock route: [expr {[llength $frozen] / 2}] clock nets held fixed as $shapes special shapes"
    return $frozen
}

# Put the held clock wires back as routed wires
proc clock_route_thaw {frozen} {
    foreach {net wire} $frozen {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        odb::dbWire_attach $wire $net
    }
    puts "Clock route: [expr {[llength $frozen] / 2}] clock nets routed again as ordinary wires"
}

# Run a placement command with the held clock wires put back as routed wires, and hold them again
# The placement check reads held clock wires on M3 as blocking the cells under them: on the clock
# of 2c198fb it failed 7,414 cells (DPL-0010, then DPL-0033), and with only the held M3 shapes it
# failed the same 7,414, with every other layer held and M3 left out it failed none. The flow's
# placement check and legalisation read routed wires of any net as no blockage, and they read the
# clock's routed wires the same way here. The clock's cells are locked meanwhile (clock_route_lock).
proc clock_route_unheld {command args} {
    clock_route_thaw $::clock_route_frozen
    set code [catch {uplevel 1 [list $command {*}$args]} result options]
    set ::clock_route_frozen [clock_route_freeze 0]
    return -options $options $result
}

# Make the placement check and legalisation run with the clock wires unheld, until unwrapped
proc clock_route_wrap_placement {} {
    foreach command {check_placement detailed_placement} {
        rename ::$command ::clock_route_held_$command
        proc ::$command {args} "clock_route_unheld ::clock_route_held_$command {*}\$args"
    }
}

proc clock_route_unwrap_placement {} {
    foreach command {check_placement detailed_placement} {
        rename ::$command {}
        rename ::clock_route_held_$command ::$command
    }
}

# Lock every cell on a clock net, note its master, and return the locked cells
# A cell that moved or changed size would leave its held clock wire ending off its pin. None is set
# dont_touch, because repair_design stops when it cannot buffer a dont_touch cell's input (RSZ-3006
# on a register's D pin, and on a clock gate's SE pin), so the masters are compared after repair.
proc clock_route_lock {} {
    set locked {}
    set ::clock_route_masters [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getPlacementStatus] ne "PLACED" || [info exists seen([$inst getName])]} continue
            set seen([$inst getName]) 1
            $inst setPlacementStatus LOCKED
            dict set ::clock_route_masters [$inst getName] [[$inst getMaster] getName]
            lappend locked $inst
        }
    }
    puts "Clock route: [llength $locked] cells on clock nets locked"
    return $locked
}

# List the locked cells whose master repair changed, and return their clock nets
proc clock_route_resized {} {
    set block [ord::get_db_block]
    set nets {}
    set count 0
    dict for {name master} $::clock_route_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set now [[$inst getMaster] getName]
        if {$now eq $master} continue
        incr count
        puts "Clock route: $name changed from $master to $now"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend nets $net }
        }
    }
    puts "Clock route: $count cells on clock nets changed master"
    return [lsort -unique $nets]
}

# Free the cells that clock_route_lock locked
proc clock_route_unlock {locked} {
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Remove the clock buffers that drive nothing, as the balance can leave them
# A buffer whose every load moved to other nets is taken out with its net, and so on up the tree.
proc clock_route_prune {} {
    set block [ord::get_db_block]
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} continue
            set iterms [$net getITerms]
            if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
            set inst [[lindex $iterms 0] getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} continue
            puts "Clock route: [$inst getName] drives nothing and is removed"
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    puts "Clock route: $removed clock buffers without loads removed"
}

# Return every clock net's pins, by net name
proc clock_route_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    }
    return $pins
}

# Note the clock nets' pins, so that later changes can be found
proc clock_route_mark {} {
    set ::clock_route_snapshot [clock_route_pins]
    set ::clock_route_changed [dict create]
}

# Estimate the clock nets whose pins changed since the last call, and keep the extraction for the rest
# The changed nets read the global route's estimate until clock_route_redetail routes them again.
proc clock_route_estimate_changed {} {
    set now [clock_route_pins]
    set estimated 0
    dict for {name pins} $now {
        if {[dict exists $::clock_route_snapshot $name] && [dict get $::clock_route_snapshot $name] eq $pins} continue
        est::estimate_parasitic_net [sta::find_net $name]
        dict set ::clock_route_changed $name 1
        incr estimated
    }
    dict for {name pins} $::clock_route_snapshot {
        if {![dict exists $now $name]} { dict unset ::clock_route_changed $name }
    }
    set ::clock_route_snapshot $now
    return $estimated
}

# Route the changed clock nets in detail again and read the new extraction
proc clock_route_redetail {arguments spef} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name [dict keys $::clock_route_changed] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr cleared
    }
    puts "Clock route: $cleared changed clock nets routed in detail again"
    detailed_route {*}$arguments
    clock_route_extract $spef
    clock_route_mark
}
