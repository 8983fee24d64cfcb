Whole sign-off of revision B on eco_revb_r33
============================================

``signoff run signoff/windhoek_pcd_revb.toml -j 8 --record`` on the ECO of run
``eco_revb_r33`` (the ECO stage of commit ``49d428d`` on the routed database
of ``route_l1_r33``) ended ``SIGNOFF OPEN`` after 2 hours 8 minutes, the drc
check (6,875 s) most of it: 29 checks passed and one, slack, is open with its
pending row. Revision B is therefore **not signed off**. It wrote revision
B's rows of ``runs/signoff.csv``. The lines are the report's check lines.

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  structure    7 of 7 items passed, 260 s
    PASS  placement    3 of 3 items passed, 401 s
    PASS  parasitics   3 of 3 items passed, 477 s
    PASS  electrical   19 of 19 items passed, 479 s
    PASS  corners      12 of 12 items passed, 489 s
    PASS  crossings    8 of 8 items passed, 492 s
    OPEN  slack        38 of 39 items passed, 496 s
    PASS  grid         7 of 7 items passed, 521 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  antenna      1 of 1 items passed, 529 s
    PASS  coverage     3 of 3 items passed, 768 s
    PASS  constrained  19 of 19 items passed, 890 s
    PASS  clocks       16 of 16 items passed, 890 s
    PASS  exceptions   3 of 3 items passed, 890 s
    PASS  sdc          21 of 21 items passed, 892 s
    PASS  frozen       7 of 7 items passed, 1032 s
    PASS  macros       11 of 11 items passed, 1399 s
    PASS  gatesim      24 of 24 items passed, 1422 s
    PASS  power        4 of 4 items passed, 1530 s
    PASS  ir           2 of 2 items passed, 2058 s
    PASS  lvs          11 of 11 items passed, 2547 s
    PASS  routing      6 of 6 items passed, 2648 s
    PASS  mutants      2 of 2 items passed, 2717 s
    PASS  rtl          7 of 7 items passed, 2934 s
    PASS  drc          3 of 3 items passed, 6875 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN windhoek_pcd_revb (not signed off): 29 passed; open: slack; not applicable: rebuilt, levels, faults, record

The open item::

    OPEN  slack        38 of 39 items passed, 496 s
            fail setup/func/slow_1p08V_125C: -0.49127 ns (at least 0),
            u_notch.g_stream[0].u_stream.u_recohere.g_split.carry_re_3[0]$_DFF_P_/Q to
            u_notch.g_stream[0].u_word.word[13]$_DFFE_PP_/D; 23 of 44305 endpoints miss, by 4.374 ns in all

(the run quoted the pending row of the earlier ECO, -0.583 ns; the row now
gives this run's figure).

Timing, worst slack per mode and corner (ns), from the check's reports::

    mode   corner            setup     hold
    func   slow_1p08V_125C   -0.491    +0.146
    func   typ_1p20V_25C     +1.980    +0.080
    func   fast_1p32V_m40C   +2.564    +0.032
    shift  slow_1p08V_125C   +21.501   +0.146
    shift  typ_1p20V_25C     +22.349   +0.080
    shift  fast_1p32V_m40C   +22.840   +0.032

Excerpts of the other checks::

    frozen      7 of 7 items: ports, pins, pin order, outline, placement (37 removed cells
                and the new flop excepted), clock tree (the new flop excepted)
    goals       eco_cells_added_moved 347 (at most 400); segment 4096; latency 4556; die area
    electrical  slew/func/slow_1p08V_125C: 0 pins over; worst load_slew20991/A 0.8671 ns (at most 1)
    clocks      slew/func/typ_1p20V_25C: 67.701 ps (at most 150); 0 of 21502 pins over
    ir          1.31 % on VDD, 1.24 % on VSS (at most 3)
    power       total: 218.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
    coverage    lines 100 % (1025 of 1025), branches 99.6 % (498 of 500)
    mutants     all 93.333 % (28 of 30), control 90 % (18 of 20)
    drc         ran 862 KLayout rules; 0 shapes of the database missing from the GDS

The project's own checks on the same ECO netlist pass: scan shift through all
16 chains (21,502 flops, the new flop included), the reset runs on the
revision B RTL and netlist, and the equivalence of the ECO netlist with the
revision B RTL (exit 0). ``make views-revb`` built its views, and their four
SDC read-backs were clean (func at slow: setup -0.616 ns in the flow's timer).

What limits the slack is in ``runs/eco_revb.rst``.
