# Scan chain stitching by location

# Chains 0 to 4 hold the clk_pix flops, 5 the west bus column, 6 the east one and 7 the clk_ahb flops.
set block [ord::get_db_block]

# Trace a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq ""} break
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Order flops along horizontal stripes, alternating direction, so that neighbours in a chain sit close
proc serpentine {flops stripe} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $stripe}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order flops leaf by leaf once the clock tree is built
# Flops on one leaf net have almost no skew between them, so a chain that runs through a leaf's
# flops before moving on needs hold buffers only where it changes leaf. The leaves themselves are
# taken in serpentine order of their centres.
proc clock_order {flops stripe} {
    set leaves {}
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {name members} $leaves {
        set sum_x 0
        set sum_y 0
        foreach inst $members {
            lassign [$inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set band [expr {$sum_y / [llength $members] / $stripe}]
        set x [expr {$sum_x / [llength $members]}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[serpentine [lindex $item 2] [expr {$stripe / 10}]]
    }
    return $ordered
}

proc chain_order {flops stripe} {
    if {[info exists ::scan_order] && $::scan_order eq "clock"} { return [clock_order $flops $stripe] }
    return [serpentine $flops $stripe]
}

# Sort the scan flops into their domains
set domains {clk_pix {} west {} east {} clk_ahb {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    switch $port {
        clk_pix - clk_ahb { dict lappend domains $port $inst }
        clk_mem {
            set group [$inst getGroup]
            if {$group eq "NULL" || [$group getName] ni {bus_west bus_east}} {
                utl::error FLW 940 "Flop [$inst getName] is on clk_mem outside the bus columns."
            }
            dict lappend domains [string range [$group getName] 4 end] $inst
        }
        default { utl::error FLW 941 "Flop [$inst getName] has no clock port, found '$port'." }
    }
}

# Cut the pixel domain into five chains of equal length along the serpentine
set stripe [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
set pixel [chain_order [dict get $domains clk_pix] $stripe]
set chains {}
set length [expr {([llength $pixel] + 4) / 5}]
for {set chain 0} {$chain < 5} {incr chain} {
    lappend chains [lrange $pixel [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
set column [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
lappend chains [chain_order [dict get $domains west] $column]
lappend chains [chain_order [dict get $domains east] $column]
lappend chains [chain_order [dict get $domains clk_ahb] $stripe]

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
            return [expr {[clock_port [$driver findITerm CLK]] ne [clock_port [$inst findITerm CLK]]}]
        }
        if {![regexp {^(BUF|INV)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Buffer a scan port at its pin
# The flow's port buffering skips scan ports, which drove nothing or were tied off at the time.
proc port_buffer {term} {
    set block [ord::get_db_block]
    set name [string map {[ _ ] ""} [$term getName]]
    set buffer [$block findInst ${name}_buffer]
    if {$buffer ne "NULL"} {
        foreach iterm [$buffer getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { $iterm disconnect }
        }
        return $buffer
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${name}_buffer]
    set pin [[lindex [$term getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitch each chain: scan_in to the first SI, QN to the next SI, the last QN to scan_out
# A chain never ends on a synchroniser's first stage, so such a flop trades places with the nearest
# flop before it that is not one.
set index 0
foreach flops $chains {
    if {![llength $flops]} { utl::error FLW 942 "Scan chain $index has no flops." }
    if {[first_stage [lindex $flops end]]} {
        set position [expr {[llength $flops] - 1}]
        while {$position > 0 && [first_stage [lindex $flops $position]]} { incr position -1 }
        set swapped [lindex $flops $position]
        lset flops $position [lindex $flops end]
        lset flops end $swapped
    }

    set term [$block findBTerm "scan_in\[$index\]"]
    set buffer [port_buffer $term]
    [$buffer findITerm A] connect [$term getNet]
    set head [$block findNet scan_in_${index}_buffered]
    if {$head eq "NULL"} { set head [odb::dbNet_create $block scan_in_${index}_buffered] }
    [$buffer findITerm Y] connect $head
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        $si connect $head
        set head [[$inst findITerm QN] getNet]
        if {$head eq "NULL"} {
            set head [odb::dbNet_create $block [$inst getName]_scan]
            [$inst findITerm QN] connect $head
        }
    }

    # Move scan_out off its tie cell onto the last flop, through a buffer
    set term [$block findBTerm "scan_out\[$index\]"]
    set net [$term getNet]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [[$pin getInst] getName] ne "scan_out${index}_buffer"} { odb::dbInst_destroy [$pin getInst] }
    }
    set buffer [port_buffer $term]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $head
    puts "Scan: chain $index has [llength $flops] flops"
    incr index
}

# Remove buffers that a new order leaves without loads
# Repair after placement can buffer a scan connection, and that buffer drives nothing once the
# chains are stitched again.
set removed [expr {[info exists ::scan_order] && $::scan_order eq "clock"}]
set total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL" && ![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        incr removed
        incr total
    }
}
puts "Scan: $total buffers without loads removed"
