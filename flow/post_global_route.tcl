# After global routing

source $::env(SCL_FLOW)/timing_summary.tcl
source $::env(SCL_FLOW)/sram_clock.tcl
source $::env(SCL_FLOW)/legalise.tcl

# Report with the global-route parasitics of the signals and the clock's extracted parasitics
# The clock nets were routed in detail, balanced and held fixed before the signals were routed
# (pre_global_route.tcl), and the SRAM clock gates and the port registers were hung on that tree.
estimate_parasitics -global_routing
clock_route_parasitics $::clock_route_spef
sram_clock_report
timing_summary 5_1_grt_routed

# Start each scan chain near the clock's mean arrival
# A chain head chosen after global route also made a scan path that no stage had timed.
source $::env(SCL_FLOW)/port_clock.tcl
global_route -start_incremental
port_scan_head clk_pix 40.0
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
clock_route_parasitics $::clock_route_spef

# Read the constraints again, so that the port budgets count from the routed tree's mean
set ::clock_tree_built 1
source $::env(SCL_FUNC_SDC)
set_propagated_clock [all_clocks]

# Estimate from placement once before the global-route estimate
# Without it, the repair after a connection changed between incremental routes stopped with
# EST-0104 (inconsistent parasitics state).
estimate_parasitics -placement
estimate_parasitics -global_routing
clock_route_parasitics $::clock_route_spef
sram_clock_report
timing_summary 5_1_grt_attached

# Repair slew and capacitance, then setup and hold, rerouting what moved
# This takes the place of the flow's own repair at this stage, whose legalisation would push the
# hold buffers out of the bus columns. Slew and capacitance are repaired to 20% inside their limits
# and setup to 15 ps, because in the first full run detailed routing lengthened nets past the slew
# limit at 271 pins and took 9.4 ps of setup at the worst endpoint from the global-route figures.
# The incremental routes allow congestion and keep its report, because an overflow of one track
# in two gcells at an SRAM edge stopped the stage once, and detailed routing clears such spots.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 15

# Keep the registers at their size
# Their clock wires are held fixed and the registers locked, and an upsized register overlapped
# its neighbours in legalisation (DPL-0033), so repair buffers their outputs instead.
set_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

global_route -start_incremental
repair_design_helper
legalise_repairs
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
clock_route_parasitics $::clock_route_spef
global_route -start_incremental
repair_timing_helper
legalise_repairs
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Repair setup and hold again where legalisation undid them
# In one run the legaliser moved 32 repair cells by up to 36 um after timing repair, and hold at
# the fast corner fell from +10 ps to -11.1 ps at 12 endpoints. In another its second attempt
# moved hold buffers up to 80 um, and setup fell to -868 ps with hold still met.
estimate_parasitics -global_routing
clock_route_parasitics $::clock_route_spef
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "After legalisation: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    if {$setup_slack < 0} { repair_timing_helper -setup }
    repair_timing_helper -hold
    legalise_repairs
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
    estimate_parasitics -global_routing
    clock_route_parasitics $::clock_route_spef
}

sram_clock_report
clock_branch_spread "end of the global route stage"
timing_summary 5_1_grt

# Put the clock wires back as routed wires for the database of this stage
clock_route_unwrap_placement
clock_route_resized
clock_route_unlock $::clock_route_locked
clock_route_thaw $::clock_route_frozen
