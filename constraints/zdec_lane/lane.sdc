# Times in ps, capacitance in fF. The mode files set lane_mode and source this file.

# CORE CLOCK
if {$lane_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_transition 20 [get_clocks clk]

# TEST PINS
# test_mode and scan_en are static within a mode, so each mode holds them by case analysis.
# The layout flow leaves both free, so that repair sees the shift paths too.
switch $lane_mode {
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
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n in_data* in_keep* in_last in_valid out_ready bist_start scan_in*}]
set data_outputs [get_ports {in_ready out_data* out_error out_last out_valid bist_done bist_fail*}]
set scan_outputs [get_ports scan_out*]
if {![info exists lane_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]
set_max_transition 320 [current_design]

# LANE LINKS
# Every lane port is a register-to-register crossing into the staging in the notch. The top keeps 60% of the
# cycle on each side and the lane keeps 500 ps for its first and last logic level. In shift the same share of
# the 10 ns shift cycle applies.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $clk_period}]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# SCAN OUTPUTS
# Each chain leaves through a lockup latch that opens on the falling edge, so the scan outputs count from
# that edge and get the same 60% share of the half cycle outside.
set half_budget [expr {0.3 * $clk_period}]
set_output_delay {*}$outside -clock_fall -max $half_budget $scan_outputs
set_output_delay {*}$outside -clock_fall -min 0 $scan_outputs
