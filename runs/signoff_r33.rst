Whole sign-off of run route_l1_r33
==================================

``signoff run signoff/windhoek_pcd.toml -j 8 --record`` on the routed layout
of run ``route_l1_r33`` (the flow of commit ``0e0a954``, built on 8 threads;
the flow at ``f79aecb`` builds the same layout, since no stage's inputs
changed) ended ``SIGNOFF PASS`` after 1 hour 52 minutes, the drc check
(6,662 s) most of it, beside other runs on the machine. It wrote
``runs/signoff.csv``. The lines are the report's check lines.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  bench        15 of 15 items passed, 71 s
    PASS  placement    3 of 3 items passed, 166 s
    PASS  structure    7 of 7 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 297 s
    PASS  antenna      1 of 1 items passed, 298 s
    PASS  grid         7 of 7 items passed, 351 s
    PASS  crossings    8 of 8 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 395 s
    PASS  parasitics   3 of 3 items passed, 410 s
    PASS  electrical   19 of 19 items passed, 411 s
    PASS  corners      12 of 12 items passed, 418 s
    PASS  slack        39 of 39 items passed, 420 s
    PASS  macros       11 of 11 items passed, 472 s
    PASS  exceptions   3 of 3 items passed, 898 s
    PASS  constrained  19 of 19 items passed, 899 s
    PASS  clocks       16 of 16 items passed, 899 s
    PASS  sdc          21 of 21 items passed, 912 s
    PASS  gatesim      22 of 22 items passed, 1654 s
    PASS  power        4 of 4 items passed, 1772 s
    PASS  ir           2 of 2 items passed, 2022 s
    PASS  lvs          11 of 11 items passed, 2107 s
    PASS  routing      6 of 6 items passed, 2177 s
    PASS  mutants      2 of 2 items passed, 2382 s
    PASS  rtl          7 of 7 items passed, 2772 s
    PASS  drc          3 of 3 items passed, 6662 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS windhoek_pcd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The checks left these notes among others: the SRAMs are black boxes to DRC
and LVS (the kit's layouts), the density rules were not checked, the
router's own checker skips some ``LEF58_ENCLOSURE`` rules, which the drc
check's decks cover, and the power figure comes from a run without cell
delays, so glitch power is left out.

Timing, worst slack per mode and corner (ns), from the check's reports::

    mode   corner            setup     hold
    func   slow_1p08V_125C   +0.287    +0.140
    func   typ_1p20V_25C     +1.980    +0.080
    func   fast_1p32V_m40C   +2.564    +0.033
    shift  slow_1p08V_125C   +21.500   +0.140
    shift  typ_1p20V_25C     +22.349   +0.080
    shift  fast_1p32V_m40C   +22.840   +0.033

The flow's own timing of the same layout read +0.127 ns of setup and
+0.038 ns of hold. Excerpts of the other checks::

    ir          drop/VDD: 1.3054 % (at most 3), 15.7 mV at clkbuf_12_19__f_clk (1595.02, 68.531)
    ir          drop/VSS: 1.2421 % (at most 3), 14.9 mV at u_notch...u_forward1.line_re[13][5] (1480.74, 314.042)
    electrical  slew/func/slow_1p08V_125C: 0 pins over; worst u_cube_weak._1320_/A1 0.8965 ns (at most 1)
    electrical  fanout/func/slow_1p08V_125C: 0 pins over; worst _2991_/X 8 (at most 8)
    clocks      slew/func/typ_1p20V_25C: 67.701 ps (at most 150); 0 of 21501 pins over
    clocks      port_skew/func/slow_1p08V_125C/clk: 0.35252 ns (at most 0.5); 0 of 913 port registers over
    power       total: 218.5 mW on the run test=workload, mode func, corner typ_1p20V_25C
    coverage    lines 100 % (1018 of 1018), branches 99.595 % (492 of 494)
    mutants     all 93.333 % (28 of 30), control 85 % (17 of 20); survivors as in tb/README.rst
    drc         ran 862 KLayout rules; 0 shapes of the database missing from the GDS

The project's own checks on the same layout (``make -k check-routed
check-eco-site scan scan-test xreset xreset-netlist equiv`` and ``make
clock-report CLOCK_DEF=build/windhoek_pcd/6_final.def``) pass: least channel
85.3 um in front of an SRAM pin edge, 5,764 um2 free at the revision B site
(20 clock leaves, the least loaded with 4 sinks), all 21,501 flops shift
through the 16 chains (1,426 to 1,430 flops in chains 0 to 14, 84 in chain
15; the cut chain fails, as it must), both reset runs, equivalence exit 0,
and at typical 69.0 ps of clock-pin slew with 0.221 to 0.508 ns of SRAM
clock lead (0.389 to 0.795 ns at slow). The routing check passes: no gcell
edge short of free tracks in either global route, no router marker, no
wiring fault. ``make views`` built the hand-off views from this layout, and
its four SDC read-backs were clean (func at slow: setup +0.128 ns).

``make ci-flow THREADS=8``, which built this layout in a build folder of its
own, passed all its checks, ``signoff run --early`` on the placed design
among them. A run of ``.ci/run`` on a clean clone was not made locally.
