# Split scattered clock leaves

# Group a leaf net's sinks into clusters of at most the given reach, in x order
proc clock_leaf_clusters {sinks reach} {
    set clusters {}
    foreach sink [lsort -integer -index 1 $sinks] {
        lassign $sink iterm x y
        set placed 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] cx cy members
            set count [llength $members]
            if {abs($x - $cx) + abs($y - $cy) <= $reach} {
                lappend members $sink
                set cx [expr {($cx * $count + $x) / double($count + 1)}]
                set cy [expr {($cy * $count + $y) / double($count + 1)}]
                lset clusters $index [list $cx $cy $members]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend clusters [list $x $y [list $sink]] }
    }
    return $clusters
}

# Give each far cluster of a leaf its own copy of the leaf buffer
# The tree builder's clusters follow the H-tree's regions, and a gated branch whose registers lie
# in several pin channels got leaves whose sinks were up to 117 um apart. Those routed with clock
# slew up to 320 ps. The copy hangs on the same parent net, so it stays at the leaf's level. Only
# leaves of registers are split: a copy that took a clock gate moved its whole branch, by 57 ps
# with placement parasitics, and hold at global route then missed by 43 ps.
proc clock_leaf_split {reach} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {round($reach * $micron)}]
    set split 0
    set moved 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver NULL
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set master [$inst getMaster]
            if {![$master isSequential] || [string match ICG* [$master getName]]} { set leaf 0 }
            lassign [$inst getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
        if {!$leaf || $driver eq "NULL" || [llength $sinks] < 2} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set clusters [clock_leaf_clusters $sinks $limit]
        if {[llength $clusters] < 2} continue

        # Keep the cluster nearest the buffer on it
        lassign [$buffer getLocation] bx by
        set keep 0
        set best {}
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            lassign [lindex $clusters $index] cx cy
            set distance [expr {abs($cx - $bx) + abs($cy - $by)}]
            if {$best eq "" || $distance < $best} { set best $distance; set keep $index }
        }

        set input NULL
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        set count 0
        for {set index 0} {$index < [llength $clusters]} {incr index} {
            if {$index == $keep} continue
            lassign [lindex $clusters $index] cx cy members
            incr count
            set name "[$buffer getName]_split$count"
            set copy [odb::dbInst_create $block [$buffer getMaster] $name]
            set leaf_net [odb::dbNet_create $block "[$net getName]_split$count"]
            $leaf_net setSigType CLOCK
            foreach iterm [$copy getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $input }
                if {[$iterm isOutputSignal]} { $iterm connect $leaf_net }
            }
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $leaf_net
                incr moved
            }
            $copy setLocation [expr {round($cx)}] [expr {round($cy)}]
            $copy setPlacementStatus PLACED
        }
        incr split $count
    }
    puts "Clock leaves: $split copies of leaf buffers take $moved sinks more than $reach um from their leaf"
}
