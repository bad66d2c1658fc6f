# After global routing

source $::env(SCL_FLOW)/timing_summary.tcl
source $::env(SCL_FLOW)/sram_clock.tcl
source $::env(SCL_FLOW)/legalise.tcl

# Report with the global-route parasitics
estimate_parasitics -global_routing
sram_clock_report
timing_summary 5_1_grt_routed

# Repair slew and capacitance, then setup and hold, rerouting what moved
# This takes the place of the flow's own repair at this stage, whose legalisation would push the
# hold buffers out of the bus columns.
global_route -start_incremental
repair_design_helper
legalise_repairs
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper
legalise_repairs
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
sram_clock_report
timing_summary 5_1_grt
