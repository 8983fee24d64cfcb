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
route_l1_east_units,1,global route,,,,8336 gcell edges short,,,lag_strong centre and regs fenced to the east strip; west strip 100 um; rows between pair backs at 30%; worst 528% in the weak column; rejected
route_l1_east_lag,1,global route,,,,5466 gcell edges short,,,lag_strong and centre fenced to the east strip; west strip overflow 11459 to 779 tracks but weak column 10635 to 19446; rejected
route_l1_mouths,1,placement,-1.680,-195.2,,,,,channel mouths at 40% as well; placer region at 92%; setup lost in legalizing; stopped at the tree; rejected
route_l1_west90,1,global route,-0.296,-3.1,0.002,2391 gcell edges short,,,original units; west strip 90 um; middle 739 um at 84%; pair backs at 30%; placed route clean (4215 tracks over adjusted capacity none short); SRAM hold left at -0.395 ns (rows packed)
route_l1_lead3,1,global route,-0.328,-3.1,0.100,2915 gcell edges short,,,as route_l1_west90 with SRAM clocks three levels ahead; 7748 hold cells and hold met
route_l1_west70,1,global route,0.052,0.0,0.100,2115 gcell edges short,,,new RTL (99156 cells); west strip 70 um; SRAM clocks three levels ahead; 9488 hold cells; overflow 16256 tracks against 22766
route_l1_backs,1,global route,-0.005,0.0,0.100,1071 gcell edges short,,,west strip 49 um as before; pair backs at 30%; SRAM clocks three levels ahead; 9062 hold cells; worst 199% at the weak column's first east mouth (2376 317) um; Metal3 at 0.15 gives 1069
route_l1_regs_north,1,global route,-0.423,-22.8,0.097,1414 gcell edges short,,,as route_l1_backs with u_regs fenced to the north 170 um of the middle strip; rejected
route_l1_before,1,global route,0.030,0.0,0.100,2225 gcell edges short,,,the former flow on the netlist of 98955 cells; 12868 hold cells; overflow 42793 tracks
route_l1_after,1,global route,0.059,0.0,0.004,1590 gcell edges short,,,pair backs at 30% and SRAM clocks three levels ahead on the same netlist; 7986 hold cells; overflow 37455 tracks; worst 209% near (2304 1339) um; stopped (GRT-0116)
cts_l1_clean,1,clock tree,-0.132,-2.1,-0.292,,,,clean clone at 8 threads; record FIFO with one write port; hold repair held back by setup (243 cells); see whiten_timing.rst
cts_l1_white_pipe,1,clock tree,-0.933,-10.6,0.100,,,,whitening operands products and sum staged; weak read valid to 256 enables across the weak column; 12494 hold cells
cts_l1_white_strobe,1,clock tree,0.030,0.0,0.100,,,,whitening read strobe registered beside the multipliers; placed WNS +0.347
ci_l1,1,clock tree,0.059,0.0,0.004,,,,clean clone of 72beb4e through make ci at 8 threads; placed WNS +0.348; early sign-off PARTIAL (lock N/A outside the project's home) with sdc constrained exceptions passing; equivalence exit 0
route_l1_base2,1,global route,0.059,0.0,0.004,1960 gcell edges short,,,global route of ci_l1's tree on the current router build; 14371 tracks over 115%; worst 202% near (2390 317) um
route_l1_delay,1,global route,0.083,0.0,0.051,1932 gcell edges short,,,delay cells freed for hold repair; 2811 hold cells against 7986 buffers; weak channel 2 has 1095 nets to let out through 638 tracks
route_l1_tables,1,global route,0.103,0.0,0.100,1611 gcell edges short,,,as route_l1_delay with the weak whitening matrix and LEAK fenced in the east strip and the other tables held in the middle strip; 10410 tracks over 115%
route_l1_cones,1,global route,-0.002,0.0,0.100,1735 gcell edges short,,,as route_l1_tables with the tables' load and read-back logic fenced too and Metal3 at 0.2 in the channels; the rest of u_regs moved into weak channel 3; the channel setting cut their capacity (638 to 514 tracks) and was dropped
route_l1_west70,1,global route,0.008,0.0,0.003,1986 gcell edges short,,,as route_l1_cones with a west strip of 70.1 um (middle 775.4 um at 81.2%); west strip north-south overflow 13987 to 6656 tracks; strong channel 2 worst (931 nets through 476 tracks)
synth_l1_freeze,1,synthesis,0.17,,,,,1769098,frozen RTL 2bc5531; 99173 cells; 20908 registers; 2.073 mm2 with scan flops; die 2912.16 x 2082.78 um at 62% and 1.4:1
route_l1_regs_out,1,global route,-0.423,-6.7,0.100,2229 gcell edges short,,,frozen RTL; u_regs (1321 cells) held out of the columns after the first placement; worse than leaving it free (1225 short) and setup lost on the reset recovery paths; rejected
route_l1_r1,1,detailed route,0.040,0.0,0.059,1225 gcell edges short,3548 after routing; about 1900 after the repair round,,frozen RTL 2bc5531 with delay cells for hold and a 70 um west strip; 500 short edges at placement; detailed routing 19 min on 8 threads left 3548 markers (most in the corridor beside the keep-out) 19 wiring faults and 385 antenna nets
route_l1_r2,1,detailed route,,,,1261 gcell edges short,53185 after 5 rounds,,as route_l1_r1 with the corridor beside the keep-out and a band above its corner held to 30%; detailed routing started from 88257 markers; stopped and dropped
route_l1_r3,1,global route,-0.094,-0.2,0.008,3036 gcell edges short,,,frozen RTL; cells that read a cube register (388 read-half selects and their buffers) left out of the east fence; 11565 crowded gcells; worse in every strip; stopped and dropped
route_l1_r4,1,detailed route,-0.090,-0.1,0.057,1371 gcell edges short,36377 after 4 passes,,chain ends on ungated flops; an 80 um square at 30% kept for revision B at the output word register (7021 um2 free within 20 um after the tree); setup -0.378 ns after global routing and 478 hold cells in the repair there; detailed routing 2 to 4 times worse than route_l1_r1 pass for pass; stopped
route_l1_r6,1,global route,-0.051,-0.1,0.005,2747 gcell edges short,,,as route_l1_r4 with a 50 um square for revision B; 11991 crowded gcells; stopped
route_l1_r7,1,detailed route,0.014,0.0,0.010,1545 gcell edges short,64241 after 2 passes,,as route_l1_r6 with a setup margin of 0.1 ns before routing; -0.384 ns on the read-back path after global routing and 1006 hold cells there; stopped
route_l1_r8,1,detailed route,0.040,0.0,0.059,1225 gcell edges short,2579 after routing; 1411 after the repair round,,clean-clone CI run of 6416e84 on 8 threads (72 min); placement tree and first detailed routing as route_l1_r1; antenna round on the routed nets (9 antenna nets against 385) and a second routing of 15 min; whole sign-off in runs/signoff_r8.rst
route_l1_r9,1,detailed route,0.088,0.0,0.059,1225 gcell edges short,1218 after three repair rounds,,route_l1_r8 routed database with three repair rounds on extracted wires in place of one (flow setup +0.088 ns); sign-off slack -0.053 ns on the same read-back path; not taken into the flow
route_l1_r10,1,detailed route,-1.061,,,4884 crowded gcells,5144 after the first pass,,revised floorplan (frozen die; weak column stacked from the top edge; read half registers; port buffers; ungated chain ends; revision B room; sign-off's extraction); SRAM clocks hung on the clk port net after placement repair buffered their read data; stopped
route_l1_r11,1,detailed route,-2.347,,,11466 crowded gcells; 1595 gcell edges short,7982 after 4 passes,,as route_l1_r10 with the SRAM read data nets kept from repair; repair chains on the held APB address and the scan_en tree; stopped
route_l1_r12,1,final,0.148,0.0,0.049,11573 crowded gcells; 1145 gcell edges short,1 router marker after mending,,as route_l1_r11 with the held APB fields bounded to 1.5 periods and the scan_en tree to 20 ns in the flow; 22 detailed passes to 0 in 26 min; whole sign-off in runs/signoff_r12.rst
route_l1_r13,1,detailed route,-2.554,,,11153 crowded gcells; 1984 gcell edges short,22081 after 8 passes,,second placement draw of route_l1_r12's floorplan (PLACE_SEED=2); tree stage -1.098 ns; detailed routing stopped at 22830 markers
route_l1_r14,1,placement,0.121,0.0,-0.301,,,,as route_l1_r12 with an inclusive east fence; middle strip 90.3% and east strip 42.7% of their rows; dropped
eco_revb_r12,1,eco,-1.950,-96.4,0.049,,0 router markers,,revision B ECO on route_l1_r12: 172 cells added, 17 removed, none moved, 269 nets rerouted; new cells sized; scan and reset runs pass
route_l1_r15,1,global route,-0.283,-2.8,0.100,8263 crowded gcells,,,flow of 2dd8129 with the scan chains and scan_en tree built again after the timing-driven placement (chain ends then taken at the port buffers); first draw; stopped after global routing
route_l1_r16,1,global route,-1.881,-29.9,0.052,8323 crowded gcells; 642 gcell edges short,,,as route_l1_r15 on the second draw (PLACE_SEED=2); tree stage lost the gating check of u_whiten_strong.u_coef whose gate the tree builder moved 984 um from its enable driver; stopped after global routing
route_l1_r16b,1,clock tree,-1.103,-129.0,0.097,,,,route_l1_r16's placement with the clock gates held in place during the tree; gating check cleared; centre-to-egress enable and reset tree left
route_l1_r17,1,global route,0.178,0.0,0.100,7689 crowded gcells; 255 gcell edges short,,,as route_l1_r15 with the clock gates held and the strong column stacked from the top edge (channels 122.40 um); first draw; 5313 violations foretold for a first detailed pass
route_l1_r18,1,global route,-0.151,-0.2,0.100,8566 crowded gcells; 481 gcell edges short,,,as route_l1_r17 on the second draw; 7111 violations foretold
route_l1_r19,1,global route,-24.138,-11349.5,0.010,1031 crowded gcells; 0 gcell edges short,,,as route_l1_r17 with every cell driving only one fenced strip moved into it at each repair; buffered nets collapsed onto their loads; dropped
route_l1_r20,1,global route,-0.077,-0.5,0.100,1708 crowded gcells; 0 gcell edges short,,,cells moved into the fenced strips once at placement with a second repair and clock buffers after the tree; 676 violations foretold; chain 14 failed the floorplan check
route_l1_r21,1,global route,0.383,0.0,0.100,1529 crowded gcells; 16 gcell edges short,,,as route_l1_r20 with buffers into scan inputs and port buffers left in place; 712 violations foretold; chain 14 still failed the floorplan check
route_l1_r22,1,global route,0.077,0.0,0.100,2241 crowded gcells; 0 gcell edges short,,,chain ends kept at the second stitch with the scan_en tree still rebuilt (946 scan enables inverted; scan shift run fails on 15 of 16 chains); first draw; 868 violations foretold; floorplan check passes; setup -1.183 ns on the global routes and +0.203 ns (hold +0.098 ns) after the route stage's repairs; detailed routing not run
route_l1_r23,1,global route,0.458,0.0,0.012,1415 crowded gcells; 1 gcell edge short,,,as route_l1_r22 on the second draw (PLACE_SEED=2); 889 violations foretold; floorplan check passes; setup -0.415 ns on the global routes and -0.054 ns (hold +0.081 ns) after the route stage's repairs; detailed routing not run
route_l1_r24,1,global route,-1.299,-3.4,0.100,1888 crowded gcells; 0 gcell edges short,,,as route_l1_r22 with the scan_en tree of the first placement kept; scan shift run passes on its placement; moved buffer chains dragged the reset tree (core reset to the table clock gates); first draw
route_l1_r25,1,global route,-1.260,-66.9,0.100,2479 crowded gcells; 1 gcell edge short,,,as route_l1_r24 with only cells whose loads already lay in a strip moved; reset recovery failed; first draw
route_l1_r26,1,global route,0.387,0.0,0.100,2300 crowded gcells; 81 gcell edges short,,,final flow of the fifth series (moves into the fenced strips of 150 um at most); first draw; 2066 violations foretold; floorplan check passes; setup -0.337 ns on the global routes and +0.055 ns (hold +0.084 ns) after the route stage's repairs; detailed routing not run
route_l1_r27,1,global route,0.058,0.0,0.027,8197 crowded gcells; 26 gcell edges short,,,final flow of the fifth series on the second draw (PLACE_SEED=2); 1969 violations foretold; floorplan check passes; setup -0.761 ns on the global routes and -0.763 ns (hold +0.092 ns) after the route stage's repairs (ingress adder in the west strip); scan shift run passes on its tree stage; detailed routing not run
route_l1_r28,1,global route,-2.080,,,8462 crowded gcells; 561 gcell edges short,,,flow of route_l1_r12 with the constant inputs given local ties after the first global placement; tree stage -1.486 ns; another placement; stopped after the route stage's repair
route_l1_r29,1,final,0.061,0.0,0.038,7671 crowded gcells; 370 gcell edges short,0 router markers after the final stage's mending,,flow of 5390b7d: local ties once the cells are legal; transition repair after global routing; three mending rounds on sign-off's extraction; 15 min detailed routing; whole sign-off in runs/signoff_r29.rst
route_l1_r30,1,global route,-1.263,,,9101 crowded gcells; 1148 gcell edges short,,,second placement draw of route_l1_r29's flow (PLACE_SEED=2); figures after the tree; routability check foretells 12251 violations; stopped after global routing
eco_revb_r29,1,eco,-0.210,-3.2,0.038,,0 router markers,,revision B ECO on route_l1_r29: 320 cells added, 41 removed, none moved, 490 nets rerouted; cones held in the freed rows, SELECT 15 and a run of ones; scan and reset runs pass; equivalent (exit 0) in 232 s
route_l1_r31,1,final,0.042,0.0,0.038,3359 crowded gcells; 0 gcell edges short,0 router markers after mending,,seventh series: flow of 3616dc6 with the fifth series' changes (chains stitched again; clock gates held; strong column stacked with 122.40 um channels; moves of 150 um at most into the fenced strips); first draw; tree stage +0.159 ns; 872 violations foretold; 7 detailed passes in 2.0 min on 4 threads; one mending round with nothing to mend; floorplan checks; revision B site check and scan shift run pass
route_l1_r32,1,final,-1.682,-27.9,0.038,4754 crowded gcells; 0 gcell edges short,0 router markers after mending,,as route_l1_r31 on the second draw (PLACE_SEED=2); tree stage -0.390 ns on reset recovery; 1221 violations foretold; 8 detailed passes in 3.7 min on 4 threads; three mending rounds with no transition miss put margin buffers on the reset chain (recovery into u_lag_weak -1.682 ns); scan shift run passes
route_l1_r32b,1,final,-0.555,-12.5,0.038,4754 crowded gcells; 0 gcell edges short,0 router markers after mending,,route_l1_r32's routed database through the final stage again with transitions repaired only in rounds that find a miss; reset recovery +0.325 ns; recohere multiply (u_notch.recohere_coef to u_recohere.re_2) left at -0.555 ns; floorplan checks; revision B site check and scan shift run pass
route_l1_r33,1,final,0.127,0.0,0.038,3933 crowded gcells; 4 gcell edges short,0 router markers after mending,,as route_l1_r32b's flow with every buffer kept in the placement's setup repair (route_l1_r31's repair was taken back whole); first draw; placement +0.348 ns; tree stage +0.325 ns; 765 violations foretold; 8 detailed passes in 2.1 min on 4 threads; two mending rounds
route_l1_r34,1,final,-0.409,-2.4,0.045,4689 crowded gcells; 0 gcell edges short,0 router markers after mending,,as route_l1_r33 on the second draw (PLACE_SEED=2); placement +0.335 ns; tree stage -0.601 ns on reset recovery into u_whiten_weak; 1432 violations foretold; 8 detailed passes in 2.7 min on 4 threads; three mending rounds; recohere output (u_recohere.g_split.carry_re_3 to u_word.word[47]) -0.409 ns and reset recovery -0.045 ns
eco_revb_r33,1,eco,-0.616,-8.2,0.037,,0 router markers,,"revision B ECO on route_l1_r33 (ECO stage of 49d428d on 8 threads): 347 cells added (29 of them repair buffers), 37 removed, none of the layout moved or resized, 529 nets rerouted; transition and fanout repair of the new nets, sizing along the worst path, I cones in the north row; sign-off -0.491 ns setup on 23 endpoints; electrical and frozen pass; scan (21502 flops) and reset runs pass; equivalent (exit 0); the same stage with the I cones in the south row (f79aecb) gave -0.739 ns in the flow and -0.583 ns in sign-off"
eco_revb_r33b,1,eco,-0.104,-0.3,0.037,,0 router markers,,"revision B ECO on route_l1_r33 (ECO stage and patch of 049d4c3 on 8 threads): 338 cells added (24 of them repair buffers), 40 removed, none of the layout moved or resized, 521 nets rerouted; ripple carry joined last, cone groups packed into their boxes, run of ones two bits a step; sign-off +0.028 ns setup; scan (21502 flops) and reset runs pass; equivalent (exit 0)"
spares_r1,1,final,0.390,0.0,0.040,985 crowded gcells,0 router markers after mending,2375600,"flow of e2bc455 with 125 spare groups fixed at the floorplan; sign-off subset FAIL on port buffers: repair removed those of apb_sel, apb_enable and in_first"
spares_r2,1,final,-0.030,-0.0,0.049,4146 crowded gcells,0 router markers after mending,2401200,"as spares_r1 with the port buffers dont_touch (2a18318); sign-off subset FAIL on capacitance: two capture flops of moment bank 1 pushed across the SRAM by a group in front of its pins (83.32 fF against 64)"
spares_r3,1,final,0.148,0.0,0.044,4152 crowded gcells,0 router markers after mending,2400900,"as spares_r2 with five rows kept clear above and below every SRAM (7be23cb); sign-off subset FAIL on clk port skew 1.058 ns at slow (31 of 914 port registers, u_ingress.u_scode.read_data); electrical passes"
route_l1_r40,1,final,0.251,0.0,0.044,884 crowded gcells,0 router markers after mending,,"release 1.1 RTL and clock tree; u_lag_strong and u_centre in the east strip, corridor beside the keep-out 20 um; middle strip 82.3%, east strip 68.4% (runs/strips.rst)"
route_l1_r41,1,route,,,,"global route overflow 12,933",17488 violations at iteration 6,,"as route_l1_r40 with u_whiten_strong east too and the strips at equal density (east 470.9 um); crowded at the weak column's east mouths; stopped after 15 min of detailed routing"
route_l1_r42,1,final,-0.273,-1.7,0.057,1493 crowded gcells,0 router markers after mending,,"route_l1_r40's units, no corridor, strips at equal density (east 400.3 um), pins frozen where release 1.1 put them; only core reset recovery into u_whiten_weak.u_coef misses (release 1.1 RTL); middle strip 81.7%"
route_l1_r43,1,final,0.260,0.0,0.044,1350 crowded gcells,0 router markers after mending,,"route_l1_r42's floorplan with the release 1.2 RTL (unit reset stages, recohere multiply in two stages, sum registers); sign-off slack and crossings pass; electrical failed on two removed port buffers and the unbuffered test_mode net"
route_l1_r44,1,final,0.065,0.0,0.043,3109 crowded gcells,0 router markers after mending,,"route_l1_r43 with the designed clock tree (SRAM clocks two levels above their leaf): 12 to 16 levels, 2.355 to 2.555 ns, skew 0.201 ns at the tree stage (estimate); middle strip 83.5%"
route_l1_r45,1,final,0.095,0.0,0.037,2601 crowded gcells,0 router markers after mending,,"route_l1_r44 with SRAM clocks three levels up and test_mode free in the flow; middle strip 82.1%"
route_l1_r46,1,final,0.056,0.0,0.047,3601 crowded gcells,1 router marker and 1 wiring fault (a Metal1 ring),,"route_l1_r45 with 124 spare groups, draw 1; middle strip 84.1%; its sign-off (stopped) failed electrical on a scan_en net that the missing corridor forced around the weak column (1.316 ns of slew)"
route_l1_r47,1,final,0.098,0.0,0.072,2249 crowded gcells,0 router markers after mending,,"route_l1_r46's flow, second draw (PLACE_SEED=2)"
route_l1_r48,1,final,0.056,0.0,0.053,3204 crowded gcells,0 router markers after mending,,"route_l1_r46's flow, third draw (PLACE_SEED=3); its first try stopped at placement, where two output ports on one net met the do-not-touch port buffers"
route_l1_r49,1,final,0.051,0.0,0.058,3490 crowded gcells,0 router markers after mending,,"flow of commit 9655ee9: 20 um gap beside the keep-out again; middle strip 85.3%; whole sign-off SIGNOFF PASS, setup +0.170 ns, hold +0.026 ns (runs/signoff_r49.rst); check-spares failed (206.4 um in the band beside the keep-out)"
route_l1_r50,1,final,0.049,0.0,0.076,2955 crowded gcells,0 router markers after mending,,"route_l1_r49's flow, second draw (PLACE_SEED=2)"
route_l1_r51,1,final,0.052,0.0,0.058,3212 crowded gcells,0 router markers after mending,,"route_l1_r49's flow, third draw (PLACE_SEED=3)"
route_l1_r52,1,final,0.063,0.0,0.053,3350 crowded gcells,0 router markers after mending,,"flow of commit aef0450: a spare group for every pitch of a slot or part of one (134 groups, farthest point 189.2 um); middle strip 86.3%; clock 11 to 14 levels, 2.087 to 2.566 ns, skew 0.479 ns at the slow corner; moment SRAM clocks lag by up to 0.073 ns"
eco_revb_r49,1,eco,-0.265,-2.5,0.058,,0 router markers,,"revision B ECO on route_l1_r49 (ECO stage of 9655ee9, revision B from eco/revb/): 214 cells added (12 repair buffers), 13 removed, none of the layout moved or resized; worst path from CTRL.round through the rounding's ripple increment into the word register, whose leaf is 0.27 ns earlier"
route_l1_r53,1,final,-0.022,-0.0,0.069,3585 crowded gcells,0 router markers after mending,,"route_l1_r52's flow, second draw (PLACE_SEED=2): misses by 22 ps from u_twiddle_inverse2.out_im[0] to u_twiddle_inverse3.total_1[22]"
route_l1_r54,1,final,0.311,0.0,0.052,2942 crowded gcells,0 router markers after mending,,"route_l1_r52's flow, third draw (PLACE_SEED=3)"
eco_revb_r49b,1,eco,0.031,0.0,0.058,,0 router markers,,"revision B ECO on route_l1_r49 with CTRL.round selecting after the increment (e3bb085): 237 cells added (18 repair buffers), 13 removed, none of the layout moved or resized, 338 nets rerouted; scan (21750 flops) and reset runs pass; equivalent (exit 0)"
route_l1_r55,1,final,0.071,0.0,0.042,3226 crowded gcells,0 router markers after mending,,"flow of commit 22da05f (clock leaves of seven sinks), default draw and the layout of release 1.2's sign-offs; middle strip 86.2%; clock 11 to 15 levels, 2.120 to 2.535 ns, skew 0.415 ns at slow; SRAM lead 0.011 to 0.367 ns with no lag at any corner; 23 leaves drive the word register, the least loaded with 6 sinks"
route_l1_r56,1,final,0.065,0.0,0.048,4328 crowded gcells,0 router markers after mending,,"route_l1_r55's flow, second draw (PLACE_SEED=2); middle strip 85.7%; clock 12 to 15 levels, 2.255 to 2.666 ns, skew 0.410 ns at slow; the moment SRAM clocks lag by up to 0.035 ns (typical) and 0.065 ns (fast)"
route_l1_r57,1,final,0.024,0.0,0.056,2601 crowded gcells,0 router markers after mending,,"route_l1_r55's flow, third draw (PLACE_SEED=3); middle strip 85.5%; clock 10 to 14 levels, 2.037 to 2.481 ns, skew 0.444 ns at slow; strong banks 2 and 6 lag by 0.004 and 0.001 ns at the fast corner"
eco_revb_r55,1,eco,-0.061,-0.1,0.042,,0 router markers,,"revision B ECO on route_l1_r55 (commit d3921d4): 235 cells added (16 repair buffers), 16 removed, none of the layout moved or resized, 333 nets rerouted; worst path from u_word.sum_re[5] through the rounding's increment into word[45], whose leaf is 0.23 ns earlier; sign-off's slack check alone on it: setup +0.134 ns, hold +0.036 ns"
