LANE_CHECKS := $(BUILD)/zdec_lane/checks
LANE_CHAINS := $(BUILD)/zdec_lane/orfs/reports/asap7/zdec_lane/base/scan_chains.txt
TOP_WORK ?= $(BUILD)/zdec
TOP_CHECKS := $(TOP_WORK)/checks
CHECK_CELLS := $(BUILD)/kit/sim/asap7_cells.v
SRAM_MODELS := $(wildcard tb/models/*.v)

include tools/checks_tools.mk

.PHONY: scan-shift-lane scan-shift-lane-broken reset-x-lane reset-x-lane-broken reset-x-top reset-x-top-broken
.PHONY: scan-wire-lane scan-wire-top scan-wire-lane-broken flat-timing-lane flat-timing-lane-broken flat-timing-top

# KIT CELL MODELS
# The kit's behavioural models cover the RVT cells only. LVT and SLVT cells have the same functions, so the
# run-time copy repeats every module under their suffixes.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(CHECK_CELLS): $(wildcard $(CELL_MODEL_DIR)/*.v)
	mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v $(CELL_MODEL_DIR)/empty.v > $@.rvt
	{ cat $@.rvt; for vt in L SL; do sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$vt/" $@.rvt; done; } > $@
	rm $@.rvt

# LANE SCAN SHIFT
SCAN_SHIFT_RUN = python3 tests/scan/run_scan_shift.py --report $(LANE_CHAINS) --cells $(CHECK_CELLS) \
  --macros $(SRAM_MODELS) --simulator "$(SCAN_SHIFT_SIM)"

scan-shift-lane: $(LANE_CHECKS)/placed.v $(CHECK_CELLS)
	$(SCAN_SHIFT_RUN) --netlist $< --work $(LANE_CHECKS)/scan_shift

# The same run on a copy with one chain cut short must fail.
scan-shift-lane-broken: $(LANE_CHECKS)/placed.v $(CHECK_CELLS)
	mkdir -p $(LANE_CHECKS)/scan_shift_broken
	python3 tests/scan/break_chain.py $< $(LANE_CHAINS) $(LANE_CHECKS)/scan_shift_broken/broken.v --chain 3
	$(SCAN_SHIFT_RUN) --netlist $(LANE_CHECKS)/scan_shift_broken/broken.v --work $(LANE_CHECKS)/scan_shift_broken \
	  --expect-fail

# LANE FOUR-STATE RESET
RESET_X_LANE_RUN = python3 tests/reset/run_reset_x.py --testbench tests/reset/reset_x_lane_tb.sv \
  --cells $(CHECK_CELLS) --macros $(SRAM_MODELS) --simulator "$(RESET_X_LANE_SIM)"

# Every view runs even when an earlier one fails, so that one result shows all three.
reset-x-lane: $(CHECK_CELLS) $(BUILD)/zdec_lane/synth/synth.v $(LANE_CHECKS)/placed.v
	status=0; \
	$(RESET_X_LANE_RUN) --design designs/zdec_lane.json --work $(LANE_CHECKS)/reset_x_rtl || status=1; \
	$(RESET_X_LANE_RUN) --netlist $(BUILD)/zdec_lane/synth/synth.v --work $(LANE_CHECKS)/reset_x_synth || status=1; \
	$(RESET_X_LANE_RUN) --netlist $(LANE_CHECKS)/placed.v --work $(LANE_CHECKS)/reset_x_placed || status=1; \
	$(RESET_X_LANE_RUN) --netlist $(LANE_RESULTS)/6_final.v --work $(LANE_CHECKS)/reset_x_final || status=1; \
	exit $$status

# The same run on a copy of the RTL in which the BIST fail bits keep their state in reset must fail on them.
reset-x-lane-broken: $(CHECK_CELLS)
	mkdir -p $(LANE_CHECKS)/reset_x_broken
	python3 tests/reset/break_reset.py rtl/lane/lane_mbist.sv fail $(LANE_CHECKS)/reset_x_broken/lane_mbist.sv
	$(RESET_X_LANE_RUN) --design designs/zdec_lane.json --work $(LANE_CHECKS)/reset_x_broken \
	  --replace rtl/lane/lane_mbist.sv=$(LANE_CHECKS)/reset_x_broken/lane_mbist.sv --expect-unknown "bist_fail[0]"

# TOP FOUR-STATE RESET
RESET_X_TOP_RUN = python3 tests/reset/run_reset_x.py --testbench tests/reset/reset_x_top_tb.sv \
  --cells $(CHECK_CELLS) --macros $(SRAM_MODELS) --simulator "$(RESET_X_TOP_SIM)"

# The netlist runs take the top's synthesized netlist with the placed lane netlist in every lane, and the
# final netlists of both levels. The final netlists are only required to exist.
reset-x-top: $(CHECK_CELLS) $(TOP_WORK)/netlist/synth.v $(LANE_CHECKS)/placed.v
	status=0; \
	$(RESET_X_TOP_RUN) --design designs/zdec.json --work $(TOP_CHECKS)/reset_x_rtl || status=1; \
	$(RESET_X_TOP_RUN) --netlist $(TOP_WORK)/netlist/synth.v $(LANE_CHECKS)/placed.v \
	  --work $(TOP_CHECKS)/reset_x_netlist || status=1; \
	$(RESET_X_TOP_RUN) --netlist $(TOP_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.v \
	  --work $(TOP_CHECKS)/reset_x_final || status=1; \
	exit $$status

# The same run on a copy of the registers in which the read response valid keeps its state in reset must
# fail on it.
reset-x-top-broken: $(CHECK_CELLS)
	mkdir -p $(TOP_CHECKS)/reset_x_broken
	python3 tests/reset/break_reset.py rtl/top/zdec_regs.sv rvalid $(TOP_CHECKS)/reset_x_broken/zdec_regs.sv
	$(RESET_X_TOP_RUN) --design designs/zdec.json --work $(TOP_CHECKS)/reset_x_broken \
	  --replace rtl/top/zdec_regs.sv=$(TOP_CHECKS)/reset_x_broken/zdec_regs.sv --expect-unknown s_axil_rvalid

# LANE SCAN-ONLY WIRE
OWN_CHECKS := $(BUILD)/owncheck
SCAN_WIRE = openroad -python -exit scripts/scan_wire.py

scan-wire-lane: $(LANE_FINAL)/zdec_lane.def
	mkdir -p $(OWN_CHECKS)/scan_wire_lane
	$(SCAN_WIRE) --def $< --nets $(OWN_CHECKS)/scan_wire_lane/nets.tsv

# TOP SCAN-ONLY WIRE
# The lanes are blocks here, so their scan pins count as the top's scan loads and their own wire is not read.
scan-wire-top: $(TOP_FINAL)/zdec.def
	mkdir -p $(OWN_CHECKS)/scan_wire_top
	$(SCAN_WIRE) --def $< --lef $(LANE_VIEWS)/zdec_lane.lef --nets $(OWN_CHECKS)/scan_wire_top/nets.tsv

# A copy with 2,000 um of fake wire on scan_in[0] must read exactly that much more scan wire, and fail at a
# limit between the two shares that the good layout meets. The limit is taken from the good run, so the
# case holds whether or not the good layout meets the real target.
SCAN_WIRE_BROKEN := $(OWN_CHECKS)/scan_wire_broken
scan_wire_um = $$(sed -n 's/^[A-Z]* scan-only wire: \([0-9.]*\) um.*/\1/p' $(1))
scan_wire_pct = $$(sed -n 's/^[A-Z]* scan-only wire: .* um, \([0-9.]*\)% .*/\1/p' $(1))

scan-wire-lane-broken: $(LANE_FINAL)/zdec_lane.def
	mkdir -p $(SCAN_WIRE_BROKEN)
	python3 tests/cases/scan_wire/make_bad_def.py $< $(SCAN_WIRE_BROKEN)/bad.def --net "scan_in[0]" --length-um 2000
	$(SCAN_WIRE) --def $< > $(SCAN_WIRE_BROKEN)/good.log 2>&1 || true
	limit=$$(awk "BEGIN { print $(call scan_wire_pct,$(SCAN_WIRE_BROKEN)/good.log) + 0.25 }"); \
	$(SCAN_WIRE) --def $< --limit $$limit > $(SCAN_WIRE_BROKEN)/good_at_limit.log 2>&1 || { echo "good layout fails at $$limit%"; exit 1; }; \
	! $(SCAN_WIRE) --def $(SCAN_WIRE_BROKEN)/bad.def --limit $$limit > $(SCAN_WIRE_BROKEN)/bad.log 2>&1 || { echo "bad layout passes at $$limit%"; exit 1; }; \
	grep "^[A-Z]* scan-only wire" $(SCAN_WIRE_BROKEN)/good_at_limit.log $(SCAN_WIRE_BROKEN)/bad.log; \
	awk "BEGIN { added = $(call scan_wire_um,$(SCAN_WIRE_BROKEN)/bad.log) - $(call scan_wire_um,$(SCAN_WIRE_BROKEN)/good.log); \
	  print \"added scan wire read:\", added, \"um\"; exit !(added > 1999.9 && added < 2000.1) }"

# SLVT SHARE
# Each level's final DEF; the case in tests/cases/vt_share holds half its logic cells in SLVT and must fail.
.PHONY: vt-share vt-share-broken
vt-share: $(LANE_FINAL)/zdec_lane.def $(TOP_FINAL)/zdec.def
	status=0; \
	python3 scripts/vt_share.py --def $(LANE_FINAL)/zdec_lane.def || status=1; \
	python3 scripts/vt_share.py --def $(TOP_FINAL)/zdec.def || status=1; \
	exit $$status

vt-share-broken:
	! python3 scripts/vt_share.py --def tests/cases/vt_share/bad.def

# FLAT TIMING
# One session per corner and mode. Each level's final netlist and parasitics come from its sign-off run, and
# the lane's SPEF is read under every lane instance of the top.
LANE_SIGNOFF := $(BUILD)/signoff/zdec_lane
TOP_SIGNOFF := $(BUILD)/signoff/zdec
FLAT_LANE_MODES ?= func shift capture bist
FLAT_TOP_MODES ?= func shift capture bist tap
FLAT_CORNERS := SS FF
FLAT_TIMING = sta -no_splash -threads 2 -exit scripts/flat_timing.tcl
flat_libs = $(filter-out %_250407.lib,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
  $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib)))) \
  $(addprefix $(KIT_LIB)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_256x32.lib)

# corner, netlist, SPEF, SDC, report folder
flat_lane_run = mkdir -p $(strip $(5)) && FLAT_TOP=zdec_lane FLAT_BLOCK=zdec_lane FLAT_CORNER=$(strip $(1)) \
  FLAT_LIBS="$(call flat_libs,$(strip $(1)))" FLAT_NETLISTS="$(strip $(2))" FLAT_BLOCK_SPEF=$(strip $(3)) \
  FLAT_SDC=$(strip $(4)) FLAT_REPORTS=$(strip $(5)) $(FLAT_TIMING) > $(strip $(5))/run.log 2>&1

# corner, SDC, report folder
flat_top_run = mkdir -p $(strip $(3)) && FLAT_TOP=zdec FLAT_BLOCK=zdec_lane FLAT_CORNER=$(strip $(1)) \
  FLAT_LIBS="$(call flat_libs,$(strip $(1)))" FLAT_NETLISTS="$(TOP_SIGNOFF)/layout/final.v $(LANE_SIGNOFF)/layout/final.v" \
  FLAT_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(strip $(1)).spef FLAT_BLOCK_SPEF=$(LANE_SIGNOFF)/parasitics/$(strip $(1)).spef \
  FLAT_SDC=$(strip $(2)) FLAT_REPORTS=$(strip $(3)) $(FLAT_TIMING) > $(strip $(3))/run.log 2>&1

LANE_FLAT_INPUTS = $(LANE_SIGNOFF)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(LANE_SIGNOFF)/parasitics/$(corner).spef)
TOP_FLAT_INPUTS = $(TOP_SIGNOFF)/layout/final.v $(foreach corner,$(FLAT_CORNERS),$(TOP_SIGNOFF)/parasitics/$(corner).spef)
need_files = missing=""; for file in $(2); do test -f $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "$(1): no final netlist or parasitics yet (missing$$missing)"; exit 1; fi

flat-timing-lane: $(KIT_LIB)/.done
	@$(call need_files,$@,$(LANE_FLAT_INPUTS))
	status=0; \
	$(foreach mode,$(FLAT_LANE_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_lane_run,$(corner),$(LANE_SIGNOFF)/layout/final.v,$(LANE_SIGNOFF)/parasitics/$(corner).spef,\
	    constraints/zdec_lane/$(mode).sdc,$(OWN_CHECKS)/flat_timing_lane/$(mode)_$(corner)) || status=1; \
	  grep "^flat timing: [a-z]* worst\|^PASS\|^FAIL" $(OWN_CHECKS)/flat_timing_lane/$(mode)_$(corner)/run.log;)) \
	exit $$status

# Three bad inputs must each fail for their own reason: a SPEF without one net, the synthesized netlist
# under the routed SPEF, and a SPEF that does not exist.
FLAT_BROKEN := $(OWN_CHECKS)/flat_timing_broken
flat-timing-lane-broken: $(KIT_LIB)/.done
	@$(call need_files,$@,$(LANE_FLAT_INPUTS) $(BUILD)/zdec_lane/synth/synth.v)
	mkdir -p $(FLAT_BROKEN)
	python3 tests/cases/flat_timing/make_bad_spef.py $(LANE_SIGNOFF)/parasitics/SS.spef $(FLAT_BROKEN)/dropped.spef
	! ( $(call flat_lane_run,SS,$(LANE_SIGNOFF)/layout/final.v,$(FLAT_BROKEN)/dropped.spef,constraints/zdec_lane/func.sdc,$(FLAT_BROKEN)/dropped) )
	grep "^FAIL.*1 drivers with loads lack parasitics" $(FLAT_BROKEN)/dropped/run.log
	! ( $(call flat_lane_run,SS,$(BUILD)/zdec_lane/synth/synth.v,$(LANE_SIGNOFF)/parasitics/SS.spef,constraints/zdec_lane/func.sdc,$(FLAT_BROKEN)/netlist) )
	grep "^FAIL.*warnings" $(FLAT_BROKEN)/netlist/run.log
	! ( $(call flat_lane_run,SS,$(LANE_SIGNOFF)/layout/final.v,$(FLAT_BROKEN)/none.spef,constraints/zdec_lane/func.sdc,$(FLAT_BROKEN)/missing) )
	grep "^FAIL.*no file" $(FLAT_BROKEN)/missing/run.log

flat-timing-top: $(KIT_LIB)/.done
	@$(call need_files,$@,$(TOP_FLAT_INPUTS) $(LANE_FLAT_INPUTS))
	status=0; \
	$(foreach mode,$(FLAT_TOP_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_top_run,$(corner),constraints/zdec/$(mode).sdc,$(OWN_CHECKS)/flat_timing_top/$(mode)_$(corner)) || status=1; \
	  grep "^flat timing: [a-z]* worst\|^PASS\|^FAIL" $(OWN_CHECKS)/flat_timing_top/$(mode)_$(corner)/run.log;)) \
	exit $$status
