Power breakdown of route_l1_r33
===============================

Sign-off gives revision A 218.5 mW on the workload run (``runs/signoff_r33.rst``),
but only as four groups of its own. ``make power-report`` splits the same
figure by what the cells do in the layout. It reads the final DEF and
netlist of ``$(BUILD)``, extracts the routed wires at the typical corner as
the flow does for the views, and times the netlist in sta with the typical
Liberty of the cells and SRAMs, the functional SDC with the tree built, and
the activity that sign-off wrote from its simulation of the workload on that
netlist (``build/signoff/windhoek_pcd/activity/activity.tcl``). These are the
power check's corner, mode and activity. The run of ``route_l1_r33`` was::

    make power-report BUILD=<route_l1_r33 build> POWER_SIGNOFF_DIR=<its sign-off folder> \
        POWER_OUT=build/power_r33 THREADS=4

It took 2 minutes 39 seconds, extraction included. The workload ran one lane,
``clk`` at 7.692 ns and ``pclk`` at 19.91 ns for 242.8 us.

Breakdown
---------

Each cell's switching power is that of the net it drives, so the clock nets
count with the tree cells that drive them. The tree is every cell between
the ``clk`` and ``pclk`` ports and the register clock pins, clock gates
included. Hold and delay cells are the cells that hold repair named
``hold*`` and every ``sg13g2_dlygate*`` cell, of which 128 are port buffers
that repair swapped for delay cells.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Before, ``route_l1_r33`` (mW)
     - Share
     - After (mW)
   * - Clock tree (buffers, gates, clock nets)
     - 3,778
     - 62,423
     - 43.535
     - 19.8%
     - 57.701 (4,439 cells)
   * - Registers
     - 21,501
     - 1,366,951
     - 140.229
     - 63.8%
     - 142.059 (21,883 cells)
   * - SRAMs
     - 18
     - 2,500,616
     - 6.986
     - 3.2%
     - 6.985
   * - Combinational logic
     - 89,510
     - 837,955
     - 27.792
     - 12.6%
     - 27.194
   * - Hold and delay cells
     - 2,461
     - 29,342
     - 1.235
     - 0.6%
     - 1.920 (3,740 cells, 49,248 um2)
   * - Tie cells
     - 8,333
     - 60,478
     - 0.000
     - 0.0%
     - 0.000 (8,579 cells)
   * - Other: port buffers, scan enable tree, antenna diodes and fill
     - 94,923
     - 836,019
     - 0.011
     - 0.0%
     - 0.105
   * - Total
     - 220,524
     - 5,693,784
     - 219.789
     - 100%
     - 235.966

The after column is run ``route_l1_r55`` of release 1.2 (``make
power-report`` on the layout that its whole sign-off read, with that
sign-off's workload activity), 0.58% above the 234.608 mW of sign-off's own
table. The designed clock tree takes 14.2 mW more than release 1.1's (4,439
cells against 3,778, with the balancing chains, the top's nets at twice
width and leaves of seven sinks), the 248 new registers of the RTL and the
134 spare flops 1.8 mW, and the hold and delay cells grow to 3,740 (2,129 of them
``sg13g2_dlygate4sd3_1``). On run
``route_l1_r49`` (leaves of eight) the after column read 235.126 mW, with
2,608 hold and delay cells. The port buffers take 0.105 mW; the scan enable
tree, antenna diodes and fill take no power.

Registers take almost two thirds, and nearly all of it is internal power
(131.9 of 140.2 mW). The 1,817 registers whose output never toggles in the
workload still take 3.40 uW each, which is the cost of the clock edge alone.
At that rate the clock pins of all 21,501 registers take about 73 mW, and
with the tree the clock takes about 117 mW, over half of the block.
Combinational logic holds 23,880 buffers and inverters of timing
repair and synthesis (171,824 um2, 11.2 mW). Leakage is 0.036 mW at 25 C.

Hold and delay cells, by master:

.. list-table::
   :header-rows: 1

   * - Master
     - Cells
     - Area (um2)
   * - ``sg13g2_buf_1``, ``_2``, ``_4`` (``hold*``)
     - 1,071
     - 7,824
   * - ``sg13g2_dlygate4sd1_1``
     - 232
     - 3,368
   * - ``sg13g2_dlygate4sd2_1``
     - 418
     - 6,067
   * - ``sg13g2_dlygate4sd3_1``
     - 740
     - 12,084
   * - Total
     - 2,461
     - 29,342

Agreement with sign-off
-----------------------

The report also sums sign-off's own table of each cell
(``power/instances.tsv``) into the same groups, so every difference can be
placed.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Total (mW)
     - Against 218.504 mW
   * - Sign-off's own typical SPEF (``POWER_SPEF``)
     - 218.585
     - +0.081 (+0.04%)
   * - The flow's extraction (``make power-report``)
     - 219.789
     - +1.285 (+0.59%)

With sign-off's SPEF every group but two agrees to the microwatt. The
registers read 0.095 mW more, spread over 20,338 flops (by at most 1.3 uW a
flop, on the ``u_moment.capture`` flops behind the SRAM outputs), and the
SRAMs 0.014 mW less, all of it switching on their outputs. Sign-off times power
with only the mode's drivers and loads and with a copy of the SRAM views
whose clock-to-output arc is made combinational. A run with the drivers and
loads alone gave the same 218.584 mW, so the clocks and case analysis are not
the cause, and the SRAM view is the likely one. That was not run.

The flow's extraction adds 1.20 mW more, all of it switching (clock tree
+0.69, logic +0.33, registers +0.17 mW). Over the 129,444 nets of both
files, the flow's SPEF holds 3.3% more capacitance than sign-off's (1,368.7
against 1,324.6 pF), and 8.0% more on the 3,772 clock nets (52.1 against
48.2 pF). The clock report and the hand-off views use the same extraction,
so their clock arrivals read a little later than sign-off's (mean ``clk``
arrival at slow 2.750 against 2.734 ns). The cause in the extractor was not
looked for.

sta keeps the workload's activity on 420,497 of 493,200 connected pins. It
takes the 27,539 clock pins' activity from the SDC's clocks, and leaves
45,164 pins without one, most of them two pins of each flop (the activity
file gives every pin of the netlist, and those of the flops' reset and scan
enable pins are zero). Which pins they are was not looked into further.
Sign-off counts all its 450,176 pins as annotated. The power of every cell
agrees with sign-off's, so these pins change nothing.

Not measured
------------

- Glitch power: the workload ran without cell delays, as in sign-off.
- Any corner but typical, so leakage at 125 C, and the shift mode.
- A two-lane workload: the activity is the one-lane run that sign-off uses.
- The nets that the ``clk`` and ``pclk`` ports drive before the first buffer,
  which no cell of the block drives. Sign-off leaves them out too.

The activity belongs to one netlist. For the 'after' column, run sign-off's
power check on the new layout first, and then ``make power-report`` with
``POWER_SIGNOFF_DIR`` at that run's folder.
