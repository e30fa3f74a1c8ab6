# Synthesis of one level: gatesyn tools/synth.tcl TOP OUT_DIR LIB_DIR SDC FILE...
lassign $argv top out_dir lib_dir sdc
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
# Slow corner only; RVT and LVT. The first library read sets the time unit.
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_*.lib]
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
if {[file exists $lib_dir/zdec_lane_slow.lib] && $top ne "zdec_lane"} {
  read_liberty $lib_dir/zdec_lane_slow.lib
}

# Flops without a scan twin, the smallest drive strengths and the falling-edge cells stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFLQN* SDF* DHL* DLL* ICG*}

# DESIGN
read_slang -top $top {*}$rtl_files
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages

write_verilog $out_dir/synth.v
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -digits 1
