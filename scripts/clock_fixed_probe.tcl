# Fixed clock route probe

# Runs under the flow's environment (make clock-fixed-probe) on the clock tree database, and
# writes the database that it ends with as clock_fixed_grt.odb in the results folder. It routes
# the clock nets alone, first globally and then in detail, with the signal nets held back,
# balances the clk_pix gated branches and leaves on that route, extracts the clock nets, and then
# holds their wires fixed as special wires while the signal nets are routed globally around them.
# The register arrivals are reported at each step, each time on the clock's extracted wires once
# they exist, so that the balance is judged on the wire that the signals are routed around.
# SCL_PROBE_NDR = 1 gives every clock net twice the width and spacing on M4 to M7 first.
source $::env(SCRIPTS_DIR)/load.tcl
set from_clock [expr {[info exists ::env(SCL_PROBE_FROM_CLOCK)] && $::env(SCL_PROBE_FROM_CLOCK)}]
if {$from_clock} {
    load_design clock_fixed_clock.odb 4_cts.sdc
} else {
    load_design 4_cts.odb 4_cts.sdc
    source $::env(SCL_FLOW)/pre_global_route.tcl
}
source $::env(SCL_FLOW)/clock_balance.tcl
source $::env(SCL_FLOW)/timing_summary.tcl
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

if {!$from_clock && [info exists ::env(SCL_PROBE_NDR)] && $::env(SCL_PROBE_NDR)} {
    create_ndr -name clock_double -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
        -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
    set rule [$block findNonDefaultRule clock_double]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { $net setNonDefaultRule $rule }
    }
    puts "Clock fixed probe: wide rule on every clock net"
}

# Return the clock nets that the router routes
proc clock_fixed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}

# Extract the routed nets and read their parasitics at both corners
proc clock_fixed_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

# Copy a net's routed wire into special wires and take the routed wire off it
# Each segment becomes a rectangle and each via a via of the same kind at the same place, so that
# both routers see the wire as a fixed shape. The routed wire is kept detached, to be put back.
proc clock_fixed_freeze {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        return [list NULL 0]
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    set shapes 0
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[odb::dbShape_isVia $shape]} {
                lassign [odb::dbShape_getViaXY $shape] x y
                set via [odb::dbShape_getTechVia $shape]
                if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
                    [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
            }
            incr shapes
        }
    }
    odb::dbWire_detach $wire
    $net setSpecial
    return [list $wire $shapes]
}

# Route the clock nets alone
# With SCL_PROBE_FROM_CLOCK = 1 the probe starts from the clock route that an earlier probe saved.
set held {}
set started [clock seconds]
set spef $::env(RESULTS_DIR)/clock_fixed_clock.spef
if {$from_clock} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getSWires]]} continue
        lappend held $net
    }
    set_propagated_clock [all_clocks]
    foreach corner {slow fast} { read_spef -corner $corner $spef }
} else {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        $net setSpecial
        lappend held $net
    }
    puts "Clock fixed probe: [llength $held] signal nets held back, [llength [clock_fixed_nets]] clock nets"
    global_route -congestion_iterations 30
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    clock_branch_spread "clock nets routed globally"

    # Balance on the clock's global route
    clock_branch_balance 12.0 80.0 160.0 BUFx4_ASAP7_75t_L 6 {{global_route -start_incremental} {global_route -end_incremental -allow_congestion; estimate_parasitics -global_routing}}

    # Route the clock nets in detail and judge them on their extraction
    detailed_route -output_drc $::env(REPORTS_DIR)/clock_fixed_drc.rpt -verbose 1
    puts "Clock fixed probe: clock nets routed in detail after [expr {[clock seconds] - $started}] s"
    orfs_write_db $::env(RESULTS_DIR)/clock_fixed_clock.odb
    clock_fixed_extract $spef
}
clock_branch_spread "clock nets routed in detail, extracted"

# List the clock nets that have no wire
foreach net [clock_fixed_nets] {
    if {[$net getWire] ne "NULL"} continue
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getAvgXY] }]
    puts "Clock fixed probe: [$net getName] has no wire, pins $pins"
}

# Hold the clock wires fixed and route the signals around them
# Pin access runs first, with the clock nets as ordinary routed nets: with their wires held as
# special wires, pin_access stopped with a segmentation fault in dbITerm::setAccessPoint.
foreach net $held { $net clearSpecial }
pin_access
set frozen {}
set shapes 0
foreach net [clock_fixed_nets] {
    lassign [clock_fixed_freeze $net] wire count
    lappend frozen $net $wire
    incr shapes $count
}
puts "Clock fixed probe: [expr {[llength $frozen] / 2}] clock nets held as $shapes special shapes"
global_route -congestion_iterations 30 -congestion_report_iter_step 5
estimate_parasitics -global_routing
foreach corner {slow fast} { read_spef -corner $corner $spef }
clock_branch_spread "signals routed globally around the fixed clock"
timing_summary clock_fixed

# Put the clock wires back for the next stage, and save
foreach {net wire} $frozen {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    if {$wire ne "NULL"} { odb::dbWire_attach $wire $net }
}
orfs_write_db $::env(RESULTS_DIR)/clock_fixed_grt.odb
puts "Clock fixed probe: done after [expr {[clock seconds] - $started}] s"
