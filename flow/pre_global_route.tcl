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

# Give the clock nets above the leaves a wide, spaced rule
# These nets already route on M4 to M7 (the floorplan sets that clock layer range, and the global
# router applies it to clock nets without register loads). Twice the width and spacing halve
# their resistance and the coupling to signals, so that the routed delay stays near the global
# route's. The leaf nets keep the default rule, because their register pins are reached on M1
# and M2 and sit close together.
create_ndr -name clock_double -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set rule [$block findNonDefaultRule clock_double]
set ruled 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { incr registers }
    }
    if {$registers} continue
    $net setNonDefaultRule $rule
    incr ruled
}
puts "Clock routing: $ruled clock nets above the leaves take the double width and spacing rule"
