# TOP CLOCK TREE AND ROUTING
# Each stage keeps its database and starts from the one before it.
TOP_ROUTED = $(TOP_WORK)/route

.PHONY: top-cts top-grt top-grt-image top-grt-check
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-grt-image: $(TOP_ROUTED)/global_route.png

# FAST BAR VIEW
$(TOP_WORK)/cover/fast/zdec_lane_bar.lib: $(LANE_VIEWS)/zdec_lane.lef $(LANE_VIEWS)/zdec_lane_fast.lib flow/zdec/lane_cover.py
	mkdir -p $(@D)
	python3 flow/zdec/lane_cover.py --lef $(LANE_VIEWS)/zdec_lane.lef --notch $(LANE_VIEWS)/zdec_lane.notch \
	  --lib $(LANE_VIEWS)/zdec_lane_fast.lib --out-lef $(@D)/zdec_lane_cover.lef --out-lib $@

# PLACEMENT CHECK AFTER THE TREE
top-grt-check: $(TOP_ROUTED)/global_route.def
	python3 scripts/check_top_placement.py --def $< --lane-lef $(LANE_VIEWS)/zdec_lane.lef \
	  --notch $(LANE_VIEWS)/zdec_lane.notch $(TOP_CELL_LEFS:%=--cell-lef %)

# PICTURE
# Supply wires are left out of the picture's copy of the DEF, so that the cells show.
$(TOP_ROUTED)/global_route.png: $(TOP_ROUTED)/global_route.def scripts/layout_image.tcl
	awk '/^SPECIALNETS/,/^END SPECIALNETS/ {next} {print}' $< > $(basename $@)_picture.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(basename $@)_picture.def IMAGE_FILE=$@ \
	  EXTRA_LEFS=$(LANE_VIEWS)/zdec_lane.lef openroad -exit scripts/layout_image.tcl > $(basename $@)_picture.log 2>&1

include tools/top_route_tools.mk
