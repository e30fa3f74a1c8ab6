export DESIGN_NAME = zdec
export DESIGN_NICKNAME = zdec
export PLATFORM = asap7

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

# NETLIST AND CONSTRAINTS
export TOP_WORK ?= $(PROJECT_DIR)/build/zdec
export SDC_FILE = $(TOP_WORK)/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# LANE VIEWS
# The cover views stand in for the lane while the top's cells are placed (see cover.tcl).
export LANE_VIEWS ?= $(PROJECT_DIR)/build/zdec_lane/views
export ADDITIONAL_LEFS = $(LANE_VIEWS)/zdec_lane.lef $(TOP_WORK)/cover/zdec_lane_cover.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/zdec_lane_slow.lib $(TOP_WORK)/cover/zdec_lane_bar.lib

# FLOORPLAN
# Two rows of lanes, one column for each pair, with the lane's own size, 10 um channels between them and a
# margin for the pins all round. The die follows from the lane's abstract and from the number of lane
# instances in the netlist. The margin is a multiple of the 0.576 um grid on which lanes.tcl puts the
# lanes.
LANE_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(LANE_VIEWS)/zdec_lane.lef)
LANE_HEIGHT := $(shell awk '$$1 == "SIZE" {print $$4; exit}' $(LANE_VIEWS)/zdec_lane.lef)
LANE_COUNT := $(shell awk '$$1 == "zdec_lane" {count++} END {print count + 0}' $(TOP_WORK)/netlist/synth.v 2>/dev/null)
ifeq ($(filter-out 0,$(LANE_COUNT)),)
$(error no zdec_lane instance in $(TOP_WORK)/netlist/synth.v)
endif
export LANE_COLUMNS := $(shell echo "($(LANE_COUNT) + 1) / 2" | bc)
export LANE_CHANNEL = 10
export LANE_MARGIN = 10.944
TOP_WIDTH := $(shell echo "2 * $(LANE_MARGIN) + $(LANE_COLUMNS) * $(LANE_WIDTH) + ($(LANE_COLUMNS) - 1) * $(LANE_CHANNEL)" | bc)
TOP_HEIGHT := $(shell echo "2 * $(LANE_MARGIN) + 2 * $(LANE_HEIGHT) + $(LANE_CHANNEL)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo "$(TOP_WIDTH) - 1.08" | bc) $(shell echo "$(TOP_HEIGHT) - 1.08" | bc)

export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/zdec/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/zdec/lanes.tcl
# The macro placer would otherwise keep soft blockages round each lane's outline, which cover the pockets.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export TAPCELL_TCL = $(PROJECT_DIR)/flow/zdec/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/zdec/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/zdec/bumps.tcl

# ROUTING LAYERS
# M8 and M9 carry supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/zdec/place_start.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/zdec/place_end.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/zdec/layer_rc.tcl
