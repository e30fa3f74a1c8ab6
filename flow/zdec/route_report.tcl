# STAGE SUMMARY
# One block of lines a stage, with the same keys as the lane's, so that runs can be compared by grep.
proc top_stage_report {stage} {
  set block [ord::get_db_block]
  set instances 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr instances
    }
  }
  puts "STAGE $stage"
  foreach corner $::env(CORNERS) {
    puts "STAGE $stage corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold -corner $corner
  }
  report_tns -max
  report_wns -max
  report_tns -min
  report_worst_slack -max
  report_worst_slack -min
  report_design_area
  puts "STAGE $stage instances $instances"
  report_check_types -max_slew -max_capacitance -max_fanout
}
