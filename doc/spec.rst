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
number. Neither may lose a cycle at a handover. The strong pass therefore
hands its half back to the ingress during its last gate slot, timed so that
the ingress's first writes land just after the pass's last read of the half.
The next segment is then complete when the pass that follows begins. At two
lanes this gives 2,048 cycles a segment, 15.75 us at 130 MHz. 48 beams of two
polarizations and 32 gates per segment need one segment per 2,048 cycles with
10% margin, which this meets exactly.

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
(``make synth``, against 100,486, 21,501 and 1.803 mm2). Scaled from that
area, the starting utilization is about 64.2%, an estimate until the
floorplan stage measures it.

Floorplan
---------

.. code-block:: text

    west strip   strong column     middle strip     weak column     east strip
   +-----------+---------------+----------------+---------------+--------------+
   | ingress   | pair 3  R0    | APB, regs,     | pair 3  R0    | whiten_weak  |
   |           | channel 3     | sched,         | channel 3     | lag_weak     |
   | in_ pins  | pair 3  MX    | whiten_strong, | pair 3  MX    | egress       |
   |           |  pairs 2, 1   | lag_strong,    |  pairs 2, 1   | rec_ pins    |
   | clk       | pair 0  R0    | centre, notch, | pair 0  R0    |              |
   |           | channel 0     | notch output,  | channel 0     |     +--------+
   |           | pair 0  MX    | moment SRAMs   | pair 0  MX    |     |keep-out|
   +-----------+---------------+----------------+---------------+-----+--------+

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
moment banks' is the least), against the 40 um required. The weak column's lowest channel opens above the keep-out's
top edge at 300 um, so its east mouth faces the east strip and not the 70 um
corridor beside the keep-out, where the first routed layout (run
``route_l1_r8``) left its knot of router markers. The band under the weak
column and the corridor hold middle-strip cells; the east strip's fence
starts above the keep-out. The strong column gives its channels all the height
that its pairs leave, since rows between pair backs held almost no cells while
its channels overflowed (run ``route_l1_r12``). A cell outside the fences that
drives only cells of one fenced strip, within 150 um of them, and every clock
buffer of a strip's registers are placed inside that strip, so that their nets
cross a column on Metal5 and not through a channel mouth (``runs/routing.rst``,
fifth and seventh series).

The frozen die does not leave the middle strip the 65% of the plan. Once
placed, repaired and routed, the regions of run ``route_l1_r33``, the closing
layout of revision A, hold these densities of their rows
(``scripts/check_floorplan.tcl``, fill excluded): west strip 71.1%, strong
channels 61.2%, middle strip 94.4%, band under the weak column 95.4%,
corridor 51.8%, weak channels 62.9% and east strip 45.6%; the core as a whole
is at 71.1%. That layout routes with no gcell edge short of free tracks and
no router marker, so the middle strip is taken at about 94% of its rows.
Every group of up to 8 unused reset pins has a tie cell beside it (5,561 in
all), since one tie net buffered across the die crowded the channels and
broke the transition limit. An
inclusive east fence, which lets middle cells into the east strip, moved
less than one point (run ``route_l1_r14``). Metal5 over the weak SRAMs
carried 27% of its tracks on run ``route_l1_r8``, so wires can still cross
the column there.

Pins stand only on edges of logic strips: ``in_``, ``clk`` and ``rst_n`` on
the west edge, ``apb_``, ``pclk`` and ``presetn`` on the north edge of the
middle strip, ``rec_`` on the east edge above the keep-out, and the scan
ports on the south edge of the west and middle strips. The clock root is near
the middle strip's centre, fed from ``clk`` on the west edge.

The power grid has Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal
straps that stop at the keep-out, and Metal5 straps over each SRAM crossing
its Metal4 supply pins. The TopMetal2 straps are the block's supply pins.
Signals use Metal1 to Metal5.

Clock tree
----------

The closing layout (run ``route_l1_r33``) has one tree for ``clk`` from the
port on the west edge and one for ``pclk`` from the north edge, built with
at most 8 sinks a buffer, the Liberty's fanout limit. The clock gates of the
configuration tables are held in place while the tree is built. Figures of
the routed wires, extracted as sign-off does (``make clock-report-routed``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - ``clk``: 21,417 sinks, 14 to 19 levels; insertion (ns)
     - 2.621 to 3.160
     - 1.645 to 1.999
     - 1.097 to 1.371
   * - ``clk``: skew (ns)
     - 0.539
     - 0.355
     - 0.273
   * - ``clk``: clock-pin slew (ps), limit 150 at typical
     - 110.7
     - 69.0
     - 45.4
   * - SRAM clock lead over its bank registers (ns)
     - 0.389 to 0.795
     - 0.221 to 0.508
     - 0.126 to 0.327
   * - ``pclk``: 84 sinks, 3 levels; insertion (ns) and skew (ps)
     - 0.549 to 0.561, 13
     - 0.341 to 0.350, 8
     - 0.224 to 0.230, 6

The SRAM clocks lead their bank registers at every corner and never lag, so
the SRAMs' input hold is met with the lead and delay cells. The lead runs
above the 0.3 ns aimed at: it shortens the capture flops' setup by the same
amount, and sign-off's setup on the read path passes with it. The tree
builder spends skew on timing; the port registers stay within 0.5 ns of
their mean clock arrival, which sign-off's clocks check holds.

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

The site is checked on the routed layout by ``make check-eco-site``: at least
2,700 um2 of fill or empty rows within 20 um of the 64 output word flops
(``u_notch.g_stream[0].u_word.word``), since the rounding adds 2,616 um2 of
cone cells and one flop in the ECO ``eco_revb_r33b``, all 64 flops on scan
chains, and at least one clock leaf of the register with fewer than 8 sinks,
which the new flop joins. The
placement holds the room with two hard blockages just above and below the
register, and two beside ``CTRL.enable``, sized for about 250 cells at 70%
density; the ECO stage removes them. On run ``route_l1_r33`` 5,764 um2 are
free within 20 um of the register, and the least loaded of its 20 clock
leaves has 4 sinks. The check asked 1,500 um2 until the carry-select rounding
replaced the first rounding of about 130 gates; revision B now takes 313
gates and 24 repair buffers (1,388 um2 in the I cones and
1,228 um2 in the Q cones in the ECO ``eco_revb_r33b`` of ``route_l1_r33``).
The rows that reach into the two freed boxes hold 268.8 um of free row north
of the register and 672.5 um south of it, against 367.2 um for the I cones
and 325.0 um for the Q cones, so 44 I cells are legalized outside their box
(``runs/eco_revb.rst``). The register's 64 flops spread over 205 x 110 um in
that layout, and the wires from the freed rows to them take most of revision
B's setup margin, which is 28 ps in sign-off.

The site figures above belong to the carry-select rounding on the layout of
``route_l1_r33``. The recohere's sums are now registered ahead of the word
register, so revision B rounds straight from those registers, in a cycle that
holds only the truncation in revision A (``eco/README.rst``). Synthesized
whole, revision B has 130 more cells in the word register unit than revision
A, 93 more in all (101,580 cells, 21,750 registers). Its ECO size and the
room that ``make check-eco-site`` asks for are measured again on the next
routed layout.
