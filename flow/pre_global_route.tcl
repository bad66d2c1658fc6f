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

# Route the clock nets first, balance them on their own route and hold them fixed
# The hook runs inside a procedure, so what the later hooks of this stage read is kept in globals.
source $::env(SCL_FLOW)/clock_route.tcl
source $::env(SCL_FLOW)/clock_balance.tcl
source $::env(SCL_FLOW)/timing_summary.tcl
set ::clock_route_spef $::env(RESULTS_DIR)/5_1_grt_clock.spef
set held [clock_route_hold]
global_route -congestion_iterations 30
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
clock_branch_spread "clock nets routed globally"
sram_clock_report

# Balance the clk_pix gated branches and leaves on the clock's global route, hang the SRAM
# clock gates on the balanced tree and bring the port registers near its mean
# Every change is routed before its arrival is measured. With the clock nets alone this takes
# seconds a change, where the same choices among every routed net took about 43 minutes.
set update {{global_route -start_incremental} {global_route -end_incremental -allow_congestion; estimate_parasitics -global_routing}}
clock_branch_balance 12.0 80.0 160.0 BUFx4_ASAP7_75t_L 6 $update
sram_clock_attach 50.0 500.0 1 $update
port_clock_attach clk_pix 40.0 30.0 200 $update
clock_branch_spread "clock nets balanced on their global route"

# Route the clock nets in detail and extract them
set arguments [list -output_drc $::env(REPORTS_DIR)/5_1_grt_clock_drc.rpt -verbose 1]
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$arguments
clock_route_extract $::clock_route_spef
clock_branch_spread "clock nets routed in detail"
sram_clock_report

# Balance again on the extraction and hang the SRAM gates again, then route the changes in detail
# The SRAM gates come last, since a balance after them moved the registers that they lead and left
# leads of -14.0 to 62.8 ps.
# The global route's estimate puts the leaves' delay too high: on the clock tree of 2c198fb the
# registers came 30 to 70 ps earlier once extracted, the SRAMs less, and SRAM leads chosen on the
# estimate fell to 22 to 70 ps. Each change here is measured with the changed nets estimated and
# every other clock net extracted.
clock_route_mark
set update {{global_route -start_incremental} {global_route -end_incremental -allow_congestion; clock_route_estimate_changed}}
clock_branch_balance 12.0 80.0 160.0 BUFx4_ASAP7_75t_L 3 $update
sram_clock_attach 50.0 500.0 1 $update
global_route -start_incremental
clock_route_prune
global_route -end_incremental -allow_congestion
clock_route_estimate_changed
clock_route_redetail $arguments $::clock_route_spef
clock_branch_spread "changed clock nets routed in detail again"
sram_clock_report
clock_route_release $held
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_clock.odb

# Hold the clock wires fixed once the flow's pin access has run, before it routes the signals
# Pin access must see the clock nets as ordinary routed nets: with their wires held as special
# wires it stopped with a segmentation fault in dbITerm::setAccessPoint. The flow calls
# pin_access next and then global_route, so pin_access is wrapped once to hold the clock after it.
rename ::pin_access ::clock_route_pin_access
proc ::pin_access {args} {
    ::clock_route_pin_access {*}$args
    rename ::pin_access {}
    rename ::clock_route_pin_access ::pin_access
    set ::clock_route_frozen [clock_route_freeze 0]
    set ::clock_route_locked [clock_route_lock]
    clock_route_wrap_placement
}
