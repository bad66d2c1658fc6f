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
