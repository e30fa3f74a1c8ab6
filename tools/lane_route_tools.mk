# Lane clock tree, routing and final report: laypnr running OpenROAD-flow-scripts, one stage a call.

# CLOCK TREE
# laypnr's tree builder trades skew for slack unless it is bounded. The bound of 30 ps serves the limit of
# 30 ps between a port register and the mean arrival, and a slew of 60 ps at the slow corner keeps the
# typical clock slew under its 60 ps limit.
LANE_CTS_ARGS = -max_skew 30 -max_slew 60
LANE_STAGE = $(LANE_ORFS) DESIGN_CONFIG=$(LANE_CONFIG)

$(LANE_RESULTS)/4_cts.odb: $(BUILD)/zdec_lane/place/zdec_lane.def $(BUILD)/zdec_lane/flow.sdc \
    $(call stamped,flow/zdec_lane/cts.tcl flow/zdec_lane/cts_repair.tcl flow/zdec_lane/stage_report.tcl)
	$(LANE_STAGE) CTS_ARGS="$(LANE_CTS_ARGS)" do-cts

# ROUTING
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(call stamped,flow/zdec_lane/route_pins.tcl flow/zdec_lane/route_global.tcl)
	$(LANE_STAGE) do-grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(call stamped,flow/zdec_lane/route_detail.tcl flow/zdec_lane/notch.tcl)
	$(LANE_STAGE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL REPORT AND DEF
# The final report extracts the routed lane and writes its DEF, netlist and SPEF.
$(LANE_FINAL)/zdec_lane.def: $(LANE_RESULTS)/5_route.odb $(call stamped,flow/zdec_lane/route_final.tcl)
	$(LANE_STAGE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.def $@

# GLOBAL ROUTE DEF
# The picture at global route is drawn from a DEF, since the open tools cannot read laypnr's database.
$(LANE_ROUTED)/global_route.def: $(LANE_RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	echo "read_db $<; write_def $@" > $(@D)/write_global_route_def.tcl
	$(PNR) -exit $(@D)/write_global_route_def.tcl > $(@D)/write_global_route_def.log 2>&1
