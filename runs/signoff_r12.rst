Whole sign-off of run route_l1_r12
==================================

``signoff run signoff/windhoek_pcd.toml -j 8 --record`` on the routed layout
of run ``route_l1_r12`` (RTL of commit ``e8b1b62``, the flow of commit
``a4564b0``; a clean-clone CI run of commit ``f852559`` rebuilt the same
``6_final.def`` byte for byte) took 2 hours 16 minutes, the drc check
(8,124 s) most of it, beside other runs on the machine. It wrote
``runs/signoff.csv``. The lines are the report's check lines and the failing
items, cut to width; the bracketed pending reasons are left out.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  bench        15 of 15 items passed, 83 s
    PASS  structure    7 of 7 items passed, 271 s
    FAIL  antenna      1 of 2 items passed, 277 s
            fail pending/*: nothing fails under the pending row windhoek_pcd:antenna: remove the row
    PASS  coverage     3 of 3 items passed, 326 s
    PASS  grid         7 of 7 items passed, 327 s
    PASS  crossings    8 of 8 items passed, 451 s
    PASS  equiv        6 of 6 items passed, 472 s
    PASS  placement    3 of 3 items passed, 501 s
    PASS  macros       11 of 11 items passed, 569 s
    OPEN  electrical   13 of 19 items passed, 671 s
            fail slew/func/slow_1p08V_125C: 1641 pins over; worst rebuffer4290/A 2.93 ns (at most 1), u_ingress.tags[0][1]$_DFFE_PP_/RESET_B 2.92 ns (at m
    PASS  parasitics   3 of 3 items passed, 671 s
    PASS  corners      12 of 12 items passed, 685 s
    FAIL  slack        39 of 40 items passed, 689 s
            fail pending/*: nothing fails under the pending row windhoek_pcd:slack: remove the row
    PASS  exceptions   3 of 3 items passed, 1231 s
    PASS  constrained  19 of 19 items passed, 1248 s
    FAIL  clocks       16 of 17 items passed, 1248 s
            fail pending/*: nothing fails under the pending row windhoek_pcd:clocks: remove the row
    PASS  sdc          21 of 21 items passed, 1252 s
    PASS  power        4 of 4 items passed, 1874 s
    PASS  gatesim      22 of 22 items passed, 2419 s
    PASS  ir           2 of 2 items passed, 2536 s
    FAIL  lvs          11 of 12 items passed, 2987 s
            fail pending/*: nothing fails under the pending row windhoek_pcd:lvs: remove the row
    FAIL  routing      6 of 7 items passed, 3365 s
            fail pending/*: nothing fails under the pending row windhoek_pcd:routing: remove the row
    PASS  mutants      2 of 2 items passed, 3474 s
    PASS  rtl          7 of 7 items passed, 3996 s
    FAIL  drc          3 of 4 items passed, 8124 s
            fail pending/*: nothing fails under the pending row windhoek_pcd:drc: remove the row
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL windhoek_pcd (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks; open: electrical; not applicable: frozen, re

Every check that failed, but electrical, failed only because
``signoff/pending`` still listed the misses of run ``route_l1_r8`` there:
routing, LVS, DRC (metal, front-end, well and extra rules), antennas, setup
and hold, clocks and port skew now pass on this layout. Their rows were
taken off the pending list after the run. Against that list the run's
verdict is SIGNOFF OPEN, with electrical the one open check. A second run of
``--only antenna,slack,clocks,electrical`` against the updated list is
below.

Timing, worst slack per mode and corner (ns)::

    mode   corner            setup     hold
    func   slow_1p08V_125C   +0.162    +0.127
    func   typ_1p20V_25C     +1.494    +0.076
    func   fast_1p32V_m40C   +2.226    +0.045
    shift  slow_1p08V_125C   +21.674   +0.127
    shift  typ_1p20V_25C     +22.522   +0.076
    shift  fast_1p32V_m40C   +22.925   +0.045

The flow's own timing of the same layout read +0.148 ns of setup and
+0.049 ns of hold, so the flow is now the pessimistic one
(``runs/rc_calibration.rst``). The IR drop is 1.35% on VDD and 1.31% on VSS
at the typical corner.

Electrical is open: 1,641 pins exceed the constraints' 1.0 ns transition
limit at the slow corner (272 at typical, 21 at fast), the worst on
repair buffers and on the reset nets of ``u_ingress.tags``. The flow repairs
transitions before routing only, on estimated wires, and its repair round on
the routed database does not take them up. Next: a slew margin in the
repairs at placement and after global routing, and a transition repair on the
extracted routed wires in the final stage.

Against the updated pending list, ``signoff run --only
antenna,slack,clocks,electrical`` on the same layout (15 minutes)::

    PASS  antenna      1 of 1 items passed, 224 s
    OPEN  electrical   13 of 19 items passed, 421 s
    PASS  slack        39 of 39 items passed, 424 s
    PASS  clocks       16 of 16 items passed, 886 s
    SIGNOFF PARTIAL windhoek_pcd (not signed off): 3 passed; open: electrical; not run: ...

Routing, LVS and DRC were not run again against the updated list; in the
whole run each failed only on its stale pending row.
