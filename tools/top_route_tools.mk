# Top clock tree and global route: laypnr running OpenROAD-flow-scripts, one stage a call.

# CLOCK TREE
# The bound of 30 ps serves the limit between a port register and the mean arrival, and a slew of 60 ps at
# the slow corner keeps the typical clock slew under its limit, as in the lane.
TOP_CTS_ARGS = -max_skew 30 -max_slew 60

# Placement is only required to exist. It depends on every script in flow/zdec, these hooks too, so a
# change to a hook would otherwise place the top again.
$(TOP_RESULTS)/4_cts.odb: flow/zdec/cts.tcl flow/zdec/cts_repair.tcl flow/zdec/route_report.tcl \
    $(TOP_WORK)/cover/fast/zdec_lane_bar.lib | $(TOP_WORK)/place/zdec.def
	$(TOP_ORFS) CTS_ARGS="$(TOP_CTS_ARGS)" do-cts

# GLOBAL ROUTE
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/zdec/route_layers.tcl flow/zdec/route_global.tcl
	$(TOP_ORFS) do-grt

# GLOBAL ROUTE DEF
# The picture and the placement check read a DEF, since the open tools cannot read laypnr's database.
$(TOP_ROUTED)/global_route.def: $(TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	echo "read_db $<; write_def $@" > $(@D)/write_global_route_def.tcl
	$(PNR) -exit $(@D)/write_global_route_def.tcl > $(@D)/write_global_route_def.log 2>&1
