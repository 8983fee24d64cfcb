Whole sign-off of run route_l1_r55
==================================

``make -k signoff SIGNOFF_FLAGS=--record THREADS=8`` in a clean clone of
commit ``d3921d4`` (its ``build/`` a link to an empty folder) rebuilt
synthesis and the flow, whose layout is run ``route_l1_r55`` (its
``6_final.def`` equals, byte for byte, the one that the flow made at four
threads), ran the project's own checks of the routed layout and then
``signoff run signoff/windhoek_pcd.toml -j 8 --record``. The sign-off ended
``SIGNOFF PASS`` with 29 checks passed after 1 hour 55 minutes, the drc
check (6,683 s) most of it, and wrote ``runs/signoff.csv``. A first start of
the same run in a clone outside the project's folder was stopped after its
lock check found no locked copy to compare (``N/A lock``); the run below is
the second start, in which lock passes. The lines are the report's check
lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  bench        15 of 15 items passed, 69 s
    PASS  placement    3 of 3 items passed, 186 s
    PASS  structure    7 of 7 items passed, 231 s
    PASS  antenna      1 of 1 items passed, 308 s
    PASS  grid         7 of 7 items passed, 308 s
    PASS  coverage     3 of 3 items passed, 337 s
    PASS  crossings    8 of 8 items passed, 399 s
    PASS  equiv        6 of 6 items passed, 419 s
    PASS  macros       11 of 11 items passed, 530 s
    PASS  parasitics   3 of 3 items passed, 663 s
    PASS  electrical   19 of 19 items passed, 664 s
    PASS  corners      12 of 12 items passed, 668 s
    PASS  slack        39 of 39 items passed, 671 s
    PASS  exceptions   3 of 3 items passed, 1247 s
    PASS  constrained  19 of 19 items passed, 1247 s
    PASS  clocks       16 of 16 items passed, 1248 s
    PASS  sdc          21 of 21 items passed, 1252 s
    PASS  power        4 of 4 items passed, 1270 s
    PASS  gatesim      22 of 22 items passed, 1353 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  lvs          11 of 11 items passed, 2252 s
    PASS  routing      6 of 6 items passed, 2400 s
    PASS  mutants      2 of 2 items passed, 2658 s
    PASS  rtl          7 of 7 items passed, 3018 s
    PASS  drc          3 of 3 items passed, 6683 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS windhoek_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in sign-off: setup +0.176 ns in ``func`` at the slow corner, from
``u_ingress.data_2[2]`` to ``u_ingress.g_lane[0].i_low_3[23]`` (the flow read
+0.071 ns); hold +0.036 ns at the fast corner, into the moment SRAM's
``A_DIN[16]``; ``shift`` setup +20.822 ns. The setup meets the +0.15 ns that
release 1.2 aims at. IR drop 1.38% on VDD and 1.25% on VSS at 234.6 mW;
worst transition 0.831 ns at the slow corner (limit 1 ns); clock slew
51.5 ps at the typical corner; port register skew 0.308 ns on ``clk``.

The own checks before it passed: floorplan and channel (85.3 um), regions
(the middle strip's 86.2% is listed in ``signoff/pending``), revision B site
(2,746 um2, 23 leaves, the least loaded with 6 sinks), spare cells (farthest
point 189.2 um), scan shift through all 16 chains (21,749 flops), reset runs
on RTL and netlist, the clock report at three corners, the routing check
(0 short gcell edges, 0 router markers) and the stage slack check.

Sign-off's rtl check compares the netlist with the RTL, and 1,593 of its
70,090 compare points rest on 20,000 random cycles instead of a proof (the
note names ``u_centre.limit_2`` first). ``make equiv`` proves the same
netlist equal to the RTL (exit 0, run in the build folder of the same
layout).

The mutants check passed with the four survivors in ``pcd_sync`` and
``pcd_moment`` that ``tb/README.rst`` (Known survivors) shows no port can
see.
