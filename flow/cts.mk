# Clock tree and routing settings

# Clock tree
# Timing repair after the tree runs in the post-tree step, once the constraints have been read
# again on the built tree, because the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(SCL_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SCL_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Clusters of at most ten sinks within 30 um keep leaf wires short, a buffer every 50 um keeps the
# trunks' slew down once they are routed, and the levels are balanced without dummy loads, which
# had added about 100 ps to the late branches with global-route parasitics.
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 10 \
	-sink_clustering_max_diameter 30 -distance_between_buffers 50 -balance_levels \
	-dont_use_dummy_load -repair_clock_nets -root_buf BUFx12_ASAP7_75t_L -buf_list {$(CTS_BUF_LIST)}

# The flow's own metrics reports are left out, since each stage prints its own summary.
export SKIP_REPORT_METRICS = 1
export SCL_FUNC_SDC := $(SDC_FILE)

# Global route
# The flow's repair after global routing is replaced by the post-route step, which keeps the hold
# buffers of the bus registers in their columns.
export PRE_GLOBAL_ROUTE_TCL = $(SCL_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCL_FLOW)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
# The clock nets keep the wires that the global route stage gave them (clock_route.tcl).
export PRE_DETAIL_ROUTE_TCL = $(SCL_FLOW)/pre_detail_route.tcl
# The routed-database ECO runs at the end of this stage, on a copy saved before it.
export POST_DETAIL_ROUTE_TCL = $(SCL_FLOW)/post_detail_route.tcl
