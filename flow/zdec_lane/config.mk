export DESIGN_NAME = zdec_lane
export DESIGN_NICKNAME = zdec_lane
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export SDC_FILE = $(PROJECT_DIR)/build/zdec_lane/flow.sdc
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
export LANE_SIZE ?= 192.78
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
