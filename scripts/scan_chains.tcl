# Scan chain trace

set input $::env(SCAN_INPUT)
set out $::env(SCAN_DIR)
set platform $::env(PLATFORM_DIR)

# Read the database, or link the netlist against the kit's LEF
if {[string match *.odb $input]} {
    read_db $input
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x128.lef
    read_verilog $input
    link_design discovery_scl
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    utl::error FLW 950 "No design in $input."
}

# Write the netlist without the cells that have no signal pins
# Tap, fill and decap cells have only supply pins, so the simulation does not need them.
if {[string match *.odb $input]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
            }
            if {!$signal} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out/netlist.v
    puts "Scan: netlist written to $out/netlist.v without [llength $physical] physical-only masters"
}

# Find the driver of a net, an output pin or an input port
proc driver {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return [list port [$term getName]] }
    }
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [list pin $pin] }
    }
    return {}
}

# Trace a net back through buffers, inverters and clock gates to a port
# The result is the port name, or an empty name, and the number of inversions.
set sources {}
proc source_port {net} {
    global sources
    if {$net eq "NULL"} { return {"" 0} }
    if {[dict exists $sources $net]} { return [dict get $sources $net] }
    set result {"" 0}
    lassign [driver $net] kind object
    if {$kind eq "port"} {
        set result [list $object 0]
    } elseif {$kind eq "pin"} {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set result [source_port [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set result [source_port [[$inst findITerm A] getNet]]
        } elseif {[string match INV* $master]} {
            lassign [source_port [[$inst findITerm A] getNet]] port inversions
            set result [list $port [expr {$inversions + 1}]]
        }
    }
    dict set sources $net $result
    return $result
}

# Check that every clock gate on a clock path has its test enable on scan_en
# Results are kept by net, since thousands of flops share each branch of a clock tree.
set gate_checks {}
set gate_count 0
proc clock_gates {net} {
    global gate_checks gate_count
    if {$net eq "NULL"} { return {} }
    if {[dict exists $gate_checks $net]} { return [dict get $gate_checks $net] }
    set wrong {}
    lassign [driver $net] kind object
    if {$kind eq "pin"} {
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            incr gate_count
            lassign [source_port [[$inst findITerm SE] getNet]] port inversions
            if {$port ne "scan_en" || $inversions % 2} { lappend wrong [$inst getName] }
            lappend wrong {*}[clock_gates [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set wrong [clock_gates [[$inst findITerm A] getNet]]
        }
    }
    dict set gate_checks $net $wrong
    return $wrong
}

# Count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

# Walk each chain back from scan_out to its scan_in
# Every SDFH stage inverts (SI to QN), and so does every inverter on the way. A wrong clock or scan
# enable is noted and the walk goes on, so that the length stays right.
set clock_index {clk_pix 0 clk_mem 1 clk_ahb 2}
set step_limit [llength [$block getInsts]]
set lengths {}
set inverts {}
set clocks {}
set faults {}
set orders {}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set length 0
    set inversions 0
    set clock ""
    set faults_found {}
    set gate_faults {}
    set order {}
    set term [$block findBTerm "scan_out\[$chain\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    for {set step 0} {$step <= $step_limit} {incr step} {
        if {$net eq "NULL"} {
            lappend faults_found "the path is open after $length flops"
            break
        }
        lassign [driver $net] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_in\[$chain\]"} {
                lappend faults_found "the path starts at $object"
            }
            break
        }
        if {$kind ne "pin"} {
            lappend faults_found "net [$net getName] has no driver, after $length flops"
            break
        }
        set inst [$object getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$object getMTerm] getName] eq "QN"} {
            incr length
            incr inversions
            lappend order [string map {\\ {}} [$inst getName]]
            lassign [source_port [[$inst findITerm CLK] getNet]] port
            if {$clock eq ""} {
                set clock $port
            } elseif {$port ne $clock} {
                lappend faults_found "flop [$inst getName] is on '$port', the chain on '$clock'"
            }
            lassign [source_port [[$inst findITerm SE] getNet]] port enable_inversions
            if {$port ne "scan_en" || $enable_inversions % 2} {
                lappend faults_found "flop [$inst getName] has SE from '$port'"
            }
            lappend gate_faults {*}[clock_gates [[$inst findITerm CLK] getNet]]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            lappend faults_found "the path passes through $master [$inst getName] after $length flops"
            break
        }
    }
    if {$step > $step_limit} {
        lappend faults_found "the path loops"
    }
    if {![dict exists $clock_index $clock]} {
        lappend faults_found "the clock is '$clock', not a clock port"
    }
    if {[llength $gate_faults]} {
        set gate_faults [lsort -unique $gate_faults]
        lappend faults_found "[llength $gate_faults] clock gates have SE off scan_en, such as [lindex $gate_faults 0]"
    }
    incr chained $length
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
    lappend clocks [expr {[dict exists $clock_index $clock] ? $clock : "none"}]
    lappend faults [lindex $faults_found 0]
    lappend orders [lreverse $order]
}

# Report the chains
set report [open $out/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set fault [lindex $faults $chain]
    puts $report [format "%d %s %d %d %s" $chain [lindex $clocks $chain] [lindex $lengths $chain] \
        [lindex $inverts $chain] [expr {$fault eq "" ? "traced" : $fault}]]
}
puts $report "unchained [expr {$scan_flops - $chained}] of $scan_flops"
close $report

# List the flops of each chain from scan_in
set listing [open $out/chain_order.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set position 0
    foreach name [lindex $orders $chain] {
        puts $listing "$chain [incr position] $name"
    }
}
close $listing

# Write the chain parameters for the testbench
# Values are packed 32 bits per chain, chain 0 in the low bits.
set header [open $out/scan_chains.svh w]
set packed_length {}
set packed_clock {}
set packed_invert {}
foreach length $lengths clock $clocks invert $inverts {
    set packed_length [linsert $packed_length 0 "32'd$length"]
    set packed_clock [linsert $packed_clock 0 "32'd[expr {[dict exists $clock_index $clock] ? [dict get $clock_index $clock] : 3}]"]
    set packed_invert [linsert $packed_invert 0 "1'b$invert"]
}
puts $header "localparam \[255:0\] CHAIN_LENGTH = {[join $packed_length {, }]};"
puts $header "localparam \[255:0\] CHAIN_CLOCK = {[join $packed_clock {, }]};"
puts $header "localparam \[7:0\] CHAIN_INVERT = {[join $packed_invert {, }]};"
close $header
puts "Scan: $chained of $scan_flops scan flops traced on eight chains"
puts "Scan: $gate_count clock gates on the flop clock paths checked for SE on scan_en"
