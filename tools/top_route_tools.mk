# Top clock tree and global route: laypnr running OpenROAD-flow-scripts, one stage a call.

# CLOCK TREE
# The bound of 30 ps serves the limit between a port register and the mean arrival, and a slew of 60 ps at
# the slow corner keeps the typical clock slew under its limit, as in the lane. A leaf drives at most 40
# registers, since leaves of 63 and 64 in the west pocket reached 62.3 ps at TT.
# The core clock's and axil_clk's trees are built only below the trunks' register taps
# (flow/zdec/clock_trunk.tcl); axil_clk's tap is in the middle pocket.
TOP_POCKETS = $(shell echo "$$(awk '$$1 == "zdec_lane" {count++} END {print count + 0}' $(TOP_WORK)/netlist/synth.v 2>/dev/null) / 2" | bc)
TOP_CTS_ARGS = -max_skew 30 -max_slew 60 -sink_clustering_size 40 -sink_clustering_enable \
  -clk_nets {$(foreach pocket,$(shell seq 0 $$(( $(TOP_POCKETS) - 1 ))),clock_pocket_$(pocket)) \
  axil_clock_pocket_$(shell echo "($(TOP_POCKETS) - 1) / 2" | bc) tck}

$(TOP_RESULTS)/4_cts.odb: $(TOP_WORK)/place/zdec.def \
    $(call stamped,flow/zdec/cts.tcl flow/zdec/clock_trunk.tcl flow/zdec/cts_repair.tcl flow/zdec/route_report.tcl) \
    $(TOP_WORK)/cover/fast/zdec_lane_bar.lib $(TOP_WORK)/flow.sdc
	$(TOP_ORFS) CTS_ARGS="$(TOP_CTS_ARGS)" do-cts

# GLOBAL ROUTE
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb \
    $(call stamped,flow/zdec/route_layers.tcl flow/zdec/route_global.tcl flow/zdec/cover.tcl)
	$(TOP_ORFS) do-grt

# GLOBAL ROUTE DEF
# The picture and the placement check read a DEF, since the open tools cannot read laypnr's database.
$(TOP_ROUTED)/global_route.def: $(TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(@D)
	echo "read_db $<; write_def $@" > $(@D)/write_global_route_def.tcl
	$(PNR) -exit $(@D)/write_global_route_def.tcl > $(@D)/write_global_route_def.log 2>&1

# DETAILED ROUTE
# Fill goes in with the detailed route's hook, so the flow's own fill step gets no cells: it would check
# the placement with the real lanes in place. The platform adds to FILL_CELLS, so it is emptied here.
# The routed top's ECO (flow/zdec/route_eco.tcl) runs in the detailed route's hook, with the SDC's eco mode.
# Its settings for the layout tool stand in top_eco.tcl.
$(TOP_WORK)/eco.sdc: $(call stamped,constraints/zdec/zdec.sdc)
	mkdir -p $(@D)
	(echo "set top_mode eco"; cat constraints/zdec/zdec.sdc) > $@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_WORK)/eco.sdc \
    $(call stamped,flow/zdec/route_detail.tcl flow/zdec/route_eco.tcl flow/zdec/route_report.tcl flow/zdec/cover.tcl tools/top_eco.tcl)
	$(TOP_ORFS) FILL_CELLS= TOP_ECO_SETTINGS=$(CURDIR)/tools/top_eco.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL REPORT, DEF AND GDS
# The final report extracts the routed top and writes its DEF, netlist and SPEF; the GDS merge takes the
# lanes' GDS.
$(TOP_FINAL)/zdec.def: $(TOP_RESULTS)/5_route.odb $(call stamped,flow/zdec/route_final.tcl flow/zdec/layer_rc.tcl)
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_FINAL)/zdec.gds: $(TOP_FINAL)/zdec.def $(LANE_FINAL)/zdec_lane.gds $(call stamped,scripts/gds_stamp.py)
	$(TOP_ORFS) LANE_GDS=$(abspath $(LANE_FINAL))/zdec_lane.gds do-gds
	cp $(TOP_RESULTS)/6_final.gds $@.tmp
	python3 scripts/gds_stamp.py $@.tmp
	mv $@.tmp $@

# TOP VIEWS
# One laypnr session for the abstract and one for each corner's timing view, from the routed top.
TOP_VIEW_RUN = TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_VIEW_DIR=$(TOP_VIEWS) KIT_LIB=$(KIT_LIB) \
  LANE_VIEWS=$(LANE_VIEWS) TOP_SDC=constraints/zdec/func.sdc TOP_SPEF=$(TOP_RESULTS)/6_final.spef

$(TOP_VIEWS)/zdec.lef: $(TOP_FINAL)/zdec.def $(call stamped,flow/zdec/views.tcl)
	mkdir -p $(@D)
	$(TOP_VIEW_RUN) TOP_VIEW=lef $(PNR) -exit flow/zdec/views.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }

$(TOP_VIEWS)/zdec_%.lib: $(TOP_FINAL)/zdec.def $(call stamped,flow/zdec/views.tcl constraints/zdec/zdec.sdc) \
  $(LANE_VIEWS)/zdec_lane_%.lib $(KIT_LIB)/.done
	mkdir -p $(@D)
	$(TOP_VIEW_RUN) TOP_VIEW=$* $(PNR) -threads 4 -exit flow/zdec/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
