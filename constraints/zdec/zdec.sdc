# Times in ps, capacitance in fF. The mode files set top_mode and source this file.

# CORE CLOCK
if {$top_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-LITE CLOCK
# clk divided by two upstream and edge aligned, so the two form one synchronous family. In shift the tester
# runs both at the shift rate.
if {$top_mode eq "shift"} {
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 1 [get_ports axil_clk]
} else {
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 [get_ports axil_clk]
}

# TEST CLOCK
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_transition 20 [all_clocks]

# TEST PINS
# test_mode and scan_en are static within a mode, so each mode holds them by case analysis.
# The layout flow leaves both free, so that repair sees the shift paths too. The routed ECO holds them as
# func does: with both free, paths that no mode times led its repair, which then changed nothing.
switch $top_mode {
  flow {
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  default {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
}

# DERATES
# The SRAMs sit inside the hardened lanes, whose timing views already carry their 10% derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
if {![info exists top_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports {clk axil_clk tck}]]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk axil_clk tck}]
}
set_load 4 [all_outputs]
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival axil_clk]

# The routed top's ECO repairs the core-side ports against 30 ps more than their budgets. Flat timing
# measures a budget from the mean clock arrival over every register, the lanes' included, which lies later
# than the mean over the top's own registers that this file sees, and it reads the lanes' scan outputs
# later than their timing views do.
set port_margin [expr {$top_mode eq "eco" ? 30 : 0}]

# PAGE INPUT
# In shift and capture the stream ports keep their functional budgets, because the tester drives them
# from the same pins.
set_input_delay {*}$core_side -max [expr {650 + $port_margin}] [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_side -min 0 [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$core_side -max [expr {650 + $port_margin}] [get_ports s_axis_tready]
set_output_delay {*}$core_side -min 0 [get_ports s_axis_tready]

# PAGE OUTPUT
set_input_delay {*}$core_side -max [expr {480 + $port_margin}] [get_ports m_axis_tready]
set_input_delay {*}$core_side -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_side -max [expr {480 + $port_margin}] [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_side -min 0 [get_ports {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}]

# REGISTERS
set_input_delay {*}$register_side -max 1000 [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set_input_delay {*}$register_side -min 0 [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb* s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set_output_delay {*}$register_side -max 1000 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]
set_output_delay {*}$register_side -min 0 [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready s_axil_rvalid s_axil_rdata* s_axil_rresp*}]

# TAP
# TDO changes on the falling edge of tck and is taken on the next rising edge.
set tap_side [at_mean_arrival tck]
set_input_delay {*}$tap_side -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap_side -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_side -max 8000 [get_ports tdo]
set_output_delay {*}$tap_side -min 0 [get_ports tdo]

# SCAN
# Scan data is timed against the clock of each mode; in shift it follows the 10 ns shift cycle, in the other
# modes the scan outputs still toggle and get the page output's budget. Every scan output leaves through a
# lockup latch that opens on the falling edge, a lane's own or the top's, so outside shift the outputs
# count from that edge, as at the lane's scan outputs.
if {$top_mode eq "shift"} {
  set_input_delay {*}$core_side -max 4000 [get_ports scan_in*]
  set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
  set_output_delay {*}$core_side -max 4000 [get_ports scan_out*]
  set_output_delay {*}$core_side -min 0 [get_ports scan_out*]
} else {
  set_input_delay {*}$core_side -max 480 [get_ports scan_in*]
  set_input_delay {*}$core_side -min 0 [get_ports scan_in*]
  set_output_delay {*}$core_side -clock_fall -max [expr {480 + $port_margin}] [get_ports scan_out*]
  set_output_delay {*}$core_side -clock_fall -min 0 [get_ports scan_out*]
}

# JOINED LANE CHAINS
# Each pocket lockup latch drives only scan_in[k] of its lower lane, and inside the lane each scan input
# reaches only SI pins of scan flops whose SE is scan_en. Wherever scan_en is held at 0, every scan flop takes
# D and no SI pin is observed, so the path from the latch carries no function. The path runs from the upper
# lane's falling-edge scan output through two latches that are open in the same phase, so at 1.25 ns it
# would have half a cycle for both lanes' port budgets. In shift it keeps its setup and hold checks at the
# 10 ns shift cycle. Proof on the final netlists: make scan-join-paths (tests/scan/scan_join_paths.py).
if {$top_mode in {func capture bist tap eco}} {
  set_false_path -from [get_cells *.scan_lockup.u_latch]
}

# RESETS
# Each reset is asserted asynchronously and released through a synchronizer of its own clock; in test modes
# the reset pins drive the registers directly and are timed as data.
# Assertion passes each pocket's synchronizer clear and reaches the synchronous resets as data. Both pins get
# three core cycles, so the pockets may see an edge up to three cycles apart; the specification's minimum
# core reset of eight cycles allows for that.
if {$top_mode in {shift capture}} {
  set_input_delay {*}$core_side -max [expr {0.5 * $clk_period}] [get_ports {rst_n axil_rst_n}]
  set_input_delay {*}$core_side -min 0 [get_ports {rst_n axil_rst_n}]
} else {
  # Both bounds end at registers: outside the test modes, test_mode holds the synchronizers' bypass cells
  # away from the pins. Capture holds the pins themselves inactive (capture.sdc).
  set_max_delay -ignore_clock_latency [expr {3 * $clk_period}] -from [get_ports rst_n] -to [all_registers]
  set_max_delay -ignore_clock_latency [expr {3 * $clk_period}] -from [get_ports axil_rst_n] -to [all_registers]
  set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
}
# trst_n clears the TAP at once, with tck stopped if need be.
set_max_delay -ignore_clock_latency 10000 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# TAP CROSSINGS
# The BIST request and status cross between tck and clk through two-stage synchronizers; each crossing keeps
# a bound of one core cycle and has no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks tck] -to [get_clocks {clk axil_clk}]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks {clk axil_clk}] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk axil_clk}]
set_false_path -hold -from [get_clocks {clk axil_clk}] -to [get_clocks tck]
