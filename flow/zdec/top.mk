# TOP LEVEL
# The lane is hardened: the top is synthesized with the lane as a cell of its timing view and placed with
# its LEF abstract. TOP_WORK and LANE_VIEWS may point elsewhere for a trial run.
TOP_WORK ?= $(BUILD)/zdec
LANE_VIEWS ?= $(BUILD)/zdec_lane/views
LANE_ROUTED_DB := $(BUILD)/zdec_lane/orfs/results/asap7/zdec_lane/base/6_final.odb
LANE_ODB ?= $(LANE_ROUTED_DB)
TOP_FILES := $(filter-out rtl/lane/%,$(TOP_RTL))
TOP_RESULTS = $(TOP_WORK)/orfs/results/asap7/zdec/base
TOP_TIMING_SDC ?= constraints/zdec/func.sdc

.PHONY: lane-views top-netlist top-place top-timing top-route-trial top-check top-image top-early
lane-views: $(LANE_VIEWS)/zdec_lane.lef $(foreach corner,slow typical fast,$(LANE_VIEWS)/zdec_lane_$(corner).lib)
top-netlist: $(TOP_WORK)/netlist/synth.v
top-place: $(TOP_WORK)/place/zdec.def
top-timing: $(TOP_WORK)/place/timing.rpt
top-route-trial: $(TOP_WORK)/place/route_trial.log
top-image: $(TOP_WORK)/place/zdec.png

# LANE ABSTRACT
# With the whole L blocked on M1 to M6, as the plan has it, the top's global route left 9,000 to 13,000
# overflowing edges across the lanes' arms (runs/top_route.rst). The top therefore uses the tracks that the
# lane leaves free on M3 to M6; on M1 and M2, where it needs hardly any, the whole L stays blocked. The
# supply straps are written in pieces (lane_abstract.py says why). Each signal pin also takes the lane's
# wire that joins it on its layer, with the lane's exact shapes round that wire: a grown obstruction against
# a pin's inner end is an end-of-line fault to the router's checker. The lane's vias near the pins are not
# written as cuts, which met the top's vias on the pins in 25 cut shorts that the router could not clear
# (runs/top_closure.rst). The metal round each of them is blocked instead, 25 nm beyond the cut on each
# layer where the via is not on a pin, so that the top's vias keep the V4 spacing to them (runs/top_t10.rst).
# The keep-outs stop 60 nm short of every pin. The end-of-line keep-out of M4 and M5 reaches 48 nm beyond a
# wire's end, and a keep-out inside it at a pin's inner end was a marker to the router's checker.
# A placed lane, as CI takes it, has no vias yet. An empty LANE_ABSTRACT_ARGS writes the blocked abstract.
ifeq ($(LANE_ODB),$(LANE_ROUTED_DB))
LANE_VIA_KEEPOUT = --routed-def $(BUILD)/zdec_lane/final/zdec_lane.def \
  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --via-keepout 0.025 --pin-clearance 0.06
endif
LANE_ABSTRACT_ARGS ?= --open-tracks --blocked-layers M1,M2 --supply-piece 5.4 --pin-wires 30 \
  --exact-lef $(LANE_VIEWS)/zdec_lane_exact.lef $(LANE_VIA_KEEPOUT)

# The arguments are kept in a file that changes only with them, so that the abstract is redone when they do.
$(LANE_VIEWS)/abstract.args: FORCE
	mkdir -p $(@D)
	echo '$(LANE_ABSTRACT_ARGS)' | cmp -s - $@ || echo '$(LANE_ABSTRACT_ARGS)' > $@

# The top takes its lane views from the routed lane, whose database is written with its final DEF.
ifeq ($(LANE_ODB),$(LANE_ROUTED_DB))
$(LANE_ODB): $(BUILD)/zdec_lane/final/zdec_lane.def ;
endif

# FLOW CONSTRAINTS
ifneq ($(TOP_WORK),$(BUILD)/zdec)
$(TOP_WORK)/flow.sdc: $(call stamped,constraints/zdec/zdec.sdc)
	mkdir -p $(@D)
	(echo "set top_mode flow"; cat constraints/zdec/zdec.sdc) > $@
endif

# LIBRARIES FOR THE TOP
$(TOP_WORK)/lib/.done: $(KIT_LIB)/.done $(LANE_VIEWS)/zdec_lane_slow.lib
	mkdir -p $(@D)
	ln -sf $(abspath $(KIT_LIB))/*.lib $(@D)/
	ln -sf $(abspath $(LANE_VIEWS)/zdec_lane_slow.lib) $(@D)/zdec_lane_slow.lib
	touch $@

# LANE COVERS FOR PLACEMENT
$(TOP_WORK)/cover/zdec_lane_cover.lef $(TOP_WORK)/cover/zdec_lane_bar.lib &: $(LANE_VIEWS)/zdec_lane.lef $(LANE_VIEWS)/zdec_lane_slow.lib \
  $(call stamped,flow/zdec/lane_cover.py)
	mkdir -p $(@D)
	python3 flow/zdec/lane_cover.py --lef $(LANE_VIEWS)/zdec_lane.lef --notch $(LANE_VIEWS)/zdec_lane.notch \
	  --lib $(LANE_VIEWS)/zdec_lane_slow.lib --out-lef $(TOP_WORK)/cover/zdec_lane_cover.lef \
	  --out-lib $(TOP_WORK)/cover/zdec_lane_bar.lib

# PLACEMENT CHECK
# The lane is a rectangle to the legalizer, so the top's own check holds every top cell out of each L.
# It must also reject a layout with one pocket cell moved into a lane.
TOP_CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)
top-check: $(TOP_WORK)/place/zdec.def
	python3 scripts/check_top_placement.py --def $< --lane-lef $(LANE_VIEWS)/zdec_lane.lef \
	  --notch $(LANE_VIEWS)/zdec_lane.notch $(TOP_CELL_LEFS:%=--cell-lef %)
	python3 tests/cases/check_top_placement/make_bad_layout.py $< $(TOP_WORK)/place/bad_layout.def
	if python3 scripts/check_top_placement.py --def $(TOP_WORK)/place/bad_layout.def \
	  --lane-lef $(LANE_VIEWS)/zdec_lane.lef --notch $(LANE_VIEWS)/zdec_lane.notch \
	  $(TOP_CELL_LEFS:%=--cell-lef %); then echo "check_top_placement passed a bad layout"; exit 1; fi

# EARLY SIGN-OFF
top-early: $(TOP_WORK)/place/zdec.def
	signoff run signoff/zdec.toml --early $< --out $(BUILD)/signoff/zdec.early

# PICTURE
# Supply wires are left out of the picture's copy of the DEF, so that the cells show.
$(TOP_WORK)/place/zdec.png: $(TOP_WORK)/place/zdec.def
	awk '/^SPECIALNETS/,/^END SPECIALNETS/ {next} {print}' $< > $(TOP_WORK)/place/picture.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(TOP_WORK)/place/picture.def IMAGE_FILE=$@ \
	  EXTRA_LEFS=$(LANE_VIEWS)/zdec_lane.lef openroad -exit scripts/layout_image.tcl > $(TOP_WORK)/place/picture.log 2>&1

include tools/top_tools.mk
