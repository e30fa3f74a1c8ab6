name,figure,value
zdec,bench_litheavy_from_ns,31983
zdec,bench_litheavy_to_ns,39891
zdec,bench_out_bytes_per_kcycle,7728
zdec,cell_area_um2,2271.16
zdec,core_area_um2,236934
zdec,die_area_um2,239115
zdec,excepted_endpoints,1088
zdec,exceptions,17
zdec,hold_slack_ns,0.013424
zdec,max_delays_ns,15
zdec,period_ns,1.25
zdec,power_mw,283.533
zdec,setup_slack_ns,0
zdec,synth_cells,10690
zdec,timed_endpoints,31091
zdec,wire_length_um,350272
zdec_lane,bench_page_cycles,3109
zdec_lane,cell_area_um2,8446.19
zdec_lane,core_area_um2,33353
zdec_lane,die_area_um2,34106.7
zdec_lane,excepted_endpoints,0
zdec_lane,exceptions,6
zdec_lane,hold_slack_ns,0.017583
zdec_lane,period_ns,1.25
zdec_lane,power_mw,46.3922
zdec_lane,setup_slack_ns,0.053292
zdec_lane,synth_cells,51746
zdec_lane,timed_endpoints,84860
zdec_lane,wire_length_um,381602
