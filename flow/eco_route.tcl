# Routed-database ECO with new cells

# Hold buffers, slew buffers and sizing mend what threshold swaps alone cannot. Only new and
# resized cells move. SCL_ECO_DB names the routed database in the results folder, SCL_ECO_OUT
# the database to write for the detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCL_ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Bar the kit's unwanted cells, as every stage of the flow does
# Without this the slew repair once took an HB1xp67 to drive 110 um of wire (322 ps of delay).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(SCL_FLOW)/timing_summary.tcl
source $::env(SCL_FLOW)/legalise.tcl

# Read the extracted parasitics for both corners
if {![file exists $::env(SCL_ECO_SPEF)]} { utl::error FLW 980 "No extracted parasitics in $::env(SCL_ECO_SPEF)." }
foreach corner {slow fast} { read_spef -corner $corner $::env(SCL_ECO_SPEF) }

# Read the constraints again on the routed tree
# The port budgets count from the registers' mean clock arrival, which moves after global
# routing. With the global-route constraints one input path read +6.5 ps here and -9.0 ps at
# sign-off, whose reference register was another one.
set ::clock_tree_built 1
source $::env(SCL_FUNC_SDC)
set_propagated_clock [all_clocks]
timing_summary 5_2_route_eco$::env(SCL_ECO_ROUND)_start
if {![grt::have_routes]} { utl::error FLW 981 "The routed database holds no global routes." }

# Note every cell's master and place, and every net's pins
set block [ord::get_db_block]
set before_master [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_place [$inst getName] [$inst getLocation]
}
proc eco_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_pins [$net getName] [eco_net_pins $net]
}

# Route every change below incrementally
global_route -start_incremental

# Add a VSS strap along the core's top edge, or what it lacks
# The power grid stage adds the strap now, and this adds nothing to its databases. It stays for
# databases made before, whose strap came from the ECO.
source $::env(SCL_FLOW)/power_eco.tcl
supply_top_strap VSS

# Bring the clk_pix port registers near the clock's mean arrival
# The measures here read the extraction, which lacks the moved pins, and sign-off judges them.
source $::env(SCL_FLOW)/sram_clock.tcl
source $::env(SCL_FLOW)/port_clock.tcl
port_clock_attach clk_pix 40.0 30.0 200 {{} {}}
port_scan_head clk_pix 40.0
timing_summary 5_2_route_eco$::env(SCL_ECO_ROUND)_port

# Strengthen the SRAM clock gates, repeat far leaves at their registers and spread delay chains
# Only the first round changes the tree. Later rounds repair on an extraction that has its wires.
if {$::env(SCL_ECO_ROUND) == 1} {
    source $::env(SCL_FLOW)/clock_eco.tcl
    sram_gate_resize ICGx4_ASAP7_75t_L
    clock_leaf_repeat 20.0 BUFx4_ASAP7_75t_L
    clock_chain_spread 5.0
    timing_summary 5_2_route_eco$::env(SCL_ECO_ROUND)_clock
}

# Delay the SRAMs that lead their registers by more than 60 ps
source $::env(SCL_FLOW)/clock_eco.tcl
sram_gate_delay 50.0 40.0 60.0 {BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R} 3 sram_clock_delay_$::env(SCL_ECO_ROUND)
sram_clock_report

# Split the long wires whose far loads break the slew limit
# A wire repeater of repair_design drove 127 um to one inverter, whose input read 439 ps of slew
# on the extraction against the limit of 320 ps, and repair_design, which buffers by its own wire
# estimate, left it. Each such load gets a buffer halfway along from its driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set split 0
set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name] || [info exists seen($name)]} continue
    set seen($name) 1
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set buffer [odb::dbInst_create $block $split_master "slew_split_$::env(SCL_ECO_ROUND)_$split"]
    set split_net [odb::dbNet_create $block "slew_split_net_$::env(SCL_ECO_ROUND)_$split"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $split_net
    $iterm disconnect
    $iterm connect $split_net
    $buffer setLocation [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]
    $buffer setPlacementStatus PLACED
    incr split
    puts [format "ECO: %s split halfway from %s, %.1f um away" $name [[$driver getInst] getName] \
        [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($micron)}]]
}
puts "ECO: $split long wires split for slew"

# Remove hold buffers that setup needs and hold can spare
# A buffer must leave 10 ps of hold, the hold repair's margin below and 5 ps for the estimate.
# Only paths under 100 ps of setup are trimmed, since one hold buffer with its wires costs 34 to
# 86 ps at the slow corner on the pixel inputs, and a path above that keeps its setup if the
# hold repair puts one back.
source $::env(SCL_FLOW)/hold_trim.tcl
hold_trim 10.0 100.0 8

# Repair slew, then setup, then hold
# Slew is repaired to 10% inside its limit, since the nets that the ECO routes again are the only
# ones whose parasitics are estimated.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose

# Legalise the new and resized cells around the others
# Unchanged cells are locked, so that the legaliser moves only what the ECO added, resized or moved.
set locked {}
source $::env(SCL_FLOW)/clock_eco.tcl
set gate_boxes [sram_gate_boxes 2.0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]} continue
    if {[dict get $before_place $name] ne [$inst getLocation]} continue
    if {[sram_gate_neighbour $inst $gate_boxes]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
legalise_repairs
foreach inst $locked { $inst setPlacementStatus PLACED }

# Take the wires off every net whose pins changed or whose cells moved or were resized
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName] \
        && [dict get $before_place $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [eco_net_pins $net]} {
        dict set changed $name $net
    }
}
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $changed] nets to route again"
global_route -end_incremental -allow_congestion

# Save the database for the detailed route, which runs in a session of its own
orfs_write_db $::env(RESULTS_DIR)/$::env(SCL_ECO_OUT)
