Spare cells
===========

The block carries groups of spare cells on its base layers, so that a small
logic change after tapeout needs new metal masks only. Each group is placed
at the floorplan stage (``flow/windhoek_pcd/spares.tcl``), fixed, and held
out of placement, the clock tree and every repair. Its inputs are tied to the
group's own tie cells and its outputs are open.

Group
-----

A group is one row of twelve cells, 44.16 um wide and one row (3.78 um)
high, 166.9 um2 in all. The cells are abutted in the order of the table.

.. list-table::
   :header-rows: 1

   * - Cell
     - Instance
     - Inputs tied to
     - Use in a fix
   * - ``sg13g2_tielo``
     - ``spare_N_tie_low_a``
     - (drives 8 inputs)
     - Constant 0
   * - ``sg13g2_sdfrbpq_1``
     - ``spare_N_flop``
     - ``tie_low_a``
     - Scan flop with reset, the scan swap's twin of ``sg13g2_dfrbpq_1``
   * - ``sg13g2_mux2_1``
     - ``spare_N_mux2``
     - ``tie_low_a``
     - Select, enable
   * - ``sg13g2_tielo``
     - ``spare_N_tie_low_b``
     - (drives 6 inputs)
     - Constant 0
   * - ``sg13g2_inv_2``
     - ``spare_N_inv``
     - ``tie_low_b``
     - Inversion, a short drive
   * - ``sg13g2_buf_2``
     - ``spare_N_buf``
     - ``tie_low_b``
     - Buffer, delay
   * - ``sg13g2_nor2_1``
     - ``spare_N_nor2``
     - ``tie_low_b``
     - Gating
   * - ``sg13g2_xor2_1``
     - ``spare_N_xor2``
     - ``tie_low_b``
     - Inversion under control, a sum bit
   * - ``sg13g2_tiehi``
     - ``spare_N_tie_high``
     - (drives 8 inputs)
     - Constant 1
   * - ``sg13g2_nand2_1``
     - ``spare_N_nand2``
     - ``tie_high``
     - Gating
   * - ``sg13g2_a21oi_1``
     - ``spare_N_aoi21``
     - ``tie_high``
     - And-or term
   * - ``sg13g2_o21ai_1``
     - ``spare_N_oai21``
     - ``tie_high``
     - Or-and term

No tie cell drives more than 8 inputs, the Liberty's fanout limit. The cells
and the three tie nets are ``dont_touch`` and the cells are placed ``FIXED``,
so the placer, the tie spreading, the scan stitching, the tree builder and
every repair leave them as they are.

The spare flop has its clock, reset, data, scan data and scan enable all on
``tie_low_a``. It is held in reset, its output stays 0 and it never
switches. It is not on a scan chain: the chains and the scan shift run count
every flop except the 125 spares.

Placement
---------

The groups stand on a pitch of 180 um. The cube SRAM columns divide the core
into strips, and each strip, less the keep-out, gets a grid of
``round(width / 180)`` by ``round(height / 180)`` groups at the centres of its
cells. Each slot of an SRAM stack (a channel, the band under the weak column
and the channel between the two moment banks) gets one line of
``round(length / 180)`` groups. In a slot the groups alternate between a
quarter and three quarters of its height. That keeps them clear of the bank
registers, which the placement stage puts right in front of the SRAM pins,
and of the read half registers in the middle of each channel. Each target
takes the nearest free span of rows that the query finds. The rows already
stop at the SRAM halos and the keep-out, and the hard blockages, other groups
and the five rows (18.9 um) above and below every SRAM are kept clear of. The
bank registers spread over about five rows in front of the pins, and on the
first layout with spares a group right in front of a moment bank pushed two of
its capture flops across the SRAM, whose read data nets then broke the 64 fF
capacitance limit. The soft blockages over the outer channel halves
are not avoided, because a group fills less than 0.5% of such a half and the
bank registers stay on their own rows.

The placement stage makes the revision B rooms after the groups exist. A group
that a room covers is moved by whole rows to the nearest rows clear of it (no
group needed that in the run below).

.. list-table::
   :header-rows: 1

   * - Region
     - Size (um)
     - Groups
     - Spacing (um)
   * - West strip
     - 72.96 x 2,060.10
     - 1 x 11
     - 72.96 x 187.28
   * - Middle strip
     - 786.56 x 2,060.10
     - 4 x 11
     - 196.64 x 187.28
   * - East strip above the keep-out
     - 463.52 x 1,771.44
     - 3 x 10
     - 154.51 x 177.14
   * - Corridor beside the keep-out
     - 73.60 x 288.66
     - 1 x 2
     - 73.60 x 144.33
   * - Strong and weak channels, band under the weak column
     - 784.48 long
     - 9 x 4
     - 196.12
   * - Channel between the moment banks
     - 416.64 long
     - 2
     - 208.32

The four targets of the middle strip that fall on the moment banks take the
nearest free rows beside them, two in the channel between the banks and two
above them. That is 125 groups and 1,500 cells, 20,866 um2, which is 1.16% of the
129,404 cells of the routed layout (fill and SRAMs aside). The strong column
has no row under its lowest pair, so it has no band of its own.

Reach
-----

The distance from a point to a group is taken as a wire runs, along x and y.
Metal5 crosses an SRAM only east to west, so a wire between a point and a
group that lie within one SRAM stack's x span, with an SRAM between them,
goes round the nearer end of the stack.

Within a strip the farthest point from the groups is the corner of a grid
cell, half the cell's perimeter away. The middle strip's cells are the
largest, so the reach is::

    (196.64 + 187.28) / 2 = 191.96 um

In a channel of height ``h`` with groups ``s`` apart on alternate quarter
rows, the farthest point is at most ``s / 2 + 3 h / 4`` from a group. For the
strong channels (``s`` = 196.12 um, 116.4 um of rows) that is 185.4 um, and
the weak ones are lower. Snapping a group to the site and row grid moves it
by up to half a row. So every point of the rows has a complete group within
192 um, and the check holds the layout to 195 um (``spare_reach``).

Metal-only changes
------------------

The spares are on the base layers. A change that uses them rewires Metal1 to
Metal5 and Via1 to Via4 only, and keeps the power grid.

.. list-table::
   :header-rows: 1

   * - Layers
     - In a metal-only change
   * - Active, poly, implants, contacts, and the cells and SRAMs themselves
     - Unchanged (base layers)
   * - Metal1
     - Signal wires may change; cell shapes and the supply rails stay
   * - Via1 to Via4, Metal2 to Metal5
     - Signal wires and vias may change; the Metal5 straps over the SRAMs
       stay
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - Unchanged (power grid and supply pins)

To use a cell, take its inputs off the tie net by cutting the tie wire at the
pin, and route the new nets to its inputs and output. To use the spare flop:

1. Connect ``CLK`` to the nearest clock leaf net (the output of a leaf
   buffer) with fewer than 8 sinks, so that the leaf stays within the
   fanout limit. The clock tree is otherwise unchanged, and the new sink must
   be listed under the sign-off configuration's ``[frozen]`` exceptions.
2. Connect ``RESET_B`` to the reset net of a neighbouring flop of the same
   clock, or to the group's ``tie_high`` if the register needs no reset.
3. Connect ``D`` to the new logic.
4. Leave ``SCE`` and ``SCD`` low if the flop may stay off the chains. It then
   captures ``D`` in every mode and is not scan tested. To put it on a chain,
   connect ``SCE`` to the nearest ``scan_en`` tree net, cut the link between
   two neighbouring flops of a chain of its clock, and take the first flop's
   ``Q`` to the spare's ``SCD`` and the spare's ``Q`` to the second flop's
   ``SCD``. That chain then grows by one flop.

Check
-----

``make check-spares`` reads the final DEF, finds every group by its cells,
and calls a group complete when it has every cell of the table, all fixed in
one row, each input on its own group's tie cell and no other output
connected. It samples the centre line of every row every 10 um and fails if
any point has no complete group within 195 um. ``make check-spares-test``
removes the channel group nearest the core's centre from a copy of the
layout and must see the check fail. Both run in ``ci-flow``, and
``check-spares`` in ``signoff``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Groups complete
     - Points beyond 195 um
     - Farthest point (um)
   * - Floorplan (``2_floorplan.def``)
     - 125 of 125
     - 0 of 84,575
     - 191.3 at (1,065.7, 946.9)
   * - Routed (``6_final.def``, run ``spares_r3``)
     - 125 of 125
     - 0 of 84,575
     - 191.3 at (1,065.7, 946.9)
   * - Routed, one channel group removed
     - 124 of 124
     - 119 of 84,575
     - 247.5 at (1,765.1, 810.8)
