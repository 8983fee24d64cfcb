Whole sign-off of revision B on eco_revb_r33b
=============================================

``signoff run signoff/windhoek_pcd_revb.toml -j 8 --record`` on the ECO of run
``eco_revb_r33b`` (the ECO stage and patch of commit ``049d4c3`` on the routed
database of ``route_l1_r33``) ended ``SIGNOFF PASS``: 30 checks passed, the
drc check (7,441 s) most of the run. Revision B is **signed off**. It wrote
revision B's rows of ``runs/signoff.csv``. The lines are the report's check
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  structure    7 of 7 items passed, 264 s
    PASS  antenna      1 of 1 items passed, 496 s
    PASS  crossings    8 of 8 items passed, 502 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  placement    3 of 3 items passed, 560 s
    PASS  parasitics   3 of 3 items passed, 596 s
    PASS  electrical   19 of 19 items passed, 597 s
    PASS  grid         7 of 7 items passed, 611 s
    PASS  corners      12 of 12 items passed, 617 s
    PASS  slack        39 of 39 items passed, 633 s
    PASS  coverage     3 of 3 items passed, 684 s
    PASS  macros       11 of 11 items passed, 868 s
    PASS  exceptions   3 of 3 items passed, 1174 s
    PASS  constrained  19 of 19 items passed, 1177 s
    PASS  clocks       16 of 16 items passed, 1177 s
    PASS  sdc          21 of 21 items passed, 1179 s
    PASS  frozen       7 of 7 items passed, 1642 s
    PASS  gatesim      24 of 24 items passed, 1774 s
    PASS  power        4 of 4 items passed, 1800 s
    PASS  ir           2 of 2 items passed, 3064 s
    PASS  routing      6 of 6 items passed, 3208 s
    PASS  lvs          11 of 11 items passed, 3268 s
    PASS  mutants      2 of 2 items passed, 3281 s
    PASS  rtl          7 of 7 items passed, 3582 s
    PASS  drc          3 of 3 items passed, 7441 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS windhoek_pcd_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Timing, worst slack per mode and corner (ns), from the check's reports::

    mode   corner            setup     hold
    func   slow_1p08V_125C   +0.028    +0.146
    func   typ_1p20V_25C     +1.980    +0.080
    func   fast_1p32V_m40C   +2.564    +0.032
    shift  slow_1p08V_125C   +21.633   +0.146
    shift  typ_1p20V_25C     +22.530   +0.080
    shift  fast_1p32V_m40C   +22.997   +0.032

The setup margin at the slow corner is 28 ps; the flow's own timer reads
-0.104 ns on the same layout (``runs/eco_revb.rst``).
