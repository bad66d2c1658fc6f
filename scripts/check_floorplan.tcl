# Floorplan and scan targets

# Runs under the flow's environment (make run). SCL_STAGE names the placed database in the
# results folder, or SCL_DB another one; the starting utilisation is read from the floorplan database.
set stage $::env(SCL_STAGE)
set database [expr {[info exists ::env(SCL_DB)] ? $::env(SCL_DB) : "$::env(RESULTS_DIR)/$stage.odb"}]
set failures {}
set notes {}

proc check {name ok detail} {
    upvar #0 failures failures
    if {$ok} {
        puts "PASS: $name: $detail"
    } else {
        puts "FAIL: $name: $detail"
        lappend failures $name
    }
}

proc verdict {name problems detail} {
    if {[llength $problems]} {
        check $name 0 "[llength $problems] problems, first: [lindex $problems 0]"
    } else {
        check $name 1 $detail
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc width {box} {
    return [expr {[$box xMax] - [$box xMin]}]
}

proc height {box} {
    return [expr {[$box yMax] - [$box yMin]}]
}

proc area_of {inst} {
    set box [$inst getBBox]
    return [expr {[um [width $box]] * [um [height $box]]}]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

proc inside {x y box} {
    expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}
}

# Read the starting utilisation from the floorplan database
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [width $box] * double([height $box])}]
}
set core [$floorplan_block getCoreArea]
set start_utilization [expr {$used / ([width $core] * double([height $core]))}]
set target $::env(SCL_UTILIZATION)
check utilization [expr {abs($start_utilization - $target) <= 0.01}] \
    [format "%.1f%% at the floorplan, target %.1f%%" [expr {100 * $start_utilization}] [expr {100 * $target}]]
odb::dbDatabase_destroy $floorplan_db

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "Check: $stage, [file tail $database]"

# Outline
set aspect [expr {[width $die] / double([height $die])}]
check outline [expr {abs($aspect - $::env(SCL_ASPECT)) <= 0.005 * $::env(SCL_ASPECT)}] \
    [format "die %.3f x %.3f um, %.3f:1 east-west" [um [width $die]] [um [height $die]] $aspect]

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set used [expr {$used + [area_of $inst]}]
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}
puts [format "Check: utilisation %.1f%% after %s, %d cells and %d macros" \
    [expr {100 * $used / ([um [width $core]] * [um [height $core]])}] $stage [llength $cells] [llength $macros]]

# SRAM row: twelve macros, N or FN, flush with the north core edge, facing pairs back to back
set row {}
set bad_orientation {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY}} { lappend bad_orientation "[$inst getName] is [$inst getOrient], not N or FN" }
    lappend row [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getOrient] [$inst getName]]
}
if {[llength $macros] != 12} { lappend bad_orientation "[llength $macros] SRAMs, not 12" }
verdict macro_orientation $bad_orientation "12 SRAMs, each N or FN"
set row [lsort -integer -index 0 $row]
set problems {}
set index 0
foreach macro $row {
    lassign $macro left right bottom top orient name
    if {abs([um [expr {$top - [$core yMax]}]]) > 0.05} { lappend problems "$name is not on the north edge" }
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {$orient ne $expected} { lappend problems "$name is $orient where the pair needs $expected" }
    if {$index > 0} {
        set gap [um [expr {$left - $previous}]]
        if {$index % 2 && abs($gap - 6.5) > 0.5} { lappend problems [format "pin channel before %s is %.2f um" $name $gap] }
        if {!($index % 2) && abs($gap) > 0.001} {
            lappend problems [format "pair before %s is %.3f um away, not abutting" $name $gap]
        }
    }
    set previous $right
    incr index
}
verdict sram_row $problems "six facing pairs on the north edge"

# Keep-outs: rows clear of the SRAM halos, no cell on an SRAM, no blockage to upset the bus columns
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]) - 1}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron]) - 1}]
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
    foreach row_object [$block getRows] {
        if {[overlaps [$row_object getBBox] $keepout]} {
            lappend problems "row [$row_object getName] enters the halo of [$inst getName]"
        }
    }
}
# Global placement is not legal yet, so cells on an SRAM count only once they are legalised
set on_macros 0
foreach inst $cells {
    lassign [$inst getLocation] x y
    foreach macro $macros {
        if {[inside $x $y [$macro getBBox]]} {
            incr on_macros
            if {![string match 3_3* $stage]} { lappend problems "[$inst getName] sits on [$macro getName]" }
        }
    }
}
if {$on_macros && [string match 3_3* $stage]} {
    puts "NOTE: keepouts: $on_macros cells of the global placement sit on SRAMs until legalisation"
}
set blockages [llength [$block getBlockages]]
if {$blockages} { lappend problems "$blockages placement blockages, which global placement counts against the bus columns" }
verdict keepouts $problems "rows clear of the SRAM halos[expr {[string match 3_3* $stage] ? "" : ", no cell on an SRAM"}]"

# Pins by side, layer and order
set sram_bottom [lindex [lindex $row 0] 2]
set sram_top [lindex [lindex $row 0] 3]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set problems {}
set bus {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set pins [$term getBPins]
    if {![llength $pins]} {
        lappend problems "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side inside
    if {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    }
    switch -glob $name {
        dma_in* { set want {west M4} }
        dma_out* { set want {east M4} }
        quad_* { set want {south M5} }
        default { set want {north M5} }
    }
    if {[list $side $layer] ne $want} { lappend problems "$name is on the $side edge on $layer, not [join $want { on }]" }
    if {[regexp {^(scan_|test_mode)} $name] && $x <= $centre} {
        lappend problems "$name is not in the east part of the north edge"
    }
    if {[regexp {^dma_(in|out)\[(\d+)\]$} $name - direction bit]} {
        if {$y < $sram_bottom || $y > $sram_top} { lappend problems "$name lies outside the SRAM band" }
        dict set bus $direction $bit $y
    }
}
foreach direction {in out} {
    if {![dict exists $bus $direction]} {
        lappend problems "no dma_$direction pins"
        continue
    }
    set bits [lsort -integer [dict keys [dict get $bus $direction]]]
    foreach bit [lrange $bits 1 end] previous [lrange $bits 0 end-1] {
        if {[dict get $bus $direction $bit] >= [dict get $bus $direction $previous]} {
            lappend problems "dma_$direction\[$bit\] is out of bit order"
        }
    }
}
foreach bit [dict keys [dict get $bus in]] {
    if {![dict exists $bus out $bit] || [dict get $bus out $bit] != [dict get $bus in $bit]} {
        lappend problems "dma_out\[$bit\] is not level with dma_in\[$bit\]"
    }
}
verdict pin_sides $problems "[llength [$block getBTerms]] pins on their edges, bus in bit order"

# Routing layers: signals on M2 to M7, supplies on M9 with their grid on M1, M2, M4, M5, M8 and M9
set problems {}
set routed 0
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend problems "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || max([width $box], [height $box]) < 5000} continue
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M1 M2 M4 M5 M8 M9}} { lappend problems "[$net getName] has a strap on $layer" }
            }
        }
        foreach term [$net getBTerms] {
            foreach pin [$term getBPins] {
                foreach box [$pin getBoxes] {
                    set layer [[$box getTechLayer] getName]
                    if {$layer ne "M9"} { lappend problems "supply pin [$term getName] on $layer" }
                }
            }
        }
    } elseif {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    puts "NOTE: routing_layers: $routed signal nets are routed; their layers are left to the router's own limits"
}
set problems [lsort -unique $problems]
verdict routing_layers $problems "signals M2 to M7, supplies on M9"

# Bus columns: every stage cell inside its column, and the column at 60% density or less
foreach side {west east} {
    set region [$block findRegion bus_$side]
    if {$region eq "NULL"} {
        check column_$side 0 "no region bus_$side"
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    set free [expr {[um [width $box]] * [um [height $box]]}]
    foreach macro $macros {
        set other [$macro getBBox]
        if {[overlaps $box $other]} {
            set dx [um [expr {min([$box xMax], [$other xMax]) - max([$box xMin], [$other xMin])}]]
            set dy [um [expr {min([$box yMax], [$other yMax]) - max([$box yMin], [$other yMin])}]]
            set free [expr {$free - $dx * $dy}]
        }
    }
    set area 0.0
    foreach inst $cells {
        set bbox [$inst getBBox]
        if {[inside [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}] $box]} {
            set area [expr {$area + [area_of $inst]}]
        }
    }
    set outside 0
    set members 0
    foreach inst [[$block findGroup bus_$side] getInsts] {
        incr members
        set bbox [$inst getBBox]
        if {![inside [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}] $box]} { incr outside }
    }
    set density [expr {$area / $free}]
    check column_$side [expr {$density <= 0.60 && $outside == 0}] \
        [format "%.1f%% of %.1f um2 (%.2f x %.2f um), %d of %d stage cells outside" [expr {100 * $density}] $free \
            [um [width $box]] [um [height $box]] $outside $members]
}

# Trace a net back through clock gates and buffers to its port
proc root_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} { return [$term getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Scan: every register a scan flop enabled by scan_en, then each chain from scan_in to scan_out in
# one clock domain, ending on no synchroniser's first stage
set problems {}
set flops {}
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDFL)} $master]} { lappend problems "[$inst getName] is a $master" }
    if {[string match SDFH* $master]} {
        lappend flops $inst
        if {[root_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            lappend problems "[$inst getName] has its scan enable off scan_en"
        }
    }
}
verdict scan_flops $problems "[llength $flops] scan flops on scan_en"

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend sinks [list flop $inst]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            lappend sinks {*}[scan_sinks [[$inst findITerm Y] getNet]]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} { lappend sinks [list port [$term getName]] }
    }
    return $sinks
}

# Find a synchroniser's first stage: its data comes, through buffers or inverters at most, from the
# asynchronous reset port or from a flop of another clock
proc first_stage {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        foreach term [$net getBTerms] {
            if {[$term getName] eq "rst_pix_n"} { return 1 }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [expr {[root_port [[$driver findITerm CLK] getNet]] ne [root_port [[$inst findITerm CLK] getNet]]}]
        }
        if {![regexp {^(BUF|INV)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set stitched 0
foreach inst $flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {$stitched == 0} {
    puts "NOTE: chains: not checked, the scan inputs are not stitched yet"
} else {
    set problems {}
    set visited {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set sinks [scan_sinks [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set roots {}
        set length 0
        while {[llength $sinks] == 1 && [lindex $sinks 0 0] eq "flop"} {
            set flop [lindex $sinks 0 1]
            if {[dict exists $visited [$flop getName]]} {
                lappend problems "chain $chain meets [$flop getName] twice"
                break
            }
            dict set visited [$flop getName] $chain
            dict set roots [root_port [[$flop findITerm CLK] getNet]] 1
            incr length
            set last $flop
            set sinks [scan_sinks [[$flop findITerm QN] getNet]]
        }
        if {$length && [first_stage $last]} { lappend problems "chain $chain ends on the synchroniser stage [$last getName]" }
        if {$sinks ne [list [list port "scan_out\[$chain\]"]]} {
            set ends [expr {[llength $sinks] ? [join [lmap sink $sinks {lindex $sink 0}]] : "nothing"}]
            lappend problems "chain $chain ends on $ends"
        }
        set clock [expr {$chain < 5 ? "clk_pix" : $chain < 7 ? "clk_mem" : "clk_ahb"}]
        if {[dict keys $roots] ne [list $clock]} { lappend problems "chain $chain runs on [dict keys $roots], not $clock alone" }
        puts "Check: chain $chain has $length flops on [dict keys $roots]"
    }
    set loose [expr {[llength $flops] - [dict size $visited]}]
    if {$loose} { lappend problems "$loose scan flops are on no chain" }
    verdict chains $problems "8 chains hold all [llength $flops] scan flops"
}

if {[llength $failures]} {
    puts "CHECK FAIL: $stage, failed: [join $failures {, }]"
    exit 1
}
puts "CHECK PASS: $stage"
