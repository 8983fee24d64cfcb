Whole sign-off of run route_l1_r8
=================================

``signoff run signoff/windhoek_pcd.toml -j 8`` on the routed layout of run
``route_l1_r8`` (frozen RTL, the flow of commit ``6416e84``; ``1_synth.v``,
``6_final.def`` and ``6_final.gds`` of the clean-clone CI run) took 2 hours
3 minutes, the drc check (7,259 s) most of it. ``OUT`` below stands for its output folder. The lines are the report's check
lines and the first failing items of each check, cut to width; the bracketed
pending reasons are left out.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  bench        15 of 15 items passed, 95 s
    PASS  placement    3 of 3 items passed, 261 s
    OPEN  antenna      0 of 1 items passed, 320 s
            fail nets: 4 nets break an antenna rule: scan_in[6] on Metal5 at hold39424/A (ratio 444.62, at most 200.00), _1539_ on Metal3 at remap24062/A2
    PASS  grid         7 of 7 items passed, 332 s
    PASS  structure    7 of 7 items passed, 340 s
    PASS  coverage     3 of 3 items passed, 362 s
    PASS  crossings    8 of 8 items passed, 509 s
    PASS  equiv        6 of 6 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 626 s
    OPEN  electrical   14 of 19 items passed, 627 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst u_cube_weak.bank_data[0][62]$_DFF_P_/D 2.666 ns (at most 2.507), u_cube_weak.bank_data[4][6
            fail capacitance/func/slow_1p08V_125C: 12 pins over; worst rebuffer25860/Y 654.5 fF (at most 600), max_cap39355/X 328.7 fF (at most 300)
    PASS  corners      12 of 12 items passed, 675 s
    OPEN  slack        38 of 39 items passed, 682 s
            fail setup/func/slow_1p08V_125C: -0.044056 ns (at least 0), u_whiten_weak.u_coef.memory[11][10]$_DFFE_PP0P_/Q to u_regs.rdata[10]$_DFFE_PP_/D;
    PASS  macros       11 of 11 items passed, 726 s
    PASS  exceptions   3 of 3 items passed, 1215 s
    PASS  constrained  19 of 19 items passed, 1217 s
    OPEN  clocks       15 of 16 items passed, 1226 s
            fail port_skew/func/slow_1p08V_125C/clk: 0.76164 ns (at most 0.5), u_egress.u_leak.memory[0][26]$_DFF_PP0_/CLK at 4.911, mean 4.149; 1 of 907 
    PASS  sdc          21 of 21 items passed, 1236 s
    PASS  power        4 of 4 items passed, 1744 s
    PASS  gatesim      22 of 22 items passed, 1959 s
    PASS  ir           2 of 2 items passed, 2009 s
    OPEN  lvs          10 of 11 items passed, 2820 s
            fail shorts: 120 shorts: _2580_ [_4102_/Y (2338.80, 1343.79)] with _2984_ [_4506_/X (1888.32, 1313.55)] with _3083_ [_4605_/Y (1831.20, 1313.5
    OPEN  routing      4 of 16 items passed, 3031 s
            fail rules/Cut_Short/Via3: 1 in OUT/routing/violations.txt: _1708_ and net992 at 2441.510 1282.680 um
            fail rules/Metal_Spacing/Metal1: 2 in OUT/routing/violations.txt: scan_en_tree_0_1894_net at 2432.920 1336.020 um, u_cube_weak.bank_data[2][62
    PASS  mutants      2 of 2 items passed, 3315 s
    PASS  rtl          7 of 7 items passed, 3755 s
    OPEN  drc          3 of 9 items passed, 7259 s
            fail rule/M1.b: 2 of '5.16. M1.b: Min. Metal1 space or notch: 0.18um.' at (2421.34, 1286.94) in windhoek_pcd, (2432.92, 1336.03) in windhoek_p
            fail rule/M2.a: 2 of '5.17. M2.a: Min. Metal2 width: 0.2 um.' at (2493.59, 312.41) in windhoek_pcd, (2493.59, 312.41) in windhoek_pcd
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for windhoek_pcd: run once with --record, and commit it
    SIGNOFF FAIL windhoek_pcd (not signed off): 22 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The router's own shorts and spacing faults, by layer, and the DRC deck's
metal markers, all east of x = 2,300 um::

    Short       Metal1 51, Metal2 405, Metal3 353, Metal4 222, Metal5 430
    Spacing     Metal1 2, Metal2 154, Metal3 133, Metal4 145, Metal5 41
    Cut short   Via3 1
    DRC         M1.b 2, M2.a 2, M2.b 126, M3.b 97, M4.b 120, M5.b 40

The verdict was SIGNOFF FAIL only because of the record check: this version
of the command compares the main figures with ``runs/signoff.csv``, which did
not exist. The file was then written on the same layout by ``signoff run
--record --only design,size,bench,placement,slack,power,exceptions,goals``,
so a whole run of this layout is expected to end SIGNOFF OPEN; that has not
been run again.

Every check that does not depend on a clean route passes: placement, grid,
structure, crossings, equivalence, parasitics, corners, constraints and
exceptions, power, the gate-level simulation, the static IR drop (1.34% on
VDD and 1.24% on VSS, 16.1 mV and 14.9 mV worst, fed at the 50 VDD and 52 VSS
strap ends that reach the die's edge) and the RTL check. The open checks
follow from the unclean route at the weak column's east edge (routing, lvs,
drc, antenna, the slew and load limits), apart from the setup miss of 44 ps on
the read-back path from the weak whitening matrix to ``u_regs``, which the
flow's own timing reads at +0.420 ns (``runs/routing.rst``), and the port
skew of the LEAK table register that ends scan chain 14.

Against ``route_l1_r1`` the antenna round and the second routing took the
router's shorts down (Metal2 517 to 405, Metal3 499 to 353), the LVS shorts
from 131 to 120, the DRC markers from 614 to 387 and the antenna nets from 6
to 4. The read-back path lost
19 ps (-0.025 to -0.044 ns) after the extra routing passes. The port skew of the same register grew from 0.680 to 0.762 ns.
