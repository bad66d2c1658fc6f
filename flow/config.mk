# Discovery-SCL flow settings

SCL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SCL_ROOT ?= $(abspath $(SCL_FLOW)/..)
DESIGN_JSON ?= $(SCL_ROOT)/design.json

export DESIGN_NAME = discovery_scl
export DESIGN_NICKNAME = discovery_scl
export PLATFORM = asap7
export SCL_FLOW

# Sources
export VERILOG_FILES := $(shell python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); print(" ".join(os.path.join(os.path.dirname(os.path.abspath(sys.argv[1])), f) for f in d["files"]))' $(DESIGN_JSON))
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow reads the function mode with scan_en and test_mode free, so that shift paths get hold repair.
export SDC_FILE = $(SCL_ROOT)/constraints/discovery_scl_func.sdc
export SCL_TEST_FREE = 1

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries and corners
# LVT, named first, gives the flops, clock buffers and tie cells. RVT and SLVT are for sizing, and
# SLVT is held to its share of cells.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# Without the kit's adder map, and with the flow's own ABC pass alone, adders are mapped for delay
# rather than to chains of FAx1 and HAxp5.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 925.9
export SYNTH_CANONICALIZE_TCL = $(SCL_FLOW)/synth_clock_gates.tcl

# Floorplan
export SCL_UTILIZATION = 0.52
export SCL_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = $(SCL_FLOW)/outline.tcl
export FOOTPRINT_TCL = $(SCL_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SCL_FLOW)/scan_replace.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(SCL_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SCL_FLOW)/post_pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# The routability mode could not lower the congestion estimate at the SRAM pin channels, which the
# floorplan sets (1.09 to 1.07 in nine rounds), and added four minutes to global placement.
export GPL_ROUTABILITY_DRIVEN = 0
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_L
export POST_GLOBAL_PLACE_TCL = $(SCL_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(SCL_FLOW)/post_detail_place.tcl

# Repair margins in ps
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree and routing
include $(SCL_FLOW)/cts.mk
