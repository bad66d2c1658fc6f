# Floorplan shapes by unit

# Run as: openroad -exit -no_splash scripts/floorplan_dump.tcl with SCL_DB and SCL_FLOORPLAN set
set db_path $::env(SCL_DB)
if {![file exists $db_path]} { error "floorplan_dump: no database $db_path" }
read_db $db_path
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]

proc box {rect} {
    global micron
    format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $micron}] [expr {[$rect yMin] / $micron}] \
        [expr {[$rect xMax] / $micron}] [expr {[$rect yMax] / $micron}]
}

# Write the outline and the bus regions in microns
set out [open $::env(SCL_FLOORPLAN) w]
puts $out "design [$block getName] [file tail $db_path]"
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] { puts $out "region [$region getName] [box $boundary]" }
}

# Sort the cells into units
# Only the registers, clock gates and SRAMs keep their hierarchical names in the flat netlist.
# Synthesised logic and the buffers that the flow added are given the unit of the cells that
# they drive, or failing that the unit of their drivers.
set prefixes {u_window window u_diag diag u_axial axial u_quad quad u_regs regs u_dma_west bus_west u_dma_east bus_east}
set groups {bus_west bus_west bus_east bus_east}
array set unit {}
set logic {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set name [$inst getName]
    if {[$master isBlock]} {
        puts $out "macro $name [box [$inst getBBox]] [$inst getOrient]"
        incr macros
        continue
    }
    # Count every cell that drives a clock net, clock gates included, as the clock tree
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} {
        set unit($inst) clock
        continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL" && [dict exists $groups [$group getName]]} {
        set unit($inst) [dict get $groups [$group getName]]
        continue
    }
    set prefix [lindex [split $name .] 0]
    if {[dict exists $prefixes $prefix]} {
        set unit($inst) [dict get $prefixes $prefix]
    } else {
        lappend logic $inst
    }
}
puts "floorplan_dump: $macros SRAMs, [array size unit] cells named by unit or clock, [llength $logic] to sort"
set sorted $logic

# List each logic cell's loads and drivers on signal nets
foreach inst $logic {
    set loads {}
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] { if {[$other isInputSignal]} { lappend loads [$other getInst] } }
        } elseif {[$iterm isInputSignal]} {
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { lappend drivers [$other getInst] } }
        }
    }
    set neighbours(load,$inst) $loads
    set neighbours(driver,$inst) $drivers
}

# Give each logic cell the unit that most of its labelled neighbours have
# A cell whose neighbours are split with no unit at half or more, such as a reset or scan enable
# buffer between units, is counted as other.
foreach direction {load driver} {
    while {1} {
        set found {}
        set left {}
        foreach inst $logic {
            set votes {}
            foreach other $neighbours($direction,$inst) {
                if {[info exists unit($other)] && $unit($other) ne "clock"} { dict incr votes $unit($other) }
            }
            if {![dict size $votes]} {
                lappend left $inst
                continue
            }
            set best other
            set total 0
            dict for {name count} $votes { incr total $count }
            dict for {name count} $votes { if {2 * $count >= $total} { set best $name } }
            lappend found $inst $best
        }
        if {![llength $found]} break
        foreach {inst name} $found { set unit($inst) $name }
        set logic $left
    }
}
foreach inst $logic { set unit($inst) other }

# Count the logic between the bus stages as repeaters, apart from the stages themselves
foreach inst $sorted {
    if {$unit($inst) in {bus_west bus_east}} { set unit($inst) bus_repeater }
}

set counts {}
foreach inst [array names unit] {
    puts $out "cell $unit($inst) [box [$inst getBBox]]"
    dict incr counts $unit($inst)
}
puts "floorplan_dump: cells by unit: $counts"

# Write the pins with their edge
# The domain of a port follows its name, as the constraints group them.
set domains {clk_pix* pixel pix_* pixel quad_* pixel rst_pix_n pixel clk_mem* bus dma_* bus clk_ahb* fabric ahb_* fabric scan_* test test_* test}
set die [$block getDieArea]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set domain ""
    foreach {pattern value} $domains {
        if {[string match $pattern $name]} {
            set domain $value
            break
        }
    }
    if {$domain eq ""} { error "floorplan_dump: pin $name has no domain" }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set edge [lindex [lsort -integer -index 0 [list \
                [list [expr {$x - [$die xMin]}] west] [list [expr {[$die xMax] - $x}] east] \
                [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north]]] 0 1]
            puts $out [format "pin %s %s %s %.3f %.3f" $name $edge $domain [expr {$x / $micron}] [expr {$y / $micron}]]
            incr pins
            break
        }
    }
}
close $out
if {!$pins} { error "floorplan_dump: no placed pins" }
puts "floorplan_dump: $pins pins written to $::env(SCL_FLOORPLAN)"
