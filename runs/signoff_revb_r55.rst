Whole sign-off of revision B on eco_revb_r55
============================================

After revision A's whole sign-off (``runs/signoff_r55.rst``) had ended, ``make
-k signoff-revb SIGNOFF_FLAGS=--record THREADS=8`` in the same clean clone of
commit ``d3921d4`` ran the ECO on ``route_l1_r55`` (run ``eco_revb_r55``,
byte for byte the layout that the ECO made in a build folder of its own),
its scan shift (21,750 flops), its reset runs on RTL and netlist and its
equivalence with revision B's RTL (exit 0), and then ``signoff run
signoff/windhoek_pcd_revb.toml -j 8 --record``. The sign-off ended
``SIGNOFF PASS`` with 30 checks passed after 1 hour 57 minutes (drc
7,003 s) and wrote revision B's rows of ``runs/signoff.csv``. The lines are
the report's check lines::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  bench        16 of 16 items passed, 161 s
    PASS  structure    7 of 7 items passed, 183 s
    PASS  placement    3 of 3 items passed, 276 s
    PASS  grid         7 of 7 items passed, 374 s
    PASS  crossings    8 of 8 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 391 s
    PASS  antenna      1 of 1 items passed, 418 s
    PASS  equiv        6 of 6 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 455 s
    PASS  electrical   19 of 19 items passed, 457 s
    PASS  corners      12 of 12 items passed, 465 s
    PASS  slack        39 of 39 items passed, 470 s
    PASS  macros       11 of 11 items passed, 604 s
    PASS  exceptions   3 of 3 items passed, 810 s
    PASS  clocks       16 of 16 items passed, 810 s
    PASS  constrained  19 of 19 items passed, 810 s
    PASS  sdc          21 of 21 items passed, 825 s
    PASS  frozen       7 of 7 items passed, 959 s
    PASS  gatesim      24 of 24 items passed, 1412 s
    PASS  power        4 of 4 items passed, 1535 s
    PASS  ir           2 of 2 items passed, 2235 s
    PASS  lvs          11 of 11 items passed, 2341 s
    PASS  routing      6 of 6 items passed, 2745 s
    PASS  mutants      2 of 2 items passed, 2817 s
    PASS  rtl          7 of 7 items passed, 2861 s
    PASS  drc          3 of 3 items passed, 7003 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS windhoek_pcd_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Worst slack in sign-off: setup +0.134 ns in ``func`` at the slow corner, from
``u_word.sum_re[5]`` through the rounding into ``u_word.word[45]``, the path
that the flow reads at -0.061 ns; hold +0.036 ns at the fast corner;
``shift`` setup +20.822 ns. The setup meets the +0.10 ns aimed at for
revision B. The frozen check finds no change of ports, pins, pin order,
outline, placement or clock tree beyond the 17 names under ``except`` (the
new flop and the 16 removed cells), and the ECO adds 235 cells (limit 400).
IR drop 1.38% on VDD and 1.25% on VSS at 234.8 mW; worst transition
0.789 ns at ``revb_cell_173/B``.

Sign-off's rtl check compares the netlist with the RTL, and 1,601 of its
70,222 compare points rest on 20,000 random cycles instead of a proof
(revision A's run: 1,593 of 70,090); the note names ``u_centre.limit_2``
first. The project's own equivalence runs (``make equiv``, ``make
eco-equiv``) prove the layout's netlists equal to their RTL.

The mutants check passed with the survivors in ``pcd_sync`` and
``pcd_moment`` that ``tb/README.rst`` (Known survivors) shows no port can
see.
