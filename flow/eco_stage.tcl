# Routed-database ECO

# The ECO reads the routed database that SCL_ECO_DB names and the parasitics extracted from it
# in a session of its own, and writes the routed database that SCL_ECO_OUT names.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCL_ECO_DB) 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(SCL_FLOW)/timing_summary.tcl
source $::env(SCL_FLOW)/sram_clock.tcl
source $::env(SCL_FLOW)/eco_vt.tcl

# Read the extracted parasitics for both corners
# The kit has one extraction rule set, so both corners read the same SPEF.
if {![file exists $::env(SCL_ECO_SPEF)]} { utl::error FLW 970 "No extracted parasitics in $::env(SCL_ECO_SPEF)." }
foreach corner {slow fast} { read_spef -corner $corner $::env(SCL_ECO_SPEF) }

# Read the constraints again on the routed tree
# The port budgets count from the registers' mean clock arrival, which moves after global
# routing. With the global-route constraints one input path read +6.5 ps here and -9.0 ps at
# sign-off, whose reference register was another one.
set ::clock_tree_built 1
source $::env(SCL_FUNC_SDC)
set_propagated_clock [all_clocks]
sram_clock_report
timing_summary 5_2_route_eco$::env(SCL_ECO_ROUND)_routed

# Balance the clk_mem columns, bring the port branches near the mean and trim the SRAM clock
# leads, then read the constraints again
source $::env(SCL_FLOW)/port_clock.tcl
source $::env(SCL_FLOW)/clock_eco.tcl
clock_mem_balance 8.0
port_branch_tune clk_pix 40.0
sram_gate_tune 50.0
sram_clock_report
source $::env(SCL_FUNC_SDC)
set_propagated_clock [all_clocks]

# Swap flavours for hold, then for setup
# Hold is mended to 3 ps where the cell keeps 30 ps of setup, and setup to 3 ps where the cell
# keeps 15 ps of hold. Sign-off extracts the same wires with the same rules.
set hold_swaps [eco_vt_repair hold 3.0 30.0 6]
set setup_swaps [eco_vt_repair setup 3.0 15.0 6]
puts "ECO: $hold_swaps cells slowed for hold, $setup_swaps sped up for setup"
timing_summary 5_2_route_eco$::env(SCL_ECO_ROUND)
orfs_write_db $::env(RESULTS_DIR)/$::env(SCL_ECO_OUT)
