name,figure,value
windhoek_pcd,bench_lanes,1
windhoek_pcd,bench_latency_cycles,4557
windhoek_pcd,bench_segment_cycles,4096
windhoek_pcd,cell_area_um2,2.46351e+06
windhoek_pcd,core_area_um2,5.95781e+06
windhoek_pcd,die_area_um2,6.06539e+06
windhoek_pcd,excepted_endpoints,8612
windhoek_pcd,exceptions,21
windhoek_pcd,hold_slack_ns,0.03565
windhoek_pcd,latency_cycles_times_lanes,4557
windhoek_pcd,max_delays_ns,59.23
windhoek_pcd,period_ns,7.692
windhoek_pcd,power_mw,234.608
windhoek_pcd,segment_cycles_times_lanes,4096
windhoek_pcd,setup_slack_ns,0.175683
windhoek_pcd,synth_cells,101469
windhoek_pcd,timed_endpoints,92771
windhoek_pcd,wire_length_um,8.31811e+06
windhoek_pcd_revb,bench_lanes,1
windhoek_pcd_revb,bench_latency_cycles,4557
windhoek_pcd_revb,bench_segment_cycles,4096
windhoek_pcd_revb,cell_area_um2,2.46555e+06
windhoek_pcd_revb,core_area_um2,5.95781e+06
windhoek_pcd_revb,die_area_um2,6.06539e+06
windhoek_pcd_revb,eco_cells_added_moved,235
windhoek_pcd_revb,excepted_endpoints,8619
windhoek_pcd_revb,exceptions,21
windhoek_pcd_revb,hold_slack_ns,0.03565
windhoek_pcd_revb,latency_cycles_times_lanes,4557
windhoek_pcd_revb,max_delays_ns,59.23
windhoek_pcd_revb,period_ns,7.692
windhoek_pcd_revb,power_mw,234.753
windhoek_pcd_revb,segment_cycles_times_lanes,4096
windhoek_pcd_revb,setup_slack_ns,0.134275
windhoek_pcd_revb,synth_cells,101790
windhoek_pcd_revb,timed_endpoints,92777
windhoek_pcd_revb,wire_length_um,8.34371e+06
