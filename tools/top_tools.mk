# Top level: the lane's views and the top's floorplan and placement run in laypnr, the top's synthesis in
# gatesyn.

# LANE VIEWS
# One laypnr session for the abstract and one for each corner's timing view.
LANE_VIEW_RUN = LANE_ODB=$(LANE_ODB) LANE_VIEW_DIR=$(LANE_VIEWS) KIT_LIB=$(KIT_LIB) \
  LANE_SDC=constraints/zdec_lane/lane.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

$(LANE_VIEWS)/zdec_lane.lef: $(LANE_ODB) \
  $(call stamped,flow/zdec_lane/abstract.tcl flow/zdec_lane/notch.tcl flow/zdec_lane/lane_abstract.py) $(LANE_VIEWS)/abstract.args
	mkdir -p $(@D)
	$(LANE_VIEW_RUN) LANE_VIEW=lef $(PNR) -exit flow/zdec_lane/abstract.tcl > $(@D)/lef.log 2>&1 || { tail -20 $(@D)/lef.log; exit 1; }
	python3 flow/zdec_lane/lane_abstract.py $@ --notch $(@D)/zdec_lane.notch $(LANE_ABSTRACT_ARGS) >> $(@D)/lef.log || { rm -f $@; exit 1; }

$(LANE_VIEWS)/zdec_lane_%.lib: $(LANE_ODB) $(call stamped,flow/zdec_lane/abstract.tcl constraints/zdec_lane/lane.sdc) \
  $(KIT_LIB)/.done
	mkdir -p $(@D)
	$(LANE_VIEW_RUN) LANE_VIEW=$* $(PNR) -threads 4 -exit flow/zdec_lane/abstract.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# TOP SYNTHESIS
# gatesyn takes the lane as the cell of its slow timing view, so the lane's RTL stays out.
$(TOP_WORK)/netlist/synth.v: $(call stamped,$(TOP_FILES) $(TOP_SDC) tools/synth.tcl) $(TOP_WORK)/lib/.done
	mkdir -p $(@D)
	gatesyn tools/synth.tcl zdec $(@D) $(TOP_WORK)/lib constraints/zdec/func.sdc $(TOP_FILES) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# TOP FLOORPLAN AND PLACEMENT
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/zdec/config.mk \
  OPENROAD_EXE=$(PNR) WORK_HOME=$(abspath $(TOP_WORK))/orfs NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_WORK))/netlist/synth.v TOP_WORK=$(abspath $(TOP_WORK)) \
  LANE_VIEWS=$(abspath $(LANE_VIEWS))

TOP_PLACE_SCRIPTS = $(addprefix flow/zdec/,pins.tcl lanes.tcl tapcell.tcl pdn_start.tcl pdn.tcl pdn_end.tcl bumps.tcl place_start.tcl \
  place_end.tcl \
  cover.tcl) $(addprefix flow/common/,tapcell.tcl scan_swap.tcl scan_stitch.tcl)

$(TOP_WORK)/place/zdec.def: $(TOP_WORK)/netlist/synth.v $(TOP_WORK)/flow.sdc $(TOP_WORK)/cover/zdec_lane_cover.lef \
    $(LANE_VIEWS)/zdec_lane.lef $(call stamped,flow/zdec/config.mk $(TOP_PLACE_SCRIPTS))
	$(TOP_ORFS) do-yosys do-1_synth do-floorplan do-place
	mkdir -p $(@D)
	echo "read_db $(TOP_RESULTS)/3_place.odb; write_def $@" > $(@D)/write_def.tcl
	$(PNR) -exit $(@D)/write_def.tcl

# PLACED TIMING
$(TOP_WORK)/place/timing.rpt: $(TOP_WORK)/place/zdec.def $(call stamped,$(TOP_TIMING_SDC) flow/zdec/placed_timing.tcl)
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_SDC_FILE=$(TOP_TIMING_SDC) KIT_LIB=$(KIT_LIB) \
	  LANE_LIB=$(LANE_VIEWS)/zdec_lane_slow.lib PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(PNR) -threads 4 -exit flow/zdec/placed_timing.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }

# SPINE ROUTE TRIAL
$(TOP_WORK)/place/route_trial.log: $(TOP_WORK)/place/zdec.def $(call stamped,flow/zdec/route_trial.tcl)
	TOP_ODB=$(TOP_RESULTS)/3_place.odb ROUTE_REPORT=$(TOP_WORK)/place/congestion.rpt \
	  $(PNR) -threads 4 -exit flow/zdec/route_trial.tcl > $@ 2>&1 || { tail -20 $@; exit 1; }
