# Synthesis: gatesyn. Place and route: laypnr running OpenROAD-flow-scripts. Simulation: poppy.
# Equivalence: eqcheck.
PNR := /usr/local/bin/laypnr
KIT_LIB := $(BUILD)/kit/lib
NUM_CORES ?= 8

# RUN-TIME COPY OF THE KIT'S LIBERTY
$(KIT_LIB)/.done:
	mkdir -p $(KIT_LIB)
	for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_* $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_FF_nldm_* $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*; do \
	  case $$f in *.gz) zcat $$f > $(KIT_LIB)/$$(basename $$f .gz);; *) cp $$f $(KIT_LIB)/;; esac; done
	cp $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib $(KIT_LIB)/
	touch $@

# SYNTHESIS
$(BUILD)/zdec_lane/synth/synth.v: $(BUILD)/zdec_lane/rtl.md5 $(KIT_LIB)/.done
	mkdir -p $(@D)
	gatesyn tools/synth.tcl zdec_lane $(@D) $(KIT_LIB) constraints/zdec_lane/func.sdc $(LANE_RTL) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# PLACE AND ROUTE
LANE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/zdec_lane/config.mk \
  OPENROAD_EXE=$(PNR) WORK_HOME=$(CURDIR)/$(BUILD)/zdec_lane/orfs NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/zdec_lane/synth/synth.v LANE_SIZE=$(LANE_SIZE) \
  SDC_FILE=$(CURDIR)/$(BUILD)/zdec_lane/flow.sdc
LANE_RESULTS = $(BUILD)/zdec_lane/orfs/results/asap7/zdec_lane/base

$(BUILD)/zdec_lane/place/zdec_lane.def: $(BUILD)/zdec_lane/synth/synth.v $(BUILD)/zdec_lane/floorplan.md5 $(BUILD)/zdec_lane/flow.sdc
	$(LANE_ORFS) do-yosys do-1_synth do-floorplan do-place
	mkdir -p $(@D)
	echo "read_db $(LANE_RESULTS)/3_place.odb; write_def $@" > $(@D)/write_def.tcl
	$(PNR) -exit $(@D)/write_def.tcl

# EQUIVALENCE OF THE PLACED NETLIST
# eqcheck refuses paths through the build link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below.
# The registers are compared free under mode replace, from a reset of two cycles (the lane's minimum).
# A paired job needs polarity: either for the QN-only scan flops, and that wants plain controls, which
# the clock gates with enables from registers do not give.
LANE_EQ = $(realpath $(BUILD))/zdec_lane/eq
lane-eq: $(BUILD)/zdec_lane/place/zdec_lane.def
	rm -rf $(LANE_EQ)
	mkdir -p $(LANE_EQ)/in
	echo "read_db $(LANE_RESULTS)/3_place.odb; write_verilog $(LANE_EQ)/in/placed_full.v" > $(LANE_EQ)/write_verilog.tcl
	$(PNR) -exit $(LANE_EQ)/write_verilog.tcl > $(LANE_EQ)/write_verilog.log 2>&1
	python3 scripts/strip_ports.py $(LANE_EQ)/in/placed_full.v $(LANE_EQ)/in/placed.v scan_out
	gatesyn ref --top zdec_lane --lib $(wildcard $(KIT_LIB)/asap7sc7p5t_SEQ_RVT_SS_*.lib) --lib $(KIT_LIB)/fakeram_256x128.lib --lib $(KIT_LIB)/fakeram_256x64.lib --lib $(KIT_LIB)/fakeram7_256x32.lib \
	  --remove-port scan_out --findings $(LANE_EQ)/ref.findings -o $(LANE_EQ)/in/ref.v $(LANE_RTL) > $(LANE_EQ)/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'zdec_lane'"; \
	  echo "verilog_design2_top: 'zdec_lane'"; \
	  echo "liberty_files: [$$(ls $(realpath $(KIT_LIB))/*_SS_*.lib $(realpath $(KIT_LIB))/fake*.lib | sed 's/.*/\x27&\x27/' | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['$(realpath $(BUILD))/zdec_lane/synth/stages']"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 300"; } > $(LANE_EQ)/job.yaml
	cd $(LANE_EQ) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status

# EQUIVALENCE OF A WRONG NETLIST
# The same job on a copy with one gate changed near out_valid must end in exit 1, not in 0 or no answer.
.PHONY: lane-eq-bad
lane-eq-bad: lane-eq
	rm -rf $(LANE_EQ)/bad
	mkdir -p $(LANE_EQ)/bad/in
	python3 tests/cases/eq_bad/make_bad_netlist.py $(LANE_EQ)/in/placed.v $(LANE_EQ)/bad/in/placed.v --port out_valid
	cp $(LANE_EQ)/in/ref.v $(LANE_EQ)/in/ref.v.boxes $(LANE_EQ)/bad/in/
	cp $(LANE_EQ)/job.yaml $(LANE_EQ)/bad/job.yaml
	cd $(LANE_EQ)/bad && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; test $$status -eq 1

# PLACED DESIGN CHECKS AND EARLY SIGN-OFF
lane-checks: $(BUILD)/zdec_lane/place/zdec_lane.def
	PLACED_ODB=$(LANE_RESULTS)/3_place.odb $(PNR) -exit flow/common/place_checks.tcl > $(BUILD)/zdec_lane/place/checks.log 2>&1 || { tail -20 $(BUILD)/zdec_lane/place/checks.log; exit 1; }
	tail -1 $(BUILD)/zdec_lane/place/checks.log
