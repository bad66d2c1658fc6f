# clk_mem tree

# The bus registers stand in two narrow columns at the west and east edges, 80 um tall and 250 um
# apart, and nothing else runs on clk_mem. The tree builder's H-tree left 54 ps of skew inside a
# column, which the zero minimum delay at dma_in and the scan shift paths then paid for in hold
# buffers. This tree is built by hand instead: a root buffer under the SRAM row at the centre, a
# trunk of equal repeaters to each column, and a spine up the middle of each column that feeds one
# leaf buffer for every 32 registers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set root_net [[$block findBTerm clk_mem] getNet]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_size 32
set repeaters 2

proc clock_buffer {name master x y group} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} { $group addInst $inst }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# Find the registers of each column, which the step before the tree builder took off clk_mem
set registers {west {} east {}}
foreach side {west east} {
    foreach inst [[$block findGroup bus_$side] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm CLK] getNet] ne "NULL"} {
            utl::error FLW 960 "[$inst getName] in the $side bus column is still on a clock net."
        }
        dict lappend registers $side $inst
    }
}
if {[llength [$root_net getITerms]]} { utl::error FLW 961 "clk_mem still has loads besides the bus registers." }

# Put the root buffer under the SRAM row, level with the clock pin
set sram_bottom 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}] }
}
set pin [[lindex [[$block findBTerm clk_mem] getBPins] 0] getBBox]
set root_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set root_y [expr {$sram_bottom - 2 * [$buffer_master getHeight]}]
set root [clock_buffer clk_mem_root $buffer_master $root_x $root_y NULL]
[$root findITerm A] connect $root_net
$root_net setSigType CLOCK

dict for {side insts} $registers {
    set group [$block findGroup bus_$side]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set spine_x [expr {([$box xMin] + [$box xMax]) / 2 - [$buffer_master getWidth] / 2}]

    # Cut the column into runs of 32 registers from south to north
    set sorted [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}}}} $insts]
    set runs {}
    for {set start 0} {$start < [llength $sorted]} {incr start $leaf_size} {
        lappend runs [lrange $sorted $start [expr {$start + $leaf_size - 1}]]
    }
    set low [lindex [[lindex $sorted 0] getLocation] 1]
    set high [lindex [[lindex $sorted end] getLocation] 1]
    set spine_y [expr {($low + $high) / 2}]

    # Walk the trunk from the root along the bottom of the SRAM row, then up the column
    set path_x [expr {$spine_x - $root_x}]
    set path_y [expr {$spine_y - $root_y}]
    set length [expr {abs($path_x) + abs($path_y)}]
    set driver $root
    for {set index 1} {$index <= $repeaters} {incr index} {
        set distance [expr {$length * $index / ($repeaters + 1.0)}]
        if {$distance <= abs($path_x)} {
            set x [expr {$root_x + ($path_x < 0 ? -$distance : $distance)}]
            set y $root_y
            set member NULL
        } else {
            set x $spine_x
            set y [expr {$root_y + ($distance - abs($path_x)) * ($path_y < 0 ? -1 : 1)}]
            set member $group
        }
        set repeater [clock_buffer clk_mem_${side}_trunk_$index $buffer_master $x $y $member]
        [$repeater findITerm A] connect [[$driver findITerm Y] getNet]
        set driver $repeater
    }

    # Drive the spine from its middle
    set spine [clock_buffer clk_mem_${side}_spine $buffer_master $spine_x $spine_y $group]
    [$spine findITerm A] connect [[$driver findITerm Y] getNet]

    # Give every run of registers its own leaf buffer at the run's centre
    set index 0
    foreach run $runs {
        set sum_x 0
        set sum_y 0
        foreach inst $run {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set leaf [clock_buffer clk_mem_${side}_leaf_$index $leaf_master \
            [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}] $group]
        [$leaf findITerm A] connect [[$spine findITerm Y] getNet]
        set leaf_net [[$leaf findITerm Y] getNet]
        foreach inst $run {
            [$inst findITerm CLK] connect $leaf_net
        }
        incr index
    }
    puts "Clock tree: clk_mem $side column, [llength $insts] registers on $index leaf buffers, spine at [expr {$spine_y / double($micron)}] um"
}
