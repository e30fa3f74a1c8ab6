# LIBRARIES
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [glob $::env(KIT_LIB)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib] 0]
  }
}
read_liberty $::env(LANE_LIB)

# PLACED TOP IN FUNCTIONAL MODE
read_db $::env(TOP_ODB)
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_design_area
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
