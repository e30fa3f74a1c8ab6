# LANE CLOCK TREE, ROUTING AND GDS
# Each stage keeps its database and starts from the one before it, so a change to a stage's hook redoes
# that stage and those after it only. LANE_CONFIG may point at a trial copy of the lane's settings.
LANE_CONFIG ?= $(CURDIR)/flow/zdec_lane/config.mk
LANE_ROUTED = $(BUILD)/zdec_lane/route
LANE_FINAL = $(BUILD)/zdec_lane/final
LANE_ORFS_WORK = DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/zdec_lane/orfs LANE_SIZE=$(LANE_SIZE)

.PHONY: lane-cts lane-grt lane-route lane-final lane-gds lane-grt-image lane-route-image
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_FINAL)/zdec_lane.def
lane-gds: $(LANE_FINAL)/zdec_lane.gds
lane-grt-image: $(LANE_ROUTED)/global_route.png
lane-route-image: $(LANE_FINAL)/zdec_lane.png

# GDS
# The fakeram macros have no layout, so their cells stay empty in the merge (GDS_ALLOW_EMPTY). The stream's
# dates are fixed, so that a rebuild from unchanged inputs gives the same bytes.
$(LANE_FINAL)/zdec_lane.gds: $(LANE_FINAL)/zdec_lane.def $(call stamped,scripts/gds_stamp.py)
	$(MAKE) -f $(FLOW_HOME)/Makefile $(LANE_ORFS_WORK) do-gds
	cp $(LANE_RESULTS)/6_final.gds $@.tmp
	python3 scripts/gds_stamp.py $@.tmp
	mv $@.tmp $@

# PICTURES
# Supply wires are left out of the picture's copy of the DEF, so that the cells and the routing show.
define layout_picture
	awk '/^SPECIALNETS/,/^END SPECIALNETS/ {next} {print}' $< > $(basename $@)_picture.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(basename $@)_picture.def IMAGE_FILE=$@ \
	  openroad -exit scripts/layout_image.tcl > $(basename $@)_picture.log 2>&1
endef

$(LANE_ROUTED)/global_route.png: $(LANE_ROUTED)/global_route.def $(call stamped,scripts/layout_image.tcl)
	$(layout_picture)

$(LANE_FINAL)/zdec_lane.png: $(LANE_FINAL)/zdec_lane.def $(call stamped,scripts/layout_image.tcl)
	$(layout_picture)

include tools/lane_route_tools.mk
