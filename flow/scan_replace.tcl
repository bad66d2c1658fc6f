# Scan flop replacement

set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 920 "Port scan_en has no net."
}

# Replace each DFFHQN by SDFHx1 under its own name, with the scan enable on scan_en
# swapMaster refuses masters with different pins, so the scan flop is created beside the old one.
# Its scan input stays open until the chains are stitched after global placement.
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQN* $master]} {
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set group [$inst getGroup]
        $inst rename ${name}_replaced
        set flop [odb::dbInst_create $block $scan_flop $name]
        if {$group ne "NULL"} { $group addInst $flop }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
        }
        [$flop findITerm SE] connect $scan_enable
        odb::dbInst_destroy $inst
        incr replaced
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        utl::error FLW 921 "Register [$inst getName] is a $master, which has no scan twin."
    }
}
puts "Scan: $replaced flops replaced by SDFHx1_ASAP7_75t_L"
