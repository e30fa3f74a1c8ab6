# openroad -exit scripts/loop_timing.tcl, with LANE_DIR set to the lane's sign-off folder
# Slack of the sequence loop's two stages on the signed-off lane: stage A ends at the ab_ registers,
# stage B at the FSE tables' address pins.
set lane_dir $::env(LANE_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/asap7sc7p5t_${group}_${vt}_SS_*.lib.gz]
  }
  read_liberty [glob $platform/asap7sc7p5t_SEQ_${vt}_SS_*.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/$macro.lib
}
read_db $lane_dir/layout/final.odb
read_spef $lane_dir/parasitics/SS.spef
set clock_tree_built 1
read_sdc constraints/zdec_lane/func.sdc
set_propagated_clock [all_clocks]

# STAGE A
set stage_a [get_pins -hierarchical {u_sequence.ab_*/D}]
report_checks -path_delay max -to $stage_a -format end -group_path_count 3 -digits 1
report_checks -path_delay max -to $stage_a -digits 1

# STAGE B
set stage_b [get_pins {u_ll_ram.u_macro/addr_in* u_ml_ram.u_macro/addr_in* u_of_ram.u_macro/addr_in*}]
report_checks -path_delay max -from [get_pins -hierarchical {u_sequence.ab_*/CLK}] -to $stage_b -format end -group_path_count 3 -digits 1
report_checks -path_delay max -from [get_pins -hierarchical {u_sequence.ab_*/CLK}] -to $stage_b -digits 1
