name,figure,value
windhoek_pcd,bench_lanes,1
windhoek_pcd,bench_latency_cycles,4606
windhoek_pcd,bench_segment_cycles,4096
windhoek_pcd,cell_area_um2,2.29725e+06
windhoek_pcd,core_area_um2,5.95781e+06
windhoek_pcd,die_area_um2,6.06539e+06
windhoek_pcd,excepted_endpoints,7250
windhoek_pcd,exceptions,20
windhoek_pcd,hold_slack_ns,0.051993
windhoek_pcd,latency_cycles_times_lanes,4606
windhoek_pcd,max_delays_ns,47.692
windhoek_pcd,period_ns,7.692
windhoek_pcd,power_mw,221.278
windhoek_pcd,segment_cycles_times_lanes,4096
windhoek_pcd,setup_slack_ns,-0.044056
windhoek_pcd,synth_cells,99155
