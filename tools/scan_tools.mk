# Top scan shift: laypnr writes the top netlist from its database, and poppy runs the testbench in four
# states from X, at most four threads.
SCAN_SHIFT_TOP_SIM = $(CHECK_SIM) -nospecify --top scan_shift_top_tb

# TOP NETLIST
# The netlist is written again on every run and the database is not a prerequisite, because the layout
# rules behind it would otherwise rebuild the lane and the top before a check.
.PHONY: FORCE
$(SCAN_TOP_WORK)/netlist/%.v: FORCE
	@test -f $(TOP_RESULTS)/$*.odb || { echo "$@: no database $(TOP_RESULTS)/$*.odb"; exit 1; }
	mkdir -p $(@D)
	echo "read_db $(TOP_RESULTS)/$*.odb; write_verilog $@" > $(@D)/write_verilog_$*.tcl
	$(PNR) -exit $(@D)/write_verilog_$*.tcl > $(@D)/write_verilog_$*.log 2>&1 \
	  || { tail -5 $(@D)/write_verilog_$*.log; exit 1; }
