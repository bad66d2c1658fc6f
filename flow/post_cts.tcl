# After the clock tree

source $::env(SCL_FLOW)/timing_summary.tcl

# Build the clk_mem tree and legalise its buffers
source $::env(SCL_FLOW)/clock_mem_tree.tcl
detailed_placement

# Read the constraints again on the built tree
# The port budgets then count from the registers' mean clock arrival. The parasitics come first,
# because the reference register for each budget is picked by its arrival.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SCL_FUNC_SDC)
set_propagated_clock [all_clocks]

# Split the leaves whose sinks lie far apart, before the chains follow the leaves
source $::env(SCL_FLOW)/clock_leaf_split.tcl
source $::env(SCL_FLOW)/legalise.tcl
clock_leaf_split 25.0
legalise_repairs

# Stitch the chains again, leaf by leaf
set ::scan_order clock
source $::env(SCL_FLOW)/scan_stitch.tcl
estimate_parasitics -placement

# Hang the SRAM clock gates on the tree
# Each gate goes on the clk_pix tree net that clocks its SRAM closest to 50 ps ahead of the mean
# arrival at the registers that drive the SRAM, with a penalty for the wire to a distant net.
# Every tree net on the die is a candidate. With only the nets driven within 60 um, two gates at
# the die's north edge found nothing but register leaves there, and their SRAMs came 197 ps after
# the registers.
source $::env(SCL_FLOW)/sram_clock.tcl
sram_clock_attach 50.0 500.0 2 {{} {estimate_parasitics -placement}}
estimate_parasitics -placement
sram_clock_report

# Repair setup and hold at both corners
timing_summary 4_1_cts_tree
repair_timing_helper

# Legalise and connect the repair cells
legalise_repairs

estimate_parasitics -placement
sram_clock_report
timing_summary 4_1_cts
