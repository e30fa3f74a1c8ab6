BUILD := build
LANE_SIZE ?= 184.68

design_files = $(shell python3 -c "import json,sys; print(' '.join(json.load(open('$(1)'))['files']))")
LANE_RTL := $(call design_files,designs/zdec_lane.json)
TOP_RTL := $(call design_files,designs/zdec.json)
LANE_SDC := $(wildcard constraints/zdec_lane/*.sdc)
TOP_SDC := $(wildcard constraints/zdec/*.sdc)

.PHONY: all cases model lane-synth lane-place lane-checks lane-early lane-eq check-floorplan ci clean
all: lane-place

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: FORCE
$(BUILD)/zdec_lane/rtl.md5: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl FORCE ; $(content_stamp)
$(BUILD)/zdec/rtl.md5: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE ; $(content_stamp)
$(BUILD)/zdec_lane/floorplan.md5: flow/zdec_lane/config.mk flow/zdec_lane/*.tcl flow/common/*.tcl FORCE ; $(content_stamp)
# $(call stamped,FILES) names a stamp for each file, so that a rule on the stamps is redone when a file's
# content changes and not when a checkout gives it a new date.
STAMPS = $(BUILD)/stamps
stamped = $(patsubst %,$(STAMPS)/%.md5,$(1))
$(STAMPS)/%.md5: % FORCE ; $(content_stamp)

# FLOW CONSTRAINTS
# The flow copies its SDC elsewhere, so it gets the mode's setting and the shared file in one piece.
$(BUILD)/zdec_lane/flow.sdc: $(call stamped,constraints/zdec_lane/lane.sdc)
	mkdir -p $(@D)
	(echo "set lane_mode flow"; cat constraints/zdec_lane/lane.sdc) > $@

$(BUILD)/zdec/flow.sdc: $(call stamped,constraints/zdec/zdec.sdc)
	mkdir -p $(@D)
	(echo "set top_mode flow"; cat constraints/zdec/zdec.sdc) > $@

# TEST FRAMES
cases:
	python3 tests/cases/gen_frames.py

# PROTOCOL MODELS
include murphi/model.mk

# TOOL RULES
include tools/tools.mk

# LANE CLOCK TREE, ROUTING AND GDS
include flow/zdec_lane/route.mk

# TOP LEVEL
include flow/zdec/top.mk
include flow/zdec/route.mk

# OWN CHECKS
include tests/checks.mk
include tests/bist/bist.mk
include tests/scan/top_scan.mk

lane-synth: $(BUILD)/zdec_lane/synth/synth.v
lane-place: $(BUILD)/zdec_lane/place/zdec_lane.def

check-floorplan: $(BUILD)/zdec_lane/place/zdec_lane.def
	openroad -python -exit scripts/check_floorplan.py --def $< --config flow/zdec_lane/config.mk --limits signoff/zdec_lane.limits.toml

lane-early: $(BUILD)/zdec_lane/place/zdec_lane.def
	signoff run signoff/zdec_lane.toml --early $< --out $(BUILD)/signoff/zdec_lane.early

# CI
# The two levels' bench and mutant runs go beside the lane flow. The top is checked early on its
# synthesized netlist, with the lane's views taken from the placed lane.
CI_LOGS = $(BUILD)/ci
ci:
	mkdir -p $(CI_LOGS)
	@status=0; \
	signoff run signoff/zdec_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_lane > $(CI_LOGS)/lane.log 2>&1 & lane=$$!; \
	signoff run signoff/zdec.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top > $(CI_LOGS)/top.log 2>&1 & top=$$!; \
	$(MAKE) lane-place check-floorplan lane-checks lane-eq lane-early metal-space-broken || status=1; \
	$(MAKE) lane-views top-netlist LANE_ODB=$(LANE_RESULTS)/3_place.odb || status=1; \
	signoff run signoff/zdec.toml --early $(BUILD)/zdec/netlist/synth.v --out $(BUILD)/signoff/zdec.early || status=1; \
	wait $$lane || status=1; \
	wait $$top || status=1; \
	tail -n 3 $(CI_LOGS)/lane.log $(CI_LOGS)/top.log; \
	exit $$status

# SIGN-OFF
# Both levels from the committed files to GDS, the sign-off command on each, and then the project's own
# checks on the final databases. Every step runs even when an earlier one fails, so that one run shows all
# that is open; the target fails if any of them did.
OWN_SIGNOFF_CHECKS = check-floorplan lane-checks top-check top-final-check check-floorplan-top top-bumps-check vt-share vt-share-broken \
  scan-shift-lane scan-shift-lane-broken scan-shift-top scan-shift-top-broken scan-join-paths scan-join-paths-broken \
  bist-sim-top bist-sim-top-broken \
  reset-x-lane reset-x-top reset-x-lane-broken reset-x-top-broken scan-wire-lane scan-wire-lane-broken \
  scan-wire-top flat-timing-lane flat-timing-lane-broken flat-timing-top coupled-timing-top coupled-timing-top-broken \
  metal-space-lane metal-space-top metal-space-broken
.PHONY: signoff
signoff:
	mkdir -p $(BUILD)/signoff
	@status=0; \
	$(MAKE) lane-gds lane-views || status=1; \
	signoff run signoff/zdec_lane.toml --out $(BUILD)/signoff/zdec_lane > $(BUILD)/signoff/zdec_lane.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff/zdec_lane.log; \
	$(MAKE) top-gds top-views || status=1; \
	signoff run signoff/zdec.toml --out $(BUILD)/signoff/zdec > $(BUILD)/signoff/zdec.log 2>&1 || status=1; \
	tail -n 1 $(BUILD)/signoff/zdec.log; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) $$check > $(BUILD)/signoff/$$check.log 2>&1 && echo "PASS $$check" || { echo "FAIL $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)/zdec_lane $(BUILD)/zdec
