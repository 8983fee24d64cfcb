Whole sign-off of run route_l1_r49
==================================

``signoff run signoff/windhoek_pcd.toml -j 8 --record`` on the routed layout
of run ``route_l1_r49`` (the flow of commit ``9655ee9``, release 1.2 with the
20 um gap beside the keep-out) ended ``SIGNOFF PASS`` with 29 checks passed
after 1 hour 54 minutes, the drc check (6,582 s) most of it. It wrote
``runs/signoff.csv``. The lines are the report's check lines.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        15 of 15 items passed, 63 s
    PASS  structure    7 of 7 items passed, 88 s
    PASS  placement    3 of 3 items passed, 164 s
    PASS  antenna      1 of 1 items passed, 201 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  crossings    8 of 8 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 496 s
    PASS  electrical   19 of 19 items passed, 499 s
    PASS  macros       11 of 11 items passed, 515 s
    PASS  corners      12 of 12 items passed, 515 s
    PASS  slack        39 of 39 items passed, 518 s
    PASS  exceptions   3 of 3 items passed, 917 s
    PASS  constrained  19 of 19 items passed, 917 s
    PASS  clocks       16 of 16 items passed, 923 s
    PASS  sdc          21 of 21 items passed, 931 s
    PASS  gatesim      22 of 22 items passed, 1334 s
    PASS  power        4 of 4 items passed, 1440 s
    PASS  lvs          11 of 11 items passed, 2069 s
    PASS  ir           2 of 2 items passed, 2124 s
    PASS  routing      6 of 6 items passed, 2316 s
    PASS  mutants      2 of 2 items passed, 2506 s
    PASS  rtl          7 of 7 items passed, 2754 s
    PASS  drc          3 of 3 items passed, 6582 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS windhoek_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst slack in sign-off (``timing/*/*/setup.rpt`` and ``hold.rpt``): setup
+0.170 ns in ``func`` at the slow corner (the flow read +0.051 ns), hold
+0.026 ns at the fast corner; ``shift`` setup +21.008 ns. The setup meets the
+0.15 ns that release 1.2 aims at, by 20 ps.

The mutants check passed with survivors in ``pcd_moment`` (``write_valid``
inverted for ``hold_parity`` and ``hold_id``, ``write_count == 3`` stuck at 0
in ``write_pending``) and ``pcd_sync`` (the APB request synchronizer's
flop never reset); they have no better test yet.

A first whole sign-off on ``route_l1_r46`` (no gap beside the keep-out) was
stopped after its electrical check failed: a ``scan_en`` buffer in the band
under the weak column drove ``load_slew42551`` above the keep-out around
the whole column, with 1.316 ns of slew at the slow corner (limit 1 ns)::

    FAIL  electrical   15 of 19 items passed, 594 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst load_slew42551/A 1.316 ns (at most 1)

The gap of 20 um came back in the flow of ``9655ee9``. The committed flow
since adds spare groups along the SRAM slots (``route_l1_r52``), which this
sign-off did not see; the project's spare check failed on ``route_l1_r49``
(206.4 um, ``runs/spares.rst``).
