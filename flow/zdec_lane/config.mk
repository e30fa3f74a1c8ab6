export DESIGN_NAME = zdec_lane
export DESIGN_NICKNAME = zdec_lane
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export SDC_FILE ?= $(PROJECT_DIR)/build/zdec_lane/flow.sdc
export LANE_SDC = $(SDC_FILE)
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# The kit ships no layout for its SRAMs.
export GDS_ALLOW_EMPTY = fakeram.*

# FLOORPLAN
# The die is the L's bounding box; the footprint script cuts the rows out of the north-east notch. The side
# is a multiple of 0.81 um, so that its third falls on both the site and the row grid.
export LANE_SIZE ?= 184.68
export DIE_AREA = 0 0 $(LANE_SIZE) $(LANE_SIZE)
export CORE_AREA = 0.972 0.972 $(shell echo "$(LANE_SIZE) - 0.972" | bc) $(shell echo "$(LANE_SIZE) - 0.972" | bc)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/zdec_lane/footprint.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/zdec_lane/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(PROJECT_DIR)/flow/zdec_lane/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/zdec_lane/notch_clear.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# SCAN
# Flops become scan flops after the floorplan; chains are stitched by location after the first global
# placement and ordered again on the final one.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_OUTPUT_LOCKUP = 1

# PLACEMENT
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The tree is built without the flow's own repair. The repair hook reads the SDC again once the tree stands,
# so that port budgets count from the registers' mean clock arrival; SDC_FILE is unset by then.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/zdec_lane/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/zdec_lane/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_FLOW_SDC = $(SDC_FILE)

# TIMING REPAIR
# From the clock tree on, timing and repair see the slow and the fast corner together. Placement keeps the
# slow corner alone: placed with both, the lane's tree came out 50 ps longer and its routed setup slack
# 57 ps smaller. Hold is repaired to 20 ps: with 10 ps the routed lane kept 6 ps by the flow's reckoning
# and 3.6 ps at sign-off, and flat timing at the top reads hold inside the lane a few ps worse.
ifneq ($(filter do-cts do-4_% do-grt do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/zdec_lane/route_pins.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/zdec_lane/route_global.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/zdec_lane/route_detail.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/zdec_lane/route_final.tcl
