Whole sign-off of run route_l1_r29
==================================

``signoff run signoff/windhoek_pcd.toml -j 8 --record`` on the routed layout
of run ``route_l1_r29`` (RTL of commit ``e8b1b62``, the flow of commit
``5390b7d``) ended ``SIGNOFF PASS`` after 2 hours 2 minutes, the drc check
(7,340 s) most of it, beside other runs on the machine. It wrote
``runs/signoff.csv``. The lines are the report's check lines, cut to width.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  bench        15 of 15 items passed, 88 s
    PASS  placement    3 of 3 items passed, 220 s
    PASS  structure    7 of 7 items passed, 298 s
    PASS  grid         7 of 7 items passed, 346 s
    PASS  antenna      1 of 1 items passed, 354 s
    PASS  crossings    8 of 8 items passed, 484 s
    PASS  equiv        6 of 6 items passed, 554 s
    PASS  coverage     3 of 3 items passed, 633 s
    PASS  electrical   19 of 19 items passed, 846 s
    PASS  parasitics   3 of 3 items passed, 852 s
    PASS  macros       11 of 11 items passed, 853 s
    PASS  corners      12 of 12 items passed, 860 s
    PASS  slack        39 of 39 items passed, 862 s
    PASS  exceptions   3 of 3 items passed, 1431 s
    PASS  constrained  19 of 19 items passed, 1439 s
    PASS  clocks       16 of 16 items passed, 1442 s
    PASS  sdc          21 of 21 items passed, 1446 s
    PASS  power        4 of 4 items passed, 1762 s
    PASS  lvs          11 of 11 items passed, 2736 s
    PASS  routing      6 of 6 items passed, 2798 s
    PASS  gatesim      22 of 22 items passed, 2874 s
    PASS  ir           2 of 2 items passed, 2935 s
    PASS  mutants      2 of 2 items passed, 3001 s
    PASS  rtl          7 of 7 items passed, 3550 s
    PASS  drc          3 of 3 items passed, 7340 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS windhoek_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The checks left these notes among others: the SRAMs are black boxes to DRC
and LVS (the kit's layouts), the density rules were not checked, and the
router's own checker skips some ``LEF58_ENCLOSURE`` rules, which the drc
check's decks cover.

Timing, worst slack per mode and corner (ns)::

    mode   corner            setup     hold
    func   slow_1p08V_125C   +0.153    +0.140
    func   typ_1p20V_25C     +1.454    +0.078
    func   fast_1p32V_m40C   +2.184    +0.035
    shift  slow_1p08V_125C   +21.210   +0.140
    shift  typ_1p20V_25C     +22.204   +0.078
    shift  fast_1p32V_m40C   +22.755   +0.035

The flow's own timing of the same layout read +0.061 ns of setup and
+0.038 ns of hold. The IR drop is 1.41% on VDD (16.9 mV) and 1.32% on VSS
(15.8 mV) at the typical corner, with the block fed at its strap ends. No pin
is over the 1.0 ns transition limit at any corner (``runs/electrical.rst``).

The project's own checks on the same layout (``make -k`` of
``check-routed check-eco-site scan scan-test xreset xreset-netlist equiv``
and the clock report on ``6_final.def``) pass: least channel 85.3 um in front
of an SRAM pin edge, 5,468 um2 free at the revision B site, all 21,501 flops
shift through the 16 chains (and the cut chain fails, as it must), both reset
runs, equivalence exit 0, and clock-pin slew of 104.4 ps at typical with
0.42 to 0.57 ns of SRAM clock lead at slow. ``signoff run --early`` on the
placed design passes.

Not run on this layout: a clean-clone CI run, and a second placement draw to
the end (``route_l1_r30`` stopped after global routing, ``runs/routing.rst``).
