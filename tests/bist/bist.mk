BIST_WORK := $(BUILD)/bist_sim
BIST_TOP_NETLIST ?= $(BUILD)/zdec/orfs/results/asap7/zdec/base/6_final.v
BIST_LANE_NETLIST ?= $(BUILD)/zdec_lane/orfs/results/asap7/zdec_lane/base/6_final.v
BIST_STUCK ?= 2:u_lit_ram:90:77:1

include tools/bist_tools.mk

.PHONY: bist-sim-top bist-sim-top-broken

BIST_RUN = python3 tests/bist/run_bist.py --cells $(CHECK_CELLS) --macros $(SRAM_MODELS) --simulator "$(BIST_SIM)"

# TOP MEMORY BIST
# The RTL runs first, so that a fault of the testbench shows apart from one of the netlists. Both views run
# even when the first fails.
bist-sim-top: $(CHECK_CELLS)
	status=0; \
	$(BIST_RUN) --design designs/zdec.json --work $(BIST_WORK)/rtl || status=1; \
	$(BIST_RUN) --netlist $(BIST_TOP_NETLIST) $(BIST_LANE_NETLIST) --work $(BIST_WORK)/netlist || status=1; \
	exit $$status

# The same run with one bit of one macro held at a constant (lane:macro:address:bit:value) must fail on that
# macro and pass on every other.
bist-sim-top-broken: $(CHECK_CELLS)
	status=0; \
	$(BIST_RUN) --design designs/zdec.json --work $(BIST_WORK)/rtl_stuck --stuck $(BIST_STUCK) || status=1; \
	$(BIST_RUN) --netlist $(BIST_TOP_NETLIST) $(BIST_LANE_NETLIST) --work $(BIST_WORK)/netlist_stuck \
	  --stuck $(BIST_STUCK) || status=1; \
	exit $$status
