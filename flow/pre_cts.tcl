# Before the clock tree

source $::env(SCL_FLOW)/sram_clock.tcl

# Take the SRAM clock gates off clk_pix
# The tree builder would balance them with the registers, but each SRAM must be clocked 40 to 60 ps
# ahead of the registers that drive it. They are hung on the built tree after clock tree synthesis.
set block [ord::get_db_block]
set gates [sram_clock_gates]
dict for {gate_name sram_name} $gates {
    set pin [[$block findInst $gate_name] findITerm CLK]
    set net [$pin getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne "clk_pix"} {
        utl::error FLW 951 "The clock gate $gate_name of SRAM $sram_name is not on the clk_pix port."
    }
    $pin disconnect
}
puts "Clock tree: [dict size $gates] SRAM clock gates taken off clk_pix"

# Place each SRAM clock gate beside its SRAM's clock pin
# Global placement drew the gates to their enables at the north edge, 85 to 100 um from the
# SRAMs, and those wires gave 120 ps of clock slew at the SRAMs and an arrival that moved with
# routing. The legaliser then takes each gate to the nearest free site outside the halo.
set micron [$block getDbUnitsPerMicron]
dict for {gate_name sram_name} $gates {
    set gate [$block findInst $gate_name]
    set sram [$block findInst $sram_name]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x pin_y
    if {!$found} { utl::error FLW 953 "The clock pin of SRAM $sram_name has no shape." }
    set box [$sram getBBox]
    set width [[$gate getMaster] getWidth]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - $width - $micron}]
    } else {
        set x [expr {[$box xMax] + $micron}]
    }
    $gate setLocation $x $pin_y
    $gate setPlacementStatus PLACED
}
detailed_placement
dict for {gate_name sram_name} $gates {
    lassign [[[$block findInst $sram_name] findITerm clk] getAvgXY] found pin_x pin_y
    lassign [[$block findInst $gate_name] getLocation] x y
    puts [format "Clock tree: gate of %s placed %.1f um from its clock pin" $sram_name \
        [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]]
}

# Take the bus registers off clk_mem
# Their tree is built by hand after the tree builder, which then finds no sinks on clk_mem.
set count 0
foreach iterm [[[$block findBTerm clk_mem] getNet] getITerms] {
    $iterm disconnect
    incr count
}
puts "Clock tree: $count bus registers taken off clk_mem"
