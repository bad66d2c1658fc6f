# Supply repairs on the routed database

# Return the M8 strap boxes of a supply net, lowest first
proc supply_straps {net layer_name} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box getDX] > [$box getDY]} {
                lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
            }
        }
    }
    return [lsort -integer -index 0 $straps]
}

# Return 1 where a supply shape of the net on the layer covers the box
proc supply_covers {net layer_name x0 y0 x1 y1} {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} { return 1 }
        }
    }
    return 0
}

# Add an M8 strap of a supply net along the top of the core
# The M8 pitch of 10.8 um puts the next VSS strap just above the core, so the top 10 um of rows
# reach M8 only through the M5 straps, and a pin channel's top rows read 2.2% of static drop.
# A net gets the strap where the gap above its top strap is within one strap height of a pitch.
# The new strap lies flush with the core's top edge and takes copies of the vias and M6 and M7
# pads of the strap below, moved up by the same distance, wherever the M5 or M9 shape that a
# via lands on reaches that far. Without the pads, the cut enclosures of a stack left notches
# that break the M6 bend rule. When the strap is new, signal wires near its via pads are taken
# off their nets, which then route again from their guides. Shapes already in place are kept,
# so a later round adds only what is missing. It returns the nets so cleared.
proc supply_top_strap {net_name} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { utl::error FLW 990 "No supply net $net_name." }
    set core [$block getCoreArea]
    set straps [supply_straps $net M8]
    if {[llength $straps] < 2} { utl::error FLW 991 "$net_name has fewer than two M8 straps." }
    set added [expr {[lindex $straps end 1] == [$core yMax]}]
    lassign [lindex $straps [expr {$added ? "end-1" : "end"}]] top_y0 top_y1 top_x0 top_x1
    set pitch [expr {$top_y0 - [lindex $straps [expr {$added ? "end-2" : "end-1"}] 0]}]
    set height [expr {$top_y1 - $top_y0}]
    if {!$added && [$core yMax] - $top_y1 < $pitch - $height} {
        puts "Supply: $net_name has an M8 strap within a pitch of the core's top edge"
        return {}
    }
    set shift [expr {[$core yMax] - $top_y1}]

    # Note the shapes already at the new strap
    set existing {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMin] < $top_y0 + $shift || [$box yMax] > $top_y1 + $shift} continue
            set layer [expr {[$box isVia] ? [[$box getBlockVia] getName] : [[$box getTechLayer] getName]}]
            dict set existing [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }

    # Copy the strap, its vias and its pads
    set swire [odb::dbSWire_create $net ROUTED]
    if {!$added} {
        odb::dbSBox_create $swire [[$block getTech] findLayer M8] $top_x0 [expr {$top_y0 + $shift}] \
            $top_x1 [expr {$top_y1 + $shift}] STRIPE
    }
    set pads {}
    set copied 0
    set stacks {}
    foreach old [$net getSWires] {
        if {$old eq $swire} continue
        foreach box [$old getWires] {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$centre < $top_y0 || $centre > $top_y1} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} continue
                set bottom [[$via getBottomLayer] getName]
                set layer [$via getName]
            } else {
                set bottom [[$box getTechLayer] getName]
                set layer $bottom
                if {$bottom ni {M6 M7}} continue
            }
            if {$bottom ni {M5 M6 M7 M8}} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [expr {[$box yMin] + $shift}]
            set y1 [expr {[$box yMax] + $shift}]
            set key [expr {($x0 + $x1) / 2}]
            set middle [expr {$centre + $shift}]
            if {$bottom eq "M8"} {
                if {![supply_covers $net M9 $x0 $middle $x1 $middle]} continue
            } else {
                if {![dict exists $stacks $key]} { dict set stacks $key [supply_covers $net M5 $key $middle $key $middle] }
                if {![dict get $stacks $key]} continue
            }
            if {[dict exists $existing [list $layer $x0 $y0 $x1 $y1]]} continue
            if {[$box isVia]} {
                lassign [$box getViaXY] via_x via_y
                odb::dbSBox_create $swire $via $via_x [expr {$via_y + $shift}] STRIPE
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] $x0 $y0 $x1 $y1 STRIPE
            }
            incr copied
            if {$bottom in {M5 M6 M7}} { lappend pads [list $x0 $y0 $x1 $y1] }
        }
    }
    puts [format "Supply: %s strap on M8 from %.3f to %.3f um, %s, with %d vias and pads added" $net_name \
        [expr {($top_y0 + $shift) / 1000.0}] [expr {($top_y1 + $shift) / 1000.0}] \
        [expr {$added ? "in place" : "added"}] $copied]

    # Clear the signal wires near the new via pads
    # Pads added to a strap already in place differ from its vias' enclosures by a few nm, and the
    # detailed route mends any spacing that they take from a wire.
    if {$added} { return {} }
    set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set band_y0 [expr {$top_y0 + $shift - $margin}]
    set band_y1 [expr {$top_y1 + $shift + $margin}]
    set cleared {}
    foreach signal [$block getNets] {
        if {[$signal isSpecial] || [$signal getWire] eq "NULL"} continue
        set box [$signal getTermBBox]
        if {[$box yMax] < $band_y0 - $margin || [$box yMin] > $band_y1 + $margin} continue
        foreach pad $pads {
            lassign $pad x0 y0 x1 y1
            if {[$box xMax] + $margin >= $x0 && [$box xMin] - $margin <= $x1} {
                lappend cleared $signal
                break
            }
        }
    }
    foreach signal $cleared { odb::dbWire_destroy [$signal getWire] }
    puts "Supply: [llength $cleared] signal nets near the new via pads route again"
    return $cleared
}
