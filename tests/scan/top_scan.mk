# TOP SCAN SHIFT
# Every chain of the top is flushed through the top netlist and the lane netlist in each lane. The joined
# lane chains are read from the stitching's join report, the top's own chains from its chain report.
# TOP_SCAN_STAGE may name another of the top's databases (3_place for the placed top).
SCAN_TOP_WORK := $(BUILD)/scan_top
TOP_SCAN_STAGE ?= 6_final
TOP_SCAN_NETLIST ?= $(SCAN_TOP_WORK)/netlist/$(TOP_SCAN_STAGE).v
LANE_SCAN_NETLIST ?= $(LANE_RESULTS)/6_final.v
TOP_SCAN_REPORT ?= $(TOP_WORK)/orfs/reports/asap7/zdec/base/scan_chains.txt
TOP_SCAN_JOINS ?= $(TOP_WORK)/orfs/reports/asap7/zdec/base/scan_joins.txt
LANE_SCAN_REPORT ?= $(LANE_CHAINS)

include tools/scan_tools.mk

.PHONY: scan-shift-top scan-shift-top-broken

SCAN_SHIFT_TOP_RUN = python3 tests/scan/run_scan_shift.py --testbench tests/scan/scan_shift_top_tb.sv \
  --report $(TOP_SCAN_REPORT) --lane-netlist $(LANE_SCAN_NETLIST) --lane-report $(LANE_SCAN_REPORT) \
  --joins $(TOP_SCAN_JOINS) --cells $(CHECK_CELLS) --macros $(SRAM_MODELS) --simulator "$(SCAN_SHIFT_TOP_SIM)"

# The lane netlist and the reports come from the layout runs, so they are only required to exist.
need_scan_inputs = missing=""; \
  for file in $(LANE_SCAN_NETLIST) $(LANE_SCAN_REPORT) $(TOP_SCAN_REPORT) $(TOP_SCAN_JOINS); do \
  test -e $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "$@: missing$$missing"; exit 1; fi

scan-shift-top: $(TOP_SCAN_NETLIST) $(CHECK_CELLS)
	@$(need_scan_inputs)
	$(SCAN_SHIFT_TOP_RUN) --netlist $(TOP_SCAN_NETLIST) --work $(SCAN_TOP_WORK)/shift

# Two copies must each fail on exactly the chains they break: one in which two joined chains of one pocket
# exchange their lower lane chains, ports and lengths unchanged, and one in which a joined chain bypasses
# its upper lane. The swapped pair must share a lower lane.
SCAN_BROKEN := $(SCAN_TOP_WORK)/broken
SCAN_SWAP_CHAINS ?= 2 5
SCAN_CUT_CHAIN ?= 11
scan-shift-top-broken: $(TOP_SCAN_NETLIST) $(CHECK_CELLS)
	@$(need_scan_inputs)
	mkdir -p $(SCAN_BROKEN)
	python3 tests/scan/break_join.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_JOINS) $(SCAN_BROKEN)/swapped.v --swap $(SCAN_SWAP_CHAINS)
	$(SCAN_SHIFT_TOP_RUN) --netlist $(SCAN_BROKEN)/swapped.v --work $(SCAN_BROKEN)/swapped \
	  --expect-fail --failing-chains $(SCAN_SWAP_CHAINS)
	python3 tests/scan/break_join.py $(TOP_SCAN_NETLIST) $(TOP_SCAN_JOINS) $(SCAN_BROKEN)/cut.v --cut $(SCAN_CUT_CHAIN)
	$(SCAN_SHIFT_TOP_RUN) --netlist $(SCAN_BROKEN)/cut.v --work $(SCAN_BROKEN)/cut \
	  --expect-fail --failing-chains $(SCAN_CUT_CHAIN)

# SCAN JOIN PATHS
# The proof behind the top's false path from the pocket lockup latches outside shift (constraints/zdec):
# each latch reaches one lane scan input, and each lane scan input only SI pins of scan flops whose SE is
# scan_en. The broken copy moves the SE of the flop behind scan_in[0] to test_mode and must fail.
.PHONY: scan-join-paths scan-join-paths-broken
SCAN_JOIN_LATCHES ?= 24
SCAN_JOIN_RUN = python3 tests/scan/scan_join_paths.py --top $(TOP_SCAN_NETLIST) --latches $(SCAN_JOIN_LATCHES)

scan-join-paths: $(TOP_SCAN_NETLIST)
	@$(need_scan_inputs)
	$(SCAN_JOIN_RUN) --lane $(LANE_SCAN_NETLIST)

scan-join-paths-broken: $(TOP_SCAN_NETLIST)
	@$(need_scan_inputs)
	mkdir -p $(SCAN_BROKEN)
	python3 tests/scan/break_scan_join_path.py $(LANE_SCAN_NETLIST) $(SCAN_BROKEN)/scan_join_lane.v
	$(SCAN_JOIN_RUN) --lane $(SCAN_BROKEN)/scan_join_lane.v --expect-fail
