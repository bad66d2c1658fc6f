# After global placement

# Add the bus port buffers to their columns, so that legalisation keeps them there
# The flow buffers the ports after its own buffer removal and just before placement, so they
# join only now, and any that global placement left outside is moved to the column's nearest edge.
set block [ord::get_db_block]
foreach {stem side} {dma_in west dma_out east} {
    set group [$block findGroup bus_$side]
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set count 0
    set moved 0
    foreach term [$block getBTerms] {
        if {![string match "$stem\\\[*" [$term getName]]} continue
        foreach iterm [[$term getNet] getITerms] {
            set inst [$iterm getInst]
            $group addInst $inst
            incr count
            lassign [$inst getLocation] x y
            set master [$inst getMaster]
            set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
            set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
            if {$inside_x != $x || $inside_y != $y} {
                $inst setLocation $inside_x $inside_y
                incr moved
            }
        }
    }
    puts "Placement: $count $stem buffers join the $side bus column, $moved moved into it"
}

source $::env(SCL_FLOW)/scan_stitch.tcl

# Connect the supply pins of the port and placement buffers
global_connect

set scl_stage 3_3_place_gp
source $::env(SCL_FLOW)/endpoint_slack.tcl
