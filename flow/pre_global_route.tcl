# Before global routing

source $::env(SCL_FLOW)/legalise.tcl

# Bring the bus registers' output inverters into their columns
# Each stage register drives its bit through an inverter on QN, which placement left outside the
# column groups, in the nearest SRAM pin channel. Every bit then crossed the end SRAM twice on M6, the
# only horizontal layer over the SRAMs, and global routing overflowed there.
set block [ord::get_db_block]
foreach side {west east} {
    set group [$block findGroup bus_$side]
    set moved 0
    foreach inst [$group getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} continue
        lassign [$inst getLocation] x y
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$load getGroup] ne "NULL" || ![regexp {^(INV|BUF)} [[$load getMaster] getName]]} continue
            $group addInst $load
            $load setLocation $x $y
            incr moved
        }
    }
    puts "Placement: $moved register output cells join the $side bus column"
}
legalise_repairs

# Give every clock net a wide, spaced rule on M4 to M7
# The floorplan's clock layer range (M4 to M7) reaches only the nets without register loads, so
# the leaves route mostly on M2 and M3. With twice the width and spacing on the upper layers, the
# global route of the clean run's clock tree brought the latest register from 545.5 to 481.1 ps
# and the spread from 201.5 to 169.4 ps (slow corner), because the wide wires cost less delay
# and so carry more of each leaf. The lower layers keep the default rule, where the register
# pins are reached.
create_ndr -name clock_double -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set rule [$block findNonDefaultRule clock_double]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    $net setNonDefaultRule $rule
    incr ruled
}
puts "Clock routing: $ruled clock nets take the double width and spacing rule on M4 to M7"
