Whole sign-off of run route_l1_r1
=================================

``signoff run signoff/windhoek_pcd.toml -j 6`` on the routed layout of run
``route_l1_r1`` (frozen RTL, commit ``a1bedad``'s flow; ``6_final.def`` and
``6_final.gds``) took about 80 minutes (``OUT`` below is its output folder). The lines below are the report's check
lines and the first failing items of each check, cut to width. Lines of the
form "nothing fails under the pending row" are left out: the run still had the
earlier pending list, which named 14 checks that then passed (placement, grid,
equiv, crossings, macros, parasitics, corners, exceptions, constrained, sdc,
power, gatesim, ir, rtl). ``signoff/pending`` now lists only the checks below
that failed, each with its figure.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 33 s
    FAIL  placement    3 of 4 items passed, 233 s
    OPEN  structure    5 of 6 items passed, 326 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_addr[0], apb_addr[1]
    OPEN  antenna      0 of 1 items passed, 415 s
            fail nets: 6 nets break an antenna rule: scan_in[6] on Metal5 at hold39429/A (ratio 579.63, at most 200.00), _1539_ on Metal3 at remap24062/A2 (ratio 214.24, at most 200.00), net23772 on Metal
    FAIL  grid         7 of 8 items passed, 460 s
    FAIL  equiv        6 of 7 items passed, 656 s
    FAIL  crossings    8 of 9 items passed, 709 s
    PASS  coverage     3 of 3 items passed, 751 s
    FAIL  macros       11 of 12 items passed, 824 s
    PASS  bench        15 of 15 items passed, 950 s
    FAIL  parasitics   3 of 4 items passed, 963 s
    OPEN  electrical   14 of 19 items passed, 963 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cube_weak.bank_data[0][62]$_DFF_P_/D 2.901 ns (at most 2.507), u_cube_weak.bank_data[4][62]$_DFF_P_/D 2.899 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 11 pins over; worst rebuffer25860/Y 655 fF (at most 600), max_cap39349/X 328.7 fF (at most 300)
    FAIL  corners      12 of 13 items passed, 970 s
    OPEN  slack        38 of 39 items passed, 973 s
            fail setup/func/slow_1p08V_125C: -0.024928 ns (at least 0), u_whiten_weak.u_coef.memory[11][10]$_DFFE_PP0P_/Q to u_regs.rdata[10]$_DFFE_PP_/D; 1 of 43117 endpoints miss, by 0.02493 ns in all
    FAIL  exceptions   3 of 4 items passed, 1878 s
    FAIL  constrained  19 of 20 items passed, 1879 s
    OPEN  clocks       15 of 16 items passed, 1882 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.67976 ns (at most 0.5), u_egress.u_leak.memory[0][26]$_DFF_PP0_/CLK at 4.829, mean 4.149; 1 of 907 port registers over
    FAIL  sdc          21 of 22 items passed, 1889 s
    FAIL  power        4 of 5 items passed, 2461 s
    OPEN  lvs          10 of 11 items passed, 3703 s
            fail shorts: 131 shorts: _2580_ [_4102_/Y (2338.80, 1343.79)] with _2794_ [_4316_/Y (2371.44, 1343.79)] with _2853_ [_4375_/X (1908.48, 1328.67)], _0043_ [_4102_/A (2338.80, 1343.79)] with net
    FAIL  gatesim      22 of 23 items passed, 4174 s
    FAIL  ir           2 of 3 items passed, 4224 s
    OPEN  routing      4 of 18 items passed, 4358 s
            fail rules/Cut_Short/Via1: 1 in OUT/routing/violations.txt: u_whiten_weak._01486_ and u_whiten_weak._02776_ at 2449.920 1341.060 um
            fail rules/Cut_Short/Via3: 3 in OUT/routing/violations.txt: _1478_ and net9968 at 2436.945 1277.220 um, net1084 and net825 at 2475.955 294.840 um, net11788 and net19352
    FAIL  rtl          7 of 8 items passed, 4437 s
    PASS  mutants      2 of 2 items passed, 4974 s

The static IR drop, fed at the 50 VDD and 52 VSS strap ends that reach the
die's edge, was 1.34% on VDD and 1.24% on VSS (16.1 mV and 14.9 mV worst), against 3%.
The drc check had not ended when the whole run stopped. It was run again alone
on the same GDS (``signoff run signoff/windhoek_pcd.toml --only drc -j 4``,
2 hours 3 minutes), and failed on the metal spacing rules only. All but four
of its 614 markers lie east of x = 2,300 um, in the east ends of the weak
channels and the strip beyond, where the router left its markers::

    OPEN  drc          3 of 8 items passed, 7390 s
            fail rule/M2.b: 207 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2443.74, 1820.05) ...
            fail rule/M3.b: 146 of '5.17. M3.b: Min. Metal3 space or notch: 0.21 um.' at (2418.48, 1343.06) ...
            fail rule/M4.b: 196 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (2433.62, 1765.45) ...
            fail rule/M5.b: 65 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (2410.99, 732.42) ...
            fail rule/V2.b: 1 of '5.20. V2.b : Min. Via2 space: 0.22 um' at (2444.49, 1260.42)
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The front-end, well and extra rules gave no marker.
Everything that fails traces back to the unclean route (routing, lvs, drc,
antenna, the slew and load limits), apart from the setup miss of 25 ps on the
read-back path from the weak whitening matrix to ``u_regs`` and the skew of
one port register's clock.
