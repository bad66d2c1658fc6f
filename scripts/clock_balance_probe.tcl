# Clock-first branch balance probe

# Runs under the flow's environment (make run) on the clock tree database, and writes no database.
# It routes the clock nets alone with the signals held back, balances the clk_pix gated branches
# and leaves on that route, then routes every net and reports the register arrivals at each step.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(SCL_FLOW)/pre_global_route.tcl
source $::env(SCL_FLOW)/clock_balance.tcl

# Give every clock net twice the width and spacing on M4 to M7, as the recorded runs had
create_ndr -name clock_double -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set rule [$block findNonDefaultRule clock_double]
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} { $net setNonDefaultRule $rule }
}

# Route the clock nets alone
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
    $net setSpecial
    lappend held $net
}
puts "Clock balance probe: [llength $held] signal nets held back"
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_branch_spread "clock nets alone"

# Balance on the clock route
clock_branch_balance 12.0 80.0 160.0 BUFx4_ASAP7_75t_L 6 {{global_route -start_incremental} {global_route -end_incremental -allow_congestion; estimate_parasitics -global_routing}}

# Route every net again
foreach net $held { $net clearSpecial }
pin_access
global_route -congestion_iterations 30 -congestion_report_iter_step 5
estimate_parasitics -global_routing
clock_branch_spread "every net routed after the balance"

# List the units that lie off the target after the full route
set target [lindex [port_clock_means clk_pix] 0]
foreach unit [clock_branch_units] {
    lassign $unit inst input registers
    set offset [expr {[port_clock_mean $registers] - $target}]
    if {abs($offset) <= 12.0} continue
    puts [format "Clock balance probe: %s (%d registers) %+.1f ps off the mean on %s" [$inst getName] \
        [llength $registers] $offset [[[$inst findITerm $input] getNet] getName]]
}
