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

# Add a strap pair in the middle of a bus column that no M5 strap crosses
# M8 runs parallel to the rails and cannot reach them, so every column needs its own.
foreach column $columns {
    lassign $column left right
    set first [expr {ceil(($left - $core_lx - $offset) / $pitch)}]
    set inside [expr {$core_lx + $offset + $first * $pitch}]
    if {$inside + $strap_span < $right - 0.5} continue
    set centre [expr {($left + $right) / 2.0}]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $pitch \
        -offset [expr {$centre - $strap_span / 2.0 - $core_lx}] -number_of_straps 1
}

# Main mesh on M8 and M9, with the supply pins on M9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Vias
# The stacks from M5 to M8 and from M8 to M9 take wider cut pitches than pdngen's default,
# which breaks the kit's via spacing on V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grid
# M5 straps cross the SRAM's M4 supply pins and rise to the M8 mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing -pitch 3.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078}
