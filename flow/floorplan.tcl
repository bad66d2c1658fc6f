# SRAM row, bus columns, pins and keep-outs

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($micron)}]
set core_ux [expr {[$core xMax] / double($micron)}]
set core_uy [expr {[$core yMax] / double($micron)}]

# Find the SRAMs by master, and their line set and band by instance name
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    if {![regexp {(line0|line1|line2|inter)} $name - set] || ![regexp {band\D{0,2}([012])} $name - band]} {
        utl::error FLW 910 "Cannot tell the line set and band of SRAM $name."
    }
    if {[dict exists $srams $band $set]} {
        utl::error FLW 911 "Two SRAMs for $set in band $band: $name and [[dict get $srams $band $set] getName]."
    }
    dict set srams $band $set $inst
    set sram_width [expr {[$master getWidth] / double($micron)}]
    set sram_height [expr {[$master getHeight] / double($micron)}]
}
foreach band {0 1 2} {
    foreach set {line0 line1 line2 inter} {
        if {![dict exists $srams $band $set]} { utl::error FLW 912 "No SRAM found for $set in band $band." }
    }
}

# Size the bus columns
# Each column holds one 544-bit stage as scan flops with a port buffer a bit, and the west one
# also a hold buffer a bit for the zero minimum input delay, all at 60% density at most.
proc master_area {name} {
    set master [[ord::get_db] findMaster $name]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
}
set scan_area [master_area SDFHx1_ASAP7_75t_L]
set buffer_area [master_area BUFx2_ASAP7_75t_L]
set bits 0
foreach term [$block getBTerms] {
    if {[string match {dma_in\[*} [$term getName]]} { incr bits }
}
set stage_flops {west 0 east 0}
foreach inst [$block getInsts] {
    foreach side {west east} {
        if {[string match u_dma_${side}.* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
            dict incr stage_flops $side
        }
    }
}
set column_area(west) [expr {([dict get $stage_flops west] * $scan_area + 2 * $bits * $buffer_area) / 0.6}]
set column_area(east) [expr {([dict get $stage_flops east] * $scan_area + $bits * $buffer_area) / 0.6}]

# Lay out the SRAM row
# Six pairs face each other across a pin channel, FN on the west and N on the east, and the
# pairs stand back to back. The row sits on the north edge on the M4 track grid of the SRAM pins.
set channel 6.5
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {6 * $pair_width}]
set spare [expr {$core_ux - $core_lx - $row_width}]
if {$spare <= 0} {
    utl::error FLW 913 [format "The core is %.2f um wide and the SRAM row needs %.2f um." [expr {$core_ux - $core_lx}] $row_width]
}
set west_width [expr {floor($spare * $column_area(west) / ($column_area(west) + $column_area(east)) / 0.054) * 0.054}]
set east_width [expr {$spare - $west_width}]
set row_lx [expr {$core_lx + $west_width}]
set row_ly [expr {floor(($core_uy - $sram_height) / 0.048) * 0.048}]

set pair 0
foreach band {0 1 2} {
    foreach {west east} {line0 line1 line2 inter} {
        set x [expr {$row_lx + $pair * $pair_width}]
        place_macro -macro_name [[dict get $srams $band $west] getName] -location [list $x $row_ly] -orientation MY
        place_macro -macro_name [[dict get $srams $band $east] getName] \
            -location [list [expr {$x + $sram_width + $channel}] $row_ly] -orientation R0
        incr pair
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}
puts [format "Floorplan: SRAM row %.3f to %.3f um, from y %.3f um" $row_lx [expr {$row_lx + $row_width}] $row_ly]

# Keep the pin channels free of blockages
# Global placement counts every placement blockage, partial or soft, against each region and then
# diverges (GPL-0305), so the channels are kept by the SRAM halos alone.

# Fence the bus columns
# A column runs from the core edge to the SRAM halo over the SRAM row's height, and further south
# only if the spare width is too small.
set halo $::env(MACRO_ROWS_HALO_X)
foreach side {west east} {
    set width [expr {[set ${side}_width] - $halo}]
    set height [expr {max($core_uy - $row_ly, $column_area($side) / $width)}]
    if {$side eq "west"} {
        set box [list $core_lx [expr {$core_uy - $height}] [expr {$core_lx + $width}] $core_uy]
    } else {
        set box [list [expr {$core_ux - $width}] [expr {$core_uy - $height}] $core_ux $core_uy]
    }
    set region [odb::dbRegion_create $block bus_$side]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $micron)}}]
    set group [odb::dbGroup_create $region bus_$side]
    foreach inst [$block getInsts] {
        if {[string match u_dma_${side}.* [$inst getName]]} { $group addInst $inst }
    }
    puts [format "Floorplan: %s bus column %.3f x %.3f um for %.1f um2 at 60%%" $side $width $height $column_area($side)]
}

# Pins
# A group goes along an edge in the order given, at the pitch given, snapped to the layer's tracks.
proc place_pin_row {names layer edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set top [expr {[$die yMax] / double($micron)}]
    set right [expr {[$die xMax] / double($micron)}]
    foreach name $names {
        switch $edge {
            north { set location [list $start $top]; set size {0.024 0.192} }
            south { set location [list $start 0]; set size {0.024 0.192} }
            west { set location [list 0 $start]; set size {0.192 0.024} }
            east { set location [list $right $start]; set size {0.192 0.024} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}
proc bus_names {stem width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$stem\[$bit\]" }
    return $names
}
proc centred {names centre pitch} {
    return [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
}

# Place the bus pins within the SRAM band in bit order, bit 0 at the north end
set pitch -0.144
set top [expr {$row_ly + $sram_height / 2.0 - ($bits - 1) * $pitch / 2.0}]
place_pin_row [bus_names dma_in $bits] M4 west $top $pitch
place_pin_row [bus_names dma_out $bits] M4 east $top $pitch

# Place the AHB-Lite pins above pair 1, next to the AHB registers
set ahb [concat ahb_hresetn ahb_hsel ahb_hwrite ahb_hready [bus_names ahb_htrans 2] [bus_names ahb_hsize 3] \
    [bus_names ahb_haddr 12] [bus_names ahb_hwdata 32] [bus_names ahb_hrdata 32] ahb_hreadyout ahb_hresp]
set centre [expr {$row_lx + 1.5 * $pair_width}]
place_pin_row $ahb M5 north [centred $ahb $centre 0.192] 0.192

# Place the clocks and the pixel reset at the centre, and the pixel input over the window
set clocks {clk_mem clk_pix clk_ahb rst_pix_n}
set centre [expr {($core_lx + $core_ux) / 2.0}]
place_pin_row $clocks M5 north [centred $clocks $centre 0.96] 0.96
set pixel [concat [bus_names pix_data 20] pix_valid pix_sof pix_eol pix_ready]
set centre [expr {$row_lx + 2.5 * $pair_width}]
place_pin_row $pixel M5 north [centred $pixel $centre 0.192] 0.192

# Place the test ports over the east pair
set test [concat scan_en test_mode [bus_names scan_in 8] [bus_names scan_out 8]]
set centre [expr {$row_lx + 5.5 * $pair_width}]
place_pin_row $test M5 north [centred $test $centre 0.192] 0.192

# Place the quad output at the south edge, under the formatter
set quad [concat [bus_names quad_top 40] [bus_names quad_bot 40] quad_valid quad_sof quad_eol quad_ready]
set centre [expr {($core_lx + $core_ux) / 2.0}]
place_pin_row $quad M5 south [centred $quad $centre 0.192] 0.192

# Stop on any pin left unplaced
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 914 "Pin [$term getName] has no place in the floorplan."
    }
}
