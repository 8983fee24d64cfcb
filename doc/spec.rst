Windhoek-PCD specification
==========================

Windhoek-PCD separates the two overlaid trips of a phase-coded,
range-oversampled weather radar. The radar serves up to 48 receive beams per
polarization. Every pulse carries a systematic phase code, so each range
sample holds a strong first-trip echo and a weaker second-trip echo. The block
takes one 32-gate segment of one beam at a time from the dwell buffer, stores
it cohered to the strong-trip code, whitens it, sums the strong trip's lag-0
and lag-1 products, notches the strong trip out of the Doppler spectrum,
recoheres the rest to the weak-trip code, and sums the weak trip's lag
products with the strong trip's leakage removed. It returns one 96-bit record
per gate and trip.

The block is one level, ``windhoek_pcd``, in IHP SG13G2, with a core clock of
130 MHz at the slow corner (1.08 V, 125 C). ``interface.rst`` gives the ports,
registers and arithmetic bit-exactly, and ``microarchitecture.rst`` the time
base and the unit boundaries.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``pcd_ingress``
     - ``u_ingress``
     - Framing, cohere to the strong code with saturation, word assembly,
       strong-cube writes, segment tag per strong half
   * - ``pcd_cube``
     - ``u_cube_strong``, ``u_cube_weak``
     - Eight 512 x 64 SRAM banks each, bank registers, access slots
   * - ``pcd_sched``
     - ``u_sched``
     - Time base, ownership of cube halves and moment banks, pass starts,
       record FIFO reservations
   * - ``pcd_whiten``
     - ``u_whiten_strong``, ``u_whiten_weak``
     - Programmed 4 x 4 transform across a pulse's sub-gates
   * - ``pcd_lag``
     - ``u_lag_strong``, ``u_lag_weak``
     - Lag-0 and lag-1 sums per gate
   * - ``pcd_centre``
     - ``u_centre``
     - Strong-trip velocity bin from the strong lag-1 sum
   * - ``pcd_notch``
     - ``u_notch``
     - Forward transform over pulses, mask, inverse transform, recohere,
       truncation in one output register, weak-cube writes
   * - ``pcd_moment``
     - ``u_moment``
     - Two 256 x 32 SRAM banks holding the strong sums, centre and tag per
       gate
   * - ``pcd_egress``
     - ``u_egress``
     - Leakage subtraction, record formatting, eight-entry record FIFO
   * - ``pcd_apb``, ``pcd_regs``
     - ``u_apb``, ``u_regs``
     - APB slave on ``pclk``; register decode, status and the code tables
       on ``clk``
   * - ``pcd_table``
     - in ``u_regs``, ``u_ingress``, both whitening units and ``u_egress``
     - Configuration table beside the logic that reads it

Each cube has two halves of four banks, and a half holds exactly one segment
(4,096 samples as 2,048 words). Three segments are live at full rate: segment
``m+2`` in the ingress, ``m+1`` in the strong pass and ``m`` in the weak
pass.

1. The ingress coheres each sample and writes one word a cycle (at two lanes)
   into the strong half it owns.
2. When a strong half is full, the weak half and the moment bank of the
   segment's parity are free, the strong pass reads it gate by gate, one
   four-bank read per frame. Each read feeds both ``u_whiten_strong`` and
   ``u_notch``, so the half is read once.
3. ``u_lag_strong`` sums the gate. ``u_centre`` finds the notch centre, the
   strong record is formatted at once, and the sums, centre and tag are
   written to the moment bank.
4. ``u_notch`` transforms each sub-gate's pulse series, keeps the 8 bins
   opposite the centre, transforms back, recoheres to the weak code, truncates
   to 16 bits and writes the weak half gate by gate.
5. The weak pass reads each gate as soon as it is written, whitens it, sums
   it, subtracts the leakage of the strong sums read back from the moment bank
   and formats the weak record.

The datapath handles ``LANES`` samples a cycle at every stage, so its size,
the frame (``8 / LANES`` cycles) and the segment period (``4,096 / LANES``
cycles) all follow ``LANES``.

Throughput and latency
----------------------

A segment is 4,096 samples, so the ingress takes ``4,096 / LANES`` cycles for
it, and the strong pass takes 32 gate slots of 16 frames, which is the same
number. With beats back to back, neither may lose a cycle at a handover. The
strong pass therefore hands its half back to the ingress during its last gate
slot, timed so that the ingress's first writes land just after the pass's
last read of the half. The next segment is then complete when the pass that
follows begins. At two lanes this gives 2,048 cycles a segment, 15.75 us at
130 MHz. 48 beams of two polarizations and 32 gates per segment need one
segment per 2,048 cycles with 10% margin, which this meets exactly.

A strong pass starts only at a gate-slot boundary. After a pause in the
input, the first pass can therefore start up to one gate slot after its
segment's last beat, and the ingress loses less than one gate slot once,
before the third segment. It stays aligned to the gate slots from then on
(``interface.rst``, Throughput and latency).

The latency from a segment's last beat to its last record is about one
period of strong pass, the notch pipeline (a little over two gate slots), the
last gate's weak read (one gate slot) and the weak whitening, sums and record
(about 40 cycles), so about 2,330 to 2,410 cycles at two lanes, within the
4,300 that the chip's beam scheduler allows. The workload bench run measures
both figures, and gives 4,557 cycles of latency at one lane.

Widths
------

The reference model (``model/``) runs every operation in floating and fixed
point side by side. ``python3 model/widths.py`` prints the error each
fixed-point step adds on the synthetic two-trip signal. The fixed widths are:
16-bit samples in both cubes, 16-bit phasors and twiddles (units of 2^-14),
12-bit whitening coefficients (units of 2^-10), 22-bit forward and 25-bit
inverse transform values, which never wrap, and 22-bit sums in the records.

Clocking and resets
-------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Registers
   * - ``clk``
     - 7.692 ns
     - 40 ns
     - Everything but the APB slave
   * - ``pclk``
     - 20 ns
     - 40 ns
     - ``u_apb`` and its synchronizers

The two clocks are asynchronous. They meet only in the APB handshake: a
request level from ``pclk`` to ``clk`` and an acknowledge level and the core
reset state from ``clk`` to ``pclk``, each through a two-flop synchronizer,
with address, data and read data held stable across the handshake. The
configuration tables sit behind one clock gate that opens only in the cycle
of a write to them. Each table registers its read-back value on ``clk``
beside the table, and the core answers a read one ``clk`` cycle after it
sees the request, so every read-back path across the die starts at a flop
beside its table.

Both resets are asserted asynchronously and released by a two-flop
synchronizer in their own domain. The core reset then passes one more flop
for each unit (``u_reset_ingress`` to ``u_reset_regs``), placed beside the
unit and cleared by ``rst_n`` itself. Every core unit therefore enters reset
as soon as ``rst_n`` falls and leaves it on the third ``clk`` edge after
``rst_n`` rises, all on the same edge. The path from the synchronizer across
the die is an ordinary one-cycle path into each unit's flop, and every
recovery path, the enables of the table clock gates included, starts beside
its unit. The APB bridge takes the core's reset state from the flop of
``u_regs``. In test mode the synchronizers and the unit flops pass the port
through, so the tester controls reset during scan. Minimum lengths and
the effect of each reset are stated in ``interface.rst``.

In ``shift`` mode both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` high. Sixteen chains are stitched by location after a first
placement: chains 0 to 14 hold ``clk`` flops and chain 15 holds ``pclk``
flops. No chain ends on the first stage of a synchronizer.

SRAM timing
-----------

A read of a 512 x 64 bank takes 6.42 to 6.56 ns from the clock at the slow
corner. Of the 7.692 ns period, 0.23 ns of uncertainty, a 5% derate on the
access (0.33 ns) and 0.32 ns of scan-flop setup leave about 0.3 ns, so
``A_DOUT`` goes straight into a capture flop in the channel with no logic
between. The two banks of a channel are never read in one cycle, so the
word of the half that was read is registered once more in the channel, and
64 bits of read data leave each channel at its east mouth, not 128. A cube
read therefore returns its words four cycles after the read. The SRAM
inputs need 0.94 to 1.05 ns of hold on ``A_DIN`` and 0.85 ns on ``A_ADDR``
at the slow corner, against 0.34 to 0.41 ns at the fast one.
SRAM clock pins therefore lead their bank registers by about 0.3 ns, which
also helps the read path, and the rest of the hold is made up by wire and
delay cells sized at the slow corner. SRAM clocks never lag their registers.

Size and outline
----------------

The first synthesis of the complete RTL (run ``synth_l1`` and ``synth_l2``,
``runs/synth_lanes.rst``) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 2
     - LANES = 1
   * - Cells, SRAMs included
     - 161,849
     - 99,952
   * - Registers
     - 22,665
     - 19,924
   * - Standard-cell area
     - 2.461 mm2
     - 1.744 mm2

Two lanes lie above the 150,000 cells that sign-off fits at 130 nm, and one
lane lies nearer the planned 110,000, so ``LANES`` is 1 and the segment period
is 4,096 cycles. The notch path is about half of the cells at either width.

The outline follows from 62% starting utilization of the area left by the
SRAMs and the keep-out, at 1.4:1::

    core area = 1.744 / 0.62 + 2.501 (SRAMs) + 0.120 (keep-out) = 5.43 mm2
    die       = 2,896.3 x 2,071.4 um = 6.00 mm2, core 10 um inside it

The floorplan stage computes this from the synthesized netlist, so the
outline follows the netlist until it is frozen.

RTL freeze
----------

The RTL is frozen at commit ``2bc5531``. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit message
names that reason. Synthesis of the frozen RTL (run ``synth_l1_freeze``,
``runs/synth_lanes.rst``) gives the figures from which the outline is
frozen:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, SRAMs included
     - 99,173
   * - Registers
     - 20,908
   * - Standard-cell area, scan flops swapped in
     - 2.073 mm2
   * - Core at 62% starting utilization
     - 2.073 / 0.62 + 2.501 + 0.120 = 5.96 mm2, 2,892.00 x 2,060.10 um
   * - Die at 1.4:1, core 10 um inside it
     - 2,912.16 x 2,082.78 um = 6.065 mm2

The floorplan stage draws this die and core, frozen, and no longer derives
them from the netlist. Later RTL changes move the starting utilization
instead: 63.4% at the 100,486 cells of commit ``474aa44`` (the read half
registers and the registered table read-back).

Each RTL change after the freeze, with the reason that its commit names:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Read half registered in each cube channel, each table's read-back
       registered beside the table
     - Run ``route_l1_r8`` overflowed at the weak column's east channel
       mouths, and sign-off missed setup by 0.044 ns from
       ``u_whiten_weak.u_coef.memory`` to ``u_regs.rdata``
   * - The whole recohere sum kept at the word register
     - Synthesis dropped sum bits 4:0 and 23:21, which revision B's rounding
       and saturation read
   * - One reset flop beside each core unit (``pcd_reset_stage``)
     - Run ``route_l1_r34`` missed core reset recovery into
       ``u_whiten_weak.u_coef`` by 0.601 ns, and on ``route_l1_r31`` the core
       reset reached the clock gate of ``u_egress.u_leak`` with 0.042 ns to
       spare, through a long buffer chain across the die
   * - The recohere's products in two stages
     - Run ``route_l1_r32b`` missed setup by 0.555 ns from
       ``u_notch.recohere_coef[17]`` to ``u_recohere.re_2[32]``, through a
       25 x 16 multiply in one stage
   * - Sum registers ahead of the notch output word register
     - Run ``route_l1_r34`` missed setup by 0.409 ns from
       ``u_recohere.g_split.carry_re_3[1]`` to ``u_word.word[47]``, and
       revision B's rounding on the open sum left 28 ps in sign-off

The last three changes add 248 registers (13 reset flops, 187 partial
product bits and 48 sum bits) and 1,001 cells. Synthesis gives 101,487 cells
with the SRAMs, 21,749 registers and 1.825 mm2 of standard cells before scan
(``make synth``, against 100,486, 21,501 and 1.803 mm2). The floorplan stage
measures 64.0% starting utilization with them (64.6% with the spare cells),
2.0 points above the 62% at which the outline was frozen, so
``signoff/pending`` lists the floorplan check's start figure.

Floorplan
---------

.. code-block:: text

    west strip   strong column     middle strip     weak column     east strip
   +-----------+---------------+----------------+---------------+------------+
   | ingress   | pair 3  R0    | APB, regs,     | pair 3  R0    | whiten_weak|
   |           | channel 3     | sched,         | channel 3     | lag_weak   |
   | in_ pins  | pair 3  MX    | whiten_strong, | pair 3  MX    | lag_strong |
   |           |  pairs 2, 1   | notch,         |  pairs 2, 1   | centre     |
   | clk       | pair 0  R0    | notch output,  | pair 0  R0    | egress     |
   |           | channel 0     | moment SRAMs   | channel 0     | rec_ pins  |
   |           | pair 0  MX    |                | pair 0  MX    +------------+
   |           |               |                |   band        | keep-out   |
   +-----------+---------------+----------------+---------------+------------+

The die is a 1.4:1 rectangle with a 400 x 300 um keep-out at its south-east
corner for the chip's calibration fuse bank. The keep-out holds no cells,
wires or straps. The SRAMs' pins are on Metal2 along one long edge, and the
SRAMs block Metal1 to Metal4, so only Metal5 (east to west) crosses them. A
column of SRAMs therefore stops all north-south routing, and each channel
connects only at its east and west mouths.

Each column holds four facing pairs. Pair ``k`` holds bank ``k`` of half 0
(lower, mirrored so its pins face up) and bank ``k`` of half 1 (upper, pins
facing down), so every channel carries one write stream and one read stream
in every period. Bank registers sit in the channel, and each pair registers
the word of the half that was read between its two capture flops, so 64 bits
leave a channel. Write data enters at the west mouth and read data leaves at
the east mouth.

An SRAM's origin lies on the 3.78 um rows and its height is 191.34 um, 50.62
rows, so a channel can only be ``3.78 n - 191.34`` um high. The two columns
are built as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strong column
     - Weak column
   * - Pairs
     - Stacked down from the core's top edge, backs 9.00 um apart
     - Stacked down from the core's top edge, backs 9.00 um apart
   * - Channel
     - 122.40 um (pair origins 83 rows apart)
     - 95.94 um (pair origins 76 rows apart)
   * - Lowest channel
     - 210.24 to 332.64 um
     - 316.08 to 412.02 um
   * - Below the lowest pair
     - 4.6 um, one row
     - a 110.4 um band of rows

Every SRAM pin edge has at least 85.3 um of channel in front of it (the
moment banks' is the least), against the 40 um required. The weak column's
lowest channel opens above the keep-out's top edge at 300 um, so its east
mouth faces the east strip. A 20 um gap between the column and the keep-out
holds no row, but it is the band's only way into the east strip: with the
column's halo against the keep-out, a ``scan_en`` buffer in the band drove
the east strip around the whole column, with 1.316 ns of slew (run
``route_l1_r46``). The band under the weak column holds middle-strip cells;
the east strip's fence starts above the keep-out. The strong column gives its channels all the height that its pairs
leave, since rows between pair backs held almost no cells while its channels
overflowed (run ``route_l1_r12``). A cell outside the fences that drives only
cells of one fenced strip, within 150 um of them, and every clock buffer of a
strip's registers are placed inside that strip, so that their nets cross a
column on Metal5 and not through a channel mouth (``runs/routing.rst``, fifth
and seventh series).

The columns are 790.48 um wide and the west strip keeps its least width
(70.08 um, for the ingress's write bus to four channel mouths). The middle
and east strips share the remaining 1,240.96 um so that both land at the same
density of their synthesized cells, counting half of the channel halves next
to the middle strip to it (the share that its transform storage took on run
``route_l1_r40``). The east strip cannot be narrower than the keep-out and
its gap, and that bound decides: the east strip is 420.0 um wide and the
middle strip 821.0 um.

``u_lag_strong`` and ``u_centre`` sit in the east strip beside the egress,
which formats the strong record from their sums. The floorplan stage counts
the nets from each unit of a fenced strip to cells of another strip: 66 for
``u_lag_strong`` (the whitened strong samples) and 98 for ``u_centre`` (the
centre to the notch, the moment writes and configuration), and they cross the
weak column on Metal5, which carried 27% of its tracks over the weak SRAMs on
run ``route_l1_r8``. ``u_whiten_strong`` stays in the middle strip: moved as
well, its 256 read wires from the strong column met the weak pass's at the
weak column's east mouths and the layout did not route (run
``route_l1_r41``, ``runs/strips.rst``).

Every region should hold at most 80% of its rows once routed
(``scripts/check_floorplan.tcl``, fill excluded). The regions of run
``route_l1_r55``, the layout of release 1.2's sign-off, hold: west
strip 72.8%, strong channels 62.5%, middle strip 86.2%, band under the weak
column 79.8%, weak channels 64.1% and east strip 70.5%. The middle strip stays above
80%, because its 708,000 um2 of notch registers (the transforms' delay
storage and the centre alignment) must lie between the strong column's east
mouths, where the notch path reads, and the weak column's west mouths, where
it writes; ``signoff/pending`` lists it. Every group of up to 8 unused reset
pins has a tie cell beside it, since one tie net buffered across the die
crowded the channels and broke the transition limit.

Pins stand only on edges of logic strips: ``in_``, ``clk`` and ``rst_n`` on
the west edge, ``apb_``, ``pclk`` and ``presetn`` on the north edge of the
middle strip, ``rec_`` on the east edge above the keep-out, and the scan
ports on the south edge of the middle strip. Every pin stays where release
1.1 put it: ``flow/windhoek_pcd/pin_places.tcl``, written by
``scripts/freeze_pins.py`` from run ``route_l1_r33``, places each one, since
the pin placer moved them as the strips changed.

The power grid has Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal
straps that stop at the keep-out, and Metal5 straps over each SRAM crossing
its Metal4 supply pins. The TopMetal2 straps are the block's supply pins.
Signals use Metal1 to Metal5.

Spare cells
-----------

The block carries groups of spare cells on its base layers, so that a small
logic change after tapeout needs new metal masks only. Each group is placed
at the floorplan stage (``flow/windhoek_pcd/spares.tcl``), fixed, and held
out of placement, the clock tree and every repair. Its inputs are tied to the
group's own tie cells and its outputs are open.

Group
~~~~~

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
every flop except the 134 spares.

Placement
~~~~~~~~~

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
     - 73.08 x 2,060.10
     - 1 x 11
     - 73.08 x 187.28
   * - Middle strip
     - 826.96 x 2,060.10
     - 5 x 11
     - 165.39 x 187.28
   * - East strip above the keep-out
     - 423.00 x 1,771.44
     - 2 x 10
     - 211.50 x 177.14
   * - Strong and weak channels, band under the weak column
     - 784.48 long
     - 9 x 5
     - 156.90
   * - Channel between the moment banks
     - 416.64 long
     - 3
     - 138.88

A slot takes a group for every pitch of its length or part of one. With
four groups in 784 um, the band's rows under the gap beside the keep-out lay
206.4 um from the nearest group on run ``route_l1_r49``.

The four targets of the middle strip that fall on the moment banks take the
nearest free rows beside them, two in the channel between the banks and two
above them. That is 134 groups and 1,608 cells, 22,368 um2, which is 1.22% of the
131,890 cells of the routed layout (fill and SRAMs aside, run
``route_l1_r55``). The strong column
has no row under its lowest pair, so it has no band of its own.

Reach
~~~~~

The distance from a point to a group is taken as a wire runs, along x and y.
Metal5 crosses an SRAM only east to west, so a wire between a point and a
group that lie within one SRAM stack's x span, with an SRAM between them,
goes round the nearer end of the stack.

Within a strip the farthest point from the groups is the corner of a grid
cell, half the cell's perimeter away. The east strip's cells are the
largest, so the reach is::

    (211.50 + 177.14) / 2 = 194.32 um

In a channel of height ``h`` with groups ``s`` apart on alternate quarter
rows, the farthest point is at most ``s / 2 + 3 h / 4`` from a group. For the
strong channels (``s`` = 156.90 um, 116.4 um of rows) that is 165.8 um, and
the weak ones are lower. Snapping a group to the site and row grid moves it
by up to half a row. So every point of the rows has a complete group within
195 um, and the check holds the layout to 195 um (``spare_reach``).

Metal-only changes
~~~~~~~~~~~~~~~~~~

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
   buffer). Every leaf has at most 7 sinks, so it stays within the fanout
   limit. The clock tree is otherwise unchanged, and the new sink must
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
~~~~~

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
   * - Routed (``6_final.def``, run ``route_l1_r55``)
     - 134 of 134
     - 0 of 84,431
     - 189.2 at (2,687.1, 2,069.6)
   * - Routed, one channel group removed
     - 133 of 133
     - 8 of 84,431
     - 208.8 at (1,785.1, 810.8)

Clock tree
----------

The core clock ``clk`` is built in two parts. A fixed top carries the clock
from the west-edge pin to one tap in each region of the floorplan, and the
tree builder grows a local tree below each tap. A leaf buffer drives at most
7 sinks, one below the library's fanout limit of 8, so that every leaf can
take one more flop (the revision B flop, or a spare flop put to use).
The top is then balanced against the local trees' measured insertion.
``flow/windhoek_pcd/cts.tcl`` finds every region by query, from the
floorplan plan file and the SRAM instances, so the plan follows a changed
floorplan without new coordinates.

Regions and taps
~~~~~~~~~~~~~~~~

Every register clock pin of ``clk`` is sorted into the region that holds it.
A pin outside every region (rows between pair backs, the corridor beside the
keep-out) joins the nearest one. The regions are:

* the west strip, the middle strip and the east strip, from the plan file,
* each channel, found as the gap between an MX SRAM and the R0 SRAM above it,
  four in each column,
* a band of rows at a column end that is at least half the least channel
  height (40 um) tall. Only the band under the weak column qualifies (about
  113 um, 1,001 sinks).

A strip is split into tiles of equal sink count, with at most
``clock_tap_sinks`` (2,048) sinks a tile and no tile longer than a channel
(the column width, 790 um). 2,048 sinks take four levels below the tap:
leaves of seven under three levels of up to eight. A strip as one tap gave trees 10 to 19 levels
deep, because its sinks spanned 2,060 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks (``route_l1_r55``)
     - Tiles
     - Sinks a tap
   * - West strip, 70 x 2,060 um
     - 456
     - 1 x 3
     - 152
   * - Strong channels
     - 342 to 644
     - 4 taps
     - 342 to 644
   * - Middle strip, 821 x 2,060 um
     - 12,424
     - 2 x 4
     - 1,553
   * - Band under the weak column
     - 937
     - 1
     - 937
   * - Weak channels
     - 349 to 444
     - 4 taps
     - 349 to 444
   * - East strip, 420 x 1,771 um
     - 3,041
     - 1 x 3
     - 1,013 to 1,014

Each tap buffer stands at the centre of its sinks, on the nearest row inside
its region. A channel tap stands in its channel and is reached through a
mouth or over the SRAMs on Metal5. The six clock gates are taps of their
own, driven from the group buffer directly, because the tree behind a gate
is as deep as a tap's tree. Hung at a region tree's leaf, a gate added its
own tree below that region's and gave 1.15 ns of skew.

The top
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place
     - Load
   * - 1, root
     - ``sg13g2_buf_16``
     - beside the ``clk`` pin, west strip
     - trunk of about 1,250 um across the strong column on Metal5
   * - 2, centre
     - ``sg13g2_buf_16``
     - middle strip's centre
     - 4 group buffers
   * - 3, group
     - ``sg13g2_buf_16``
     - centre of its taps
     - 7 or 8 taps
   * - 4, tap
     - ``sg13g2_buf_16``
     - centre of its region's sinks
     - root of a local tree

The 23 region taps and 6 gates (29 in all) are halved across x and then y
until no group holds more than 8, which gives 4 groups of 7 or 8. Every tap
is therefore four buffers from the pin. The top's buffers are placed FIXED
and kept from the repairs. Its nets are routed on Metal4 and Metal5
(``set_net_routing``) with the rule ``clock_top``, twice the width and
spacing of those layers (``create_ndr``, ``assign_ndr``).

Estimated from placement at the slow corner, the root stage takes about
0.19 ns, the trunk 0.09 ns, the centre 0.29 ns into about 0.5 pF and a
group 0.33 ns into about 0.8 pF. With the branch wires the tap inputs see
the clock at 1.0 to 1.1 ns. A tap buffer and its local tree add 0.65 to
1.1 ns. The west strip's tiles are the shortest and the east strip's south
tile and the middle tiles the longest.

Balancing
~~~~~~~~~

The gated trees are built first, on their own. Built together with the
taps, they were padded to 7 to 9 levels. The taps' trees and the ``pclk``
tree are built next, with the gated nets left as they are. The script then
times every tap at the slow corner and puts a chain of ``sg13g2_buf_2``
(about 0.11 ns each) ahead of each tap whose mid-range arrival is early,
until it meets the latest tap's. Two rounds are made, since the first
chain's cells are only estimated. On the release 1.1 placement the taps'
mid-range arrivals came within 0.15 ns of each other in the estimate, and
the routed tree spreads wider (see the results).

The fences of the west and east strips are taken down while the trees are
built, because the tree builder keeps its cells out of a fence, open or not.
They are put back afterwards, with every tree cell inside them as a member.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are held off the tree while it is built, then each is
joined to the clock net three levels above the leaf of its capture
registers, since two levels gave only 0.151 to 0.249 ns of lead
at the slow corner. The lead is meant never to go below zero, which two of
the three draws miss at the fast corner (see the results).

Results
~~~~~~~

Figures of the routed wires of run ``route_l1_r55``, extracted as sign-off
does (``make clock-report-routed``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk``: 21,665 sinks, 11 to 15 levels; insertion (ns)
     - 2.120 to 2.535
     - 1.343 to 1.668
     - 0.915 to 1.172
   * - ``clk``: skew (ns)
     - 0.415
     - 0.325
     - 0.257
   * - SRAM clock lead over its bank registers (ns)
     - 0.178 to 0.367
     - 0.056 to 0.232
     - 0.011 to 0.159
   * - ``pclk``: 84 sinks, 7 levels; insertion (ns) and skew (ps)
     - 0.954 to 0.968, 14
     - 0.595 to 0.604, 9
     - 0.399 to 0.406, 7

The clock tree takes 6.3% of the power at the typical corner with clocks
toggling every cycle and other inputs at 0.1 transitions a cycle. It misses
three aims of the plan:

- Insertion reaches 2.535 ns, above the 2.2 ns aimed at. The top alone takes
  1.0 to 1.1 ns, because each group buffer drives about 0.8 pF of branch
  wire and taps, and the local trees add 0.65 to 1.1 ns.
- Skew is 0.415 ns at the slow corner, above the 0.25 ns aimed at: the
  balancing times the taps on placement estimates, and the routed top and
  the trees behind the clock gates come out later than estimated.
- The SRAM clocks lead on this draw, but not on every draw: on
  ``route_l1_r56`` the two moment SRAM clocks lag their bank registers by up
  to 0.065 ns at the fast corner, and on ``route_l1_r57`` two strong banks by
  up to 0.004 ns, since placement decides how deep a bank's register leaf
  lies below the level that the SRAM hangs from. The levels also differ by
  one or two between draws (10 to 15). ``signoff/pending`` lists it. Hold
  into those SRAMs is still met in the flow on both draws.

Revision B
----------

Revision A truncates the recohered I and Q in one place, the notch output
word register at the weak column's west mouths. Revision B rounds half to
even with saturation there when ``CTRL.round`` is set; that bit resets to 0,
which keeps truncation. The bit is one new flop in ``u_regs``, placed beside
the output register on an existing clock leaf and scan chain, so the layout
keeps spare room, a leaf buffer with spare fanout and a scan chain next to
that register. The change is a script on the routed revision A database that
adds or moves at most 400 cells and keeps the SRAMs, pins and clock tree.

The recohere's sums are registered ahead of the word register in both
revisions, so revision B rounds straight from those registers, in a cycle
that holds only the truncation in revision A (``eco/README.rst``), and its
RTL differs from A's only by the rounding and ``CTRL.round``. Synthesized
whole, revision B has 130 more cells in the word register unit than revision
A, 93 more in all (101,580 cells, 21,750 registers).

The site is checked on the routed layout by ``make check-eco-site``: at least
2,700 um2 of fill or empty rows within 20 um of the 64 output word flops
(``u_notch.g_stream[0].u_word.word``), all 64 flops on scan chains, and at
least one clock leaf of the register with fewer than 8 sinks, which the new
flop joins (every leaf holds at most 7). The new flop's reset is ``u_regs``' reset stage output, which
releases on the same edge as the notch's. The placement holds the room with
two hard blockages just above and below the register, and two beside
``CTRL.enable``, sized for about 250 cells at 70% density; the ECO stage
removes them. On run ``route_l1_r55`` 2,746 um2 are free within 20 um of the
register, and the least loaded of its 23 clock leaves has 6 sinks.

The ECO on ``route_l1_r55`` (``eco_revb_r55``, ``runs/eco_revb.rst``) adds
235 cells (16 of them repair buffers) and removes 16, and moves or resizes no
cell of the layout. The flow reads -0.061 ns of setup, since the word
register's leaf is 0.23 ns earlier than the sum registers', and sign-off's
timing of the same layout reads +0.134 ns. ``CTRL.round`` only
selects the rounded or the truncated value after the increment: where it
gated the increment's carry-in, the whole ripple of 20 gates lay behind the
new flop and the same ECO missed by 0.265 ns in the flow (``eco_revb_r49``).
Its scan shift, reset runs, equivalence with revision B's RTL and whole
sign-off are in the README.
