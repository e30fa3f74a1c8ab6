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
export PRE_PDN_TCL = $(PROJECT_DIR)/flow/zdec/pdn_start.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/zdec/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/zdec/pdn_end.tcl

# ROUTING LAYERS
# M8 and M9 carry supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# The top's own flops become scan flops after the floorplan and form four chains on scan_in[24] to [27].
# The RTL joins chain k of each upper lane to chain k of the lower lane that faces it, through a lockup
# latch in the pocket, on scan_in[8p + k] and scan_out[8p + k] for pocket p. The stitching traces every such
# join from SCAN_LANE_PAIRS and stops if one is missing. The TAP controls test, so its flops stay out: those
# with the asynchronous TAP reset by rule, the others by name.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT := $(shell echo "8 * ($(LANE_COUNT) / 2)" | bc)
export SCAN_OUTPUT_LOCKUP = 1
export SCAN_LAST_CLOCK = clk
export SCAN_EXCLUDE = u_tap.*
export SCAN_LANE_PAIRS := $(shell for pocket in $$(seq 0 $$(( $(LANE_COUNT) / 2 - 1 ))); do \
  echo "g_lane[$$(( 2 * pocket + 1 ))].g_present.u_lane g_lane[$$(( 2 * pocket ))].g_present.u_lane $$(( 8 * pocket ))"; done)

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/zdec/place_start.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/zdec/place_end.tcl
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# DETAILED ROUTE
# The router's iterations are capped, so that a route that cannot close ends with its violations counted
# rather than running on.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/zdec/route_detail.tcl
export TOP_ECO_SDC = $(TOP_WORK)/eco.sdc
export DETAILED_ROUTE_END_ITERATION = 20
export TOP_FILL_CELLS = $(foreach vt,R L,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6,$(cell)_ASAP7_75t_$(vt)))

# FINAL REPORT AND GDS
# The lanes' GDS is merged in; their SRAMs have no layout in the kit.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/zdec/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/zdec/route_final.tcl
export LANE_GDS ?= $(PROJECT_DIR)/build/zdec_lane/final/zdec_lane.gds
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# CLOCK TREE
# The tree is built without the flow's own repair. The repair hook reads the SDC again once the tree stands,
# so that port budgets count from the registers' mean clock arrival; SDC_FILE is unset by then.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/zdec/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/zdec/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(SDC_FILE)

# TIMING REPAIR
# From the clock tree on, timing and repair see the slow and the fast corner, each with the lane's view
# and the cover's bar view of that corner.
ifneq ($(filter do-cts do-4_% do-grt do-5_% do-6_%,$(MAKECMDGOALS)),)
export CORNERS = slow fast
endif
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/zdec_lane_fast.lib $(TOP_WORK)/cover/fast/zdec_lane_bar.lib
export HOLD_SLACK_MARGIN = 20

# GLOBAL ROUTE
# The route is judged before any repair at global route, because the incremental repair legalizes with the
# real lanes in place and would move the notch cells. For the same reason antenna repair is left out.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/zdec/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/zdec/route_global.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
