# Legalisation of repair cells

# Add the cells that repair left in a bus column to its group, then legalise
# Only group members may sit inside a column, so a hold buffer placed there by repair would
# otherwise be pushed out, and those more than the legaliser's 27 um reach from the column's
# south end fail (DPL-0036). A second attempt reaches further, for full pin channels.
proc legalise_repairs {} {
    set block [ord::get_db_block]
    foreach side {west east} {
        set group [$block findGroup bus_$side]
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set count 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
            lassign [$inst getLocation] x y
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                $group addInst $inst
                incr count
            }
        }
        puts "Legalise: $count repair cells join the $side bus column"
    }

    if {[catch {detailed_placement} message]} {
        puts "Legalise: first attempt failed ($message), trying again with a reach of 80 um"
        detailed_placement -max_displacement {80 80}
    }
    check_placement -verbose
    global_connect
}
