name,figure,value
windhoek_pcd,bench_lanes,1
windhoek_pcd,bench_latency_cycles,4557
windhoek_pcd,bench_segment_cycles,4096
windhoek_pcd,cell_area_um2,2.44206e+06
windhoek_pcd,core_area_um2,5.95781e+06
windhoek_pcd,die_area_um2,6.06539e+06
windhoek_pcd,excepted_endpoints,8612
windhoek_pcd,exceptions,21
windhoek_pcd,hold_slack_ns,0.026252
windhoek_pcd,latency_cycles_times_lanes,4557
windhoek_pcd,max_delays_ns,59.23
windhoek_pcd,period_ns,7.692
windhoek_pcd,power_mw,233.767
windhoek_pcd,segment_cycles_times_lanes,4096
windhoek_pcd,setup_slack_ns,0.170399
windhoek_pcd,synth_cells,101469
windhoek_pcd,timed_endpoints,92771
windhoek_pcd,wire_length_um,8.25453e+06
windhoek_pcd_revb,bench_lanes,1
windhoek_pcd_revb,bench_latency_cycles,4556
windhoek_pcd_revb,bench_segment_cycles,4096
windhoek_pcd_revb,cell_area_um2,2.3804e+06
windhoek_pcd_revb,core_area_um2,5.95781e+06
windhoek_pcd_revb,die_area_um2,6.06539e+06
windhoek_pcd_revb,eco_cells_added_moved,338
windhoek_pcd_revb,excepted_endpoints,8515
windhoek_pcd_revb,exceptions,21
windhoek_pcd_revb,hold_slack_ns,0.032392
windhoek_pcd_revb,latency_cycles_times_lanes,4556
windhoek_pcd_revb,max_delays_ns,59.23
windhoek_pcd_revb,period_ns,7.692
windhoek_pcd_revb,power_mw,218.701
windhoek_pcd_revb,segment_cycles_times_lanes,4096
windhoek_pcd_revb,setup_slack_ns,0.028442
windhoek_pcd_revb,synth_cells,100795
windhoek_pcd_revb,timed_endpoints,91746
windhoek_pcd_revb,wire_length_um,8.35367e+06
