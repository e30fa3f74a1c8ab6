# Scan shift and four-state reset checks: laypnr writes the placed netlist, and poppy runs the testbenches
# in four states from X. The runners add -f with their file list.
CHECK_SIM := poppy sim --threads 4 --build-threads 4
SCAN_SHIFT_SIM := $(CHECK_SIM) -nospecify --top scan_shift_tb
RESET_X_LANE_SIM := $(CHECK_SIM) -nospecify --top reset_x_lane_tb
RESET_X_TOP_SIM := $(CHECK_SIM) -nospecify --top reset_x_top_tb

# PLACED LANE NETLIST
$(LANE_CHECKS)/placed.v: $(BUILD)/zdec_lane/place/zdec_lane.def
	mkdir -p $(@D)
	echo "read_db $(LANE_RESULTS)/3_place.odb; write_verilog $@" > $(@D)/write_verilog.tcl
	$(PNR) -exit $(@D)/write_verilog.tcl > $(@D)/write_verilog.log 2>&1 || { tail -5 $(@D)/write_verilog.log; exit 1; }
