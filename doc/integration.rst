Windhoek-PCD integration
========================

Windhoek-PCD is a hard block of one level, ``windhoek_pcd``, in IHP SG13G2.
Its die is 2,912.16 x 2,082.78 um with a 400 x 300 um keep-out at the
south-east corner, and it holds 18 SRAMs and about 100,000 cells. You route
to its signal pins on Metal2 and Metal3 at its edges, and you feed it from the
TopMetal2 straps that cross it. This guide gives what
you need to place, connect, power and time it. ``interface.rst`` gives the
behaviour at the ports and registers, and ``spec.rst`` the design.

Figures taken from a layout come from run ``route_l1_r55``, the layout of
release 1.2, and its hand-off views. Revision B's ECO (run ``eco_revb_r55``)
keeps every pin, strap and clock of it. Coordinates are in um from the die's
lower-left corner.

Pins
----

Signal pins stand only on the edges of the logic strips. Each input budget
is the time that the chip's logic may take after the clock edge, and each
output budget is the time that the chip's logic needs before the next edge.
Both count from the mean clock arrival at the block's registers, with a
``sg13g2_buf_4`` driving every input and 20 fF on every output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span
     - Clock
     - Budget in / out (func)
   * - West (x = 0)
     - ``in_valid``, ``in_ready``, ``in_first``, ``in_data[31:0]``,
       ``in_tag[15:0]``
     - Metal3
     - y = 418.74 to 1,637.58
     - ``clk``
     - 3.1 ns / 3.1 ns
   * - West (x = 0)
     - ``clk`` (y = 1,123.50), ``rst_n`` (y = 1,040.34)
     - Metal3
     - 
     - 
     - 
   * - North (y = 2,082.78)
     - ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_addr[11:0]``,
       ``apb_wdata[31:0]``, ``apb_rdata[31:0]``, ``apb_ready``,
       ``apb_slverr``
     - Metal2
     - x = 880.80 to 1,344.48
     - ``pclk``
     - 11 ns / 11 ns
   * - North (y = 2,082.78)
     - ``pclk`` (x = 1,256.16), ``presetn`` (x = 1,122.72)
     - Metal2
     - 
     - 
     - 
   * - East (x = 2,912.16)
     - ``rec_valid``, ``rec_ready``, ``rec_data[95:0]``
     - Metal3
     - y = 320.46 to 513.66
     - ``clk``
     - 3.85 ns / 3.85 ns
   * - South (y = 0)
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - Metal2
     - x = 880.80 to 1,039.20
     - ``clk``, chain 15 on ``pclk``
     - 3.0 ns / 3.0 ns (16 ns / 16 ns in shift)

Inside the block every pin but ``clk`` and ``pclk`` has a ``sg13g2_buf_4``
beside it, so each input presents one buffer's input capacitance and each
output is driven by one buffer, wherever the logic behind it lies.
``scan_en`` has a budget of 0 ns on both clocks, so it must settle well
before a capture edge. ``test_mode`` is static in each mode. The exact
position of every pin is in the abstract LEF (Views below).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function (func)
     - Shift
   * - ``clk``
     - Core clock, 130 MHz (7.692 ns)
     - 25 MHz
   * - ``pclk``
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz
   * - ``rst_n``
     - Core reset, active low
     - Passed to the registers while ``test_mode`` is high
   * - ``presetn``
     - APB reset, active low
     - Passed to the registers while ``test_mode`` is high

The block's constraints take a clock uncertainty of 0.23 ns for setup and
0.05 ns for hold on both clocks. The two clocks meet only in the APB
handshake inside the block, so you need no timing relation between them. The
clock tree's root is near the centre of the middle strip, fed from ``clk`` on
the west edge.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, and the two may be asserted in any order and
overlap in any way. ``interface.rst`` (Clocks and resets) gives their minimum
length, what a reset of one domain alone does and how an APB access around a
reset ends.

Clock insertion
---------------

Each clock has its own tree inside the block, from its pin to the clock pins
of the registers and, for ``clk``, of the 18 SRAMs. The SRAMs are clocked
ahead of their bank registers, so the earliest ``clk`` sink is an SRAM. The
table gives the insertion delay from the pin to the sinks for a rising edge
with no transition at the pin and no on-chip variation derate, timed on the
hand-off netlist with the SPEF of each corner (``make view-clocks``).
Revision B's views, with one more register on ``clk``, give the same figures
within 1 ps.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, least, at an SRAM clock pin
     - 1.745
     - 1.107
     - 0.758
   * - ``clk``, least at a register (21,665 registers)
     - 2.060
     - 1.309
     - 0.894
   * - ``clk``, mean of the registers
     - 2.252
     - 1.450
     - 1.002
   * - ``clk``, greatest, at a register
     - 2.476
     - 1.633
     - 1.152
   * - ``pclk``, least (84 registers)
     - 0.878
     - 0.551
     - 0.374
   * - ``pclk``, mean
     - 0.886
     - 0.556
     - 0.378
   * - ``pclk``, greatest
     - 0.892
     - 0.560
     - 0.381

Your own driver adds its delay into the pin's load (about 21 fF on ``clk``
and 29 fF on ``pclk``) to every figure. The block's constraints assume a
``sg13g2_buf_4``, which adds 0.059, 0.034 and 0.020 ns on ``clk`` and 0.076,
0.044 and 0.025 ns on ``pclk`` at the slow, typical and fast corners. The
block's own clock report (``make clock-report-routed``) includes that driver,
which is why it gives ``clk`` as 2.120 to 2.535 ns at the slow corner.

Clock in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views contain the tree. Every setup, hold and clock-to-output arc
is measured from the ``clk`` or ``pclk`` pin, so you must not add the block's
insertion to its clock pins again as a latency. Each clock pin also carries
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, whose values at
zero transition are the least and greatest insertion in the table above,
within 1 ps (1.746 and 2.477 ns for ``clk`` at slow). Your clock tree tool
can take the pin's insertion from them. Time the block with propagated
clocks. With ideal clocks, OpenSTA takes these arcs out of the others, as if
the block's registers were clocked at the pin (the ``in_valid`` setup arc
then reads 2.264 ns at slow, not 0.518 ns).

Inside the setup and hold arcs, the block's paths carry the 5% derates of its
sign-off, with the capture clock derated early for setup and late for hold.
No clock uncertainty is included, so you add your own. The clock-to-output
arcs carry no derate. Derate them at the top as you derate your own cells,
since a 5% late derate on them gives the block's own figure.

This was checked by timing the hand-off netlist and SPEF of each corner with
the functional constraints less their driving cells and clock uncertainty,
and the Liberty view of the same corner in a wrapper with propagated clocks,
each corner in a session of its own (``make view-clocks``). An arc equals
the flat data delay from the pin, less the capture register's clock arrival,
plus its library setup or hold time.

.. list-table::
   :header-rows: 1

   * - ``in_valid`` arc
     - Corner
     - Capture clock arrival (ns)
     - Flat path (ns)
     - View (ns)
   * - Setup, rising data
     - slow
     - 2.092
     - 0.519
     - 0.518
   * - Setup, rising data
     - typical
     - 1.333
     - 0.251
     - 0.252
   * - Setup, rising data
     - fast
     - 0.919
     - 0.108
     - 0.108
   * - Hold, falling data
     - slow
     - 2.312
     - 1.502
     - 1.503
   * - Hold, falling data
     - typical
     - 1.474
     - 0.970
     - 0.970
   * - Hold, falling data
     - fast
     - 1.016
     - 0.689
     - 0.689

The clock-to-output arcs hold the tree in the same way. In the slow view
``in_ready`` leaves 3.520 ns after the ``clk`` edge at zero transition and
the lightest load (1.5 fF), which equals the flat path without derates
(3.518 ns, of which 2.202 ns is the clock arrival at its register). With the
block's 5% late derate the flat path is 3.694 ns.

Scan
----

The block has 16 scan chains of rising-edge scan flops, stitched by location,
with no inversion along any chain. Shift both clocks at 25 MHz with
``scan_en`` and ``test_mode`` high. ``test_mode`` makes the reset
synchronizers pass their ports through and opens the clock gates, so the
tester controls reset during scan. In functional use both ports must be low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops, revision A
     - Flops, revision B
   * - 0
     - ``clk``
     - 1,444
     - 1,444
   * - 1
     - ``clk``
     - 1,443
     - 1,443
   * - 2
     - ``clk``
     - 1,447
     - 1,447
   * - 3
     - ``clk``
     - 1,444
     - 1,444
   * - 4
     - ``clk``
     - 1,442
     - 1,442
   * - 5
     - ``clk``
     - 1,446
     - 1,446
   * - 6
     - ``clk``
     - 1,444
     - 1,444
   * - 7
     - ``clk``
     - 1,446
     - 1,446
   * - 8
     - ``clk``
     - 1,443
     - 1,443
   * - 9
     - ``clk``
     - 1,444
     - 1,444
   * - 10
     - ``clk``
     - 1,444
     - 1,444
   * - 11
     - ``clk``
     - 1,444
     - 1,444
   * - 12
     - ``clk``
     - 1,444
     - 1,444
   * - 13
     - ``clk``
     - 1,444
     - 1,445
   * - 14
     - ``clk``
     - 1,446
     - 1,446
   * - 15
     - ``pclk``
     - 84
     - 84

That is 21,749 flops in revision A and 21,750 in revision B (its new flop is
on chain 13), every register of the design but the 134 spare flops, which
stay off the chains. The scan shift runs through the layouts' netlists
(``make scan``, ``make eco-scan``) measured these lengths.

Power
-----

The block has one supply, ``VDD`` with ``VSS``. Its supply pins are the
TopMetal2 straps of its grid, 2.2 um wide, which run east to west across
the die at a pitch of 75.6 um per net, ``VDD`` and ``VSS`` alternating 37.8 um
apart. Each strap has pin shapes at both the west and the east die edge.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres
   * - ``VDD``
     - 27
     - y = 62.74 to 2,028.34
   * - ``VSS``
     - 28
     - y = 24.94 to 2,066.14

The four straps of each net below y = 300 stop at x = 2,510.16, 2 um west of
the keep-out, so they can be fed only from the west edge. Connect your grid
to the strap ends at both edges, or to the straps along their length from
your own TopMetal2 or a layer above.

The block's sign-off gave a static IR drop of 1.38% on ``VDD`` and 1.25% on
``VSS`` at the typical corner, with the block fed only at the 50 ``VDD`` and
52 ``VSS`` strap ends at the die edges, at 234.6 mW on the workload run
(revision B: the same drops at 234.8 mW). The drops of the levels add, so of
the 3% per rail your grid may drop at most 1.62% on ``VDD`` and 1.75% on
``VSS`` up to those strap ends.

Keep-out
--------

The 400 x 300 um rectangle at the south-east corner (x = 2,512.16 to
2,912.16, y = 0 to 300) is kept free for the chip's calibration fuse bank at
the die edge. The block has no cells, wires, straps or pins in it, on any
layer, and the abstract LEF has no obstruction in it. You can place the fuse
bank there and route to it on any layer. Note that the block's outline in the
LEF is still the whole rectangle, so your placer must be told that the fuse
bank may overlap the block there.

SRAMs
-----

The block holds sixteen ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (the two sample
cubes) and two ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (the moment store). Their
test port is tied off inside the block and is not brought out, so the chip
cannot run the SRAMs' built-in test through this block.

.. list-table::
   :header-rows: 1

   * - SRAM pin
     - Tied to
     - Reason
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
     - Test port off
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all 0
     - Test port off
   * - ``A_BM``
     - all 1
     - Whole words are always written
   * - ``A_DLY``
     - 1
     - As the SRAM datasheet requires

Views
-----

``make views`` writes the hand-off views of revision A into
``build/windhoek_pcd/views``, and ``make views-revb`` those of revision B into
``build/windhoek_pcd_revb/views``. Each corner's Liberty and SPEF come from a
session with that corner alone, and each mode's SDC from a session of its
own. Every SDC is written whole: it reads with the netlist and a corner's
Liberty alone and sources no other file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``windhoek_pcd.gds``
     - Layout, with the kit's cells and SRAMs merged in
   * - ``windhoek_pcd.lef``
     - Abstract: outline, pins, supply straps and obstructions
   * - ``windhoek_pcd.v``
     - Netlist of the final layout
   * - ``windhoek_pcd_slow.lib``, ``windhoek_pcd_typ.lib``,
       ``windhoek_pcd_fast.lib``
     - Timing model at each corner, functional mode
   * - ``windhoek_pcd_slow.spef``, ``windhoek_pcd_typ.spef``,
       ``windhoek_pcd_fast.spef``
     - Extracted parasitics at each corner
   * - ``windhoek_pcd_func.sdc``, ``windhoek_pcd_shift.sdc``
     - Constraints of the functional and the scan shift mode

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Parasitics
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - Platform rules, capacitance x 1.12
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - Platform rules, capacitance x 1.00
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - Platform rules, capacitance x 0.88

The timing models leave out the driving cell of the ports, so that your own
drivers are not counted twice. Inside the block, the SDC's budgets are taken
against a register clock pin whose arrival equals the mean of the tree, which
is why the written SDC names that pin. To time the block flat in your
session, read ``windhoek_pcd.v``, link your top, and read each corner's SPEF
with ``read_spef -path`` and the block's instance name.

Revisions
---------

Revision A truncates the recohered I and Q of the notch path to 16 bits in
the notch output word register. Revision B adds ``CTRL.round``. While it is
set, that register rounds half to even and saturates to 16 bits instead.
The bit resets to 0, which keeps truncation, so revision B behaves as
revision A until software sets it. Pins, SRAMs, the clock tree and the
outline are the same in both revisions, and the views of each come from its
own final database.

``CTRL.round`` is bit 1 of ``CTRL`` (address 0x000). In revision A that bit
reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - Field
     - Access
     - Reset
     - Function
   * - ``CTRL.enable`` (bit 0)
     - RW
     - 0
     - Accept input beats
   * - ``CTRL.round`` (bit 1, revision B)
     - RW
     - 0
     - 1: round half to even with saturation in the notch output word
       register; 0: truncate

A ``CTRL`` write that would change ``CTRL.round`` while ``CTRL.enable`` is 1
or ``STATUS.busy`` is 1 is refused with ``apb_slverr`` and has no effect at
all, on ``CTRL.enable`` too. To change the mode, write ``CTRL`` with
``enable`` cleared and ``round`` unchanged, let the source finish the segment
it has begun, wait until ``STATUS.busy`` reads 0, write ``CTRL`` with the new
``round`` and ``enable`` still 0, and then set ``enable`` with ``round``
unchanged. Because every ``CTRL`` write carries ``round``, software must
always write back its current value when it sets or clears ``enable``.

Both revisions' views are timed at 130 MHz. In sign-off, revision B meets
setup at the slow corner with +0.134 ns and revision A with +0.176 ns.
Revision B's worst paths run through the rounding into the notch output word
register. Timed from the hand-off netlist and SPEF, they read -0.059 ns at
the slow corner, where revision A's worst path reads +0.072 ns, because
sign-off extracts and derates the clock paths its own way. They are internal
paths, and no port budget changes (``runs/eco_revb.rst``,
``runs/signoff_revb_r55.rst``).

Release 1.2
-----------

Release 1.2 keeps the outline, keep-out, pins and supply straps of release
1.1. Replace every view, and change the following at the top:

- Balance your clock tree to the insertion in Clock insertion, and size your
  clock drivers for the pin loads given there.
- Shift each chain for the length in Scan, which differs for each revision.
- Size your grid for the block's power and the share of the IR drop in Power.
- Allow for the core units leaving reset on the third ``clk`` edge after
  ``rst_n`` rises (``interface.rst``, Clocks and resets).
- Keep the layers that a metal-only change needs (Spare cells).

Spare cells
-----------

The base layers hold 134 spare cell groups (1,608 cells, 1.22% of the cells)
for changes after tapeout. A metal-only change rewires Metal1 to Metal5 and
Via1 to Via4 only, and keeps the Metal1 rails, the Metal5 straps over the
SRAMs, TopMetal1, TopMetal2 and their vias, and every base layer.
``spec.rst`` (Spare cells) gives the groups and how a spare flop gets its
clock, reset and scan connection.
