run,lanes,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_l2_a,2,synthesis,-0.06,,,,,2438797,first RTL drop; flat names; estimate of the layout
synth_l1_a,1,synthesis,0.11,,,,,1732279,first RTL drop; flat names; estimate of the layout
synth_l2,2,synthesis,-0.06,,,,,2461243,names by unit; 161849 cells; equivalence of the first RTL's netlist: exit 0
synth_l1,1,synthesis,0.10,,,,,1743773,names by unit; 99952 cells
place_l2_repair_fanout,2,placement,-2.046,-1525.0,-0.298,,,,scan_en buffered by repair_design (47 buffers deep); no setup repair
place_l2_scan_tree,2,placement,-0.410,-0.7,-0.300,,,,own scan_en tree and setup repair
place_l2_wire400,2,placement,-1.228,-10.7,-0.300,,,,repair_design -max_wire_length 400; rejected
place_l2_platform_lef,2,placement,-1.207,-3.4,-0.300,,,,platform LEFs as sign-off reads them
place_l2_unfenced,2,placement,0.028,0.0,-0.299,,,2914000,moment SRAMs stacked; start 61.9% placed 64.6%; early sign-off PARTIAL with draft port budgets
place_l1_unfenced,1,placement,-0.928,-25.1,-0.299,,,2128000,start 62.0% placed 64.9%
cts_l2_d100,2,clock tree,-0.307,-57.6,0.097,,,,tree 53 levels; latency 6.5 ns; 16200 hold cells
cts_l2_d200,2,clock tree,-0.141,-4.3,0.007,,,,tree 36 levels; latency 5.0 ns; 14800 hold cells
cts_l2,2,clock tree,0.071,0.0,0.100,,,,SRAM clocks two levels ahead; 14100 hold cells; 11700 of them in chains to SRAM inputs
place_l2_fenced_a,2,placement,-5.366,-341.4,-0.299,,,,strips fenced to their units; setup repaired before legalizing; moment SRAMs in the strip centre
place_l2_fenced,2,placement,0.088,0.0,-0.298,,,2932000,fenced; moment SRAMs beside the weak column below its first channel; setup repaired after legalizing; early sign-off PARTIAL with draft port budgets
cts_l2_fenced,2,clock tree,0.014,0.0,0.100,,,,latency 4.46 to 4.61 ns; skew 150 ps; register clock slew 186 ps
place_l1_nocorridor,1,placement,0.230,0.0,-0.304,,,2151000,LANES=1 as set in the RTL; fenced; start 62.0% placed 65.6%; early sign-off PARTIAL with draft port budgets, FAIL (sdc) with signoff/windhoek_pcd.toml; east strip 403 um
cts_l1_nocorridor,1,clock tree,-0.097,-0.3,0.100,,,,40 levels; latency 4.99 to 5.20 ns; skew 213 ps; register clock slew 160 ps; about 16000 hold cells, 12400 in chains to SRAM inputs
route_l1_nocorridor,1,global route,,,,1684 gcell edges short,,,keep-out blocks the weak column's first east mouth; worst 297% near (2491 274) um
place_l1,1,placement,0.299,0.0,-0.301,,,2158000,60 um corridor beside the keep-out; strips 49.4/785.4/460.3 um at 52/80/36%; start 62.0% placed 65.8%
cts_l1,1,clock tree,0.031,0.0,0.027,,,,latency 4.94 to 5.12 ns; skew 176 ps; register clock slew 175 ps; 12922 hold cells, 10065 in chains to SRAM inputs
route_l1,1,global route,,,,980 gcell edges short,,,worst 171% near (806 994) um over the strong column beside the 80% middle strip; stopped (GRT-0116)
