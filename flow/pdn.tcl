# Power grid

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($micron)}]

# Global connections
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the pin channels between facing SRAMs and the bus columns
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set box [$inst getBBox]
    lappend edges [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
}
set edges [lsort -real -index 0 $edges]
set channels {}
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    if {$gap > 1.0} { lappend channels [expr {([lindex $left 1] + [lindex $right 0]) / 2.0}] }
}
if {[llength $channels] != 6} {
    utl::error FLW 930 "Expected 6 pin channels between the SRAMs, found [llength $channels]."
}
set columns {}
foreach name {bus_west bus_east} {
    set region [$block findRegion $name]
    if {$region eq "NULL"} { utl::error FLW 931 "Region $name is missing." }
    set box [lindex [$region getBoundaries] 0]
    lappend columns [list [expr {[$box xMin] / double($micron)}] [expr {[$box xMax] / double($micron)}]]
}

# Space the M5 straps at a quarter of the SRAM pair pitch, so that a strap pair runs down the
# middle of every pin channel and reaches its rails
set strap_width 0.12
set strap_spacing 0.072
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set pitch [expr {([lindex $channels 1] - [lindex $channels 0]) / 4.0}]
set offset [expr {fmod([lindex $channels 0] - $strap_span / 2.0 - $core_lx, $pitch)}]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch -offset $offset

# Add strap pairs across the bus columns
# Above the core rows the columns hold rows of their own, whose rails reach no other strap. A pair
# every 3 um keeps every bus register within 1.5 um of one, where the regular pitch left some 9 um.
foreach column $columns {
    lassign $column left right
    set regular {}
    for {set x [expr {$core_lx + $offset}]} {$x < $right} {set x [expr {$x + $pitch}]} {
        if {$x + $strap_span > $left} { lappend regular $x }
    }
    for {set x [expr {$left + 0.5}]} {$x + $strap_span < $right - 0.5} {set x [expr {$x + 3.0}]} {
        set clear 1
        foreach other $regular {
            if {abs($other - $x) < 1.5} { set clear 0 }
        }
        if {!$clear} continue
        add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch \
            -offset [expr {$x - $core_lx}] -number_of_straps 1
    }
}

# Main mesh on M8 and M9, with the supply pins on M9
# M8 at half the M9 pitch halves the length of M5 between feeds, which carried most of the drop.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Vias
# The stacks from M5 to M8 and from M8 to M9 take wider cut pitches than pdngen's default,
# which breaks the kit's via spacing on V6 and V8. Seven rows of cuts from M5 to M8 keep the M6
# pads under the 0.64 um limit on M6 height, and leave M7 enclosing the V7 ends.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# M5 straps cross the SRAM's M4 supply pins and rise to the M8 mesh. A halo of 0.5 um below the
# SRAMs lets the core straps reach the top rail of the last row, which a 1 um halo cut off.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 0.5 1 0.5}
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing -pitch 3.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
