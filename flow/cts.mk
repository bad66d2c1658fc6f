# Clock tree and routing settings

# Clock tree
# Timing repair after the tree runs in the post-tree step, once the constraints have been read
# again on the built tree, because the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(SCL_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(SCL_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SCL_FUNC_SDC := $(SDC_FILE)

# Global route
# The flow's repair after global routing is replaced by the post-route step, which keeps the hold
# buffers of the bus registers in their columns.
export PRE_GLOBAL_ROUTE_TCL = $(SCL_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SCL_FLOW)/post_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
