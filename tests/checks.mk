LANE_CHECKS := $(BUILD)/zdec_lane/checks
LANE_CHAINS := $(BUILD)/zdec_lane/orfs/reports/asap7/zdec_lane/base/scan_chains.txt
TOP_WORK ?= $(BUILD)/zdec
TOP_CHECKS := $(TOP_WORK)/checks
CHECK_CELLS := $(BUILD)/kit/sim/asap7_cells.v
SRAM_MODELS := $(wildcard tb/models/*.v)

include tools/checks_tools.mk

.PHONY: scan-shift-lane scan-shift-lane-broken reset-x-lane reset-x-lane-broken reset-x-top reset-x-top-broken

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

# The netlist run takes the top's synthesized netlist with the placed lane netlist in every lane.
reset-x-top: $(CHECK_CELLS) $(TOP_WORK)/netlist/synth.v $(LANE_CHECKS)/placed.v
	status=0; \
	$(RESET_X_TOP_RUN) --design designs/zdec.json --work $(TOP_CHECKS)/reset_x_rtl || status=1; \
	$(RESET_X_TOP_RUN) --netlist $(TOP_WORK)/netlist/synth.v $(LANE_CHECKS)/placed.v \
	  --work $(TOP_CHECKS)/reset_x_netlist || status=1; \
	exit $$status

# The same run on a copy of the registers in which the read response valid keeps its state in reset must
# fail on it.
reset-x-top-broken: $(CHECK_CELLS)
	mkdir -p $(TOP_CHECKS)/reset_x_broken
	python3 tests/reset/break_reset.py rtl/top/zdec_regs.sv rvalid $(TOP_CHECKS)/reset_x_broken/zdec_regs.sv
	$(RESET_X_TOP_RUN) --design designs/zdec.json --work $(TOP_CHECKS)/reset_x_broken \
	  --replace rtl/top/zdec_regs.sv=$(TOP_CHECKS)/reset_x_broken/zdec_regs.sv --expect-unknown s_axil_rvalid
