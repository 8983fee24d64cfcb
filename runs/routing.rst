Global routing at one lane
==========================

The first routing run (``route_l1``) stopped in global routing (GRT-0116)
with 980 gcell edges short, worst 171% near (806, 994) um. This record
follows the cause and the runs that changed the floorplan and the router's
settings. Overflow below is the sum, over all gcell edges, of the tracks
asked for beyond the adjusted capacity, split by area (W west strip, S strong
column, M middle strip, K weak column, E east strip) and by direction
(H east-west, V north-south). Runs were judged at placement (a global route of
``4_place``) or after the clock tree (``5_cts``).

Cause
-----

The congestion report of ``route_l1`` was binned by area::

    west strip   V 11459   (49 um wide, 2 mm tall)
    weak column  H 10635   (channels and the rows between pair backs)
    strong column H 6497
    east strip   V 2004 (mouths of the weak column), H 1476
    middle strip H 363, V 260

So the middle strip itself routes, and three things overflow around it:

- The west strip is 49 um wide. The ingress reaches four channel mouths
  spread over 1.5 mm, and its north-south wires need about 165 tracks where
  the strip has about 120.
- The rows between the backs of two pairs (27 um high) are open to the
  middle strip's logic, which fills them to the placer's uniform density
  (84%). They are closed above and below up to Metal4, so every wire of a
  cell deep inside runs out sideways over hundreds of microns.
- In a channel only Metal3 and Metal5 run east to west. With Metal3 cut to
  half, a channel of 90 um carries about 260 tracks, and its two SRAMs' read
  and write wires alone need 150 to 280 at the middle of the channel.

Tracing the nets in the hottest gcells also showed glue logic of the top level
(the write-data multiplexers of the cubes, the moment store's read path to the
egress) placed inside the channels, since those are the free rows of the
placer's top-level region nearest to both ends.

Runs
----

Each run below was built from the floorplan on, and judged by a global route
of ``5_cts``. "Short" is the router's count of gcell edges short of free
tracks, which decides GRT-0116; "overflow" is the sum over the adjusted
capacity. Runs from ``route_l1_east_units`` on use a later netlist (98,837
cells), and ``route_l1_west70`` a later one again (99,156 cells), so only
large differences count. The three runs marked * were routed with Metal3 at
0.15, the others at 0.5.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Short
     - Overflow
     - Setup WNS (ns)
     - Hold cells
   * - ``route_l1``
     - as before
     - 980
     - 35,060
     - +0.031
     - 12,922
   * - ``route_l1_east_units``
     - lag sums, centre and registers in the east strip, west strip 100 um
     - 8,336
     - 53,910
     - -0.353
     - 11,509
   * - ``route_l1_east_lag``
     - lag sums and centre only in the east strip
     - 5,466
     - 40,417
     - +0.092
     - 11,247
   * - ``route_l1_west90`` *
     - units as planned, west strip 90 um, pair backs at 30%
     - 2,391
     - 23,367
     - -0.296
     - 2,590 (hold not met)
   * - ``route_l1_lead3`` *
     - the same, SRAM clocks three levels ahead
     - 2,915
     - 25,080
     - -0.328
     - 7,748
   * - ``route_l1_west70`` *
     - west strip 70 um, three levels ahead
     - 2,115
     - 16,256
     - +0.052
     - 9,488
   * - ``route_l1_backs``
     - west strip as before (49 um), pair backs at 30%, three levels ahead
     - 1,071
     - 36,525
     - -0.005
     - 9,062

Moving units to the east strip (36% full) took them off the middle strip, but
their wires, and the reset and scan enable buffers that followed them, crossed
the weak column through its channels: the weak column's east-west overflow
went from 10,635 to 19,446 tracks. The registers were worst, since their
tables feed all three strips. Both were dropped.

Widening the west strip cleared its north-south overflow (11,459 to 779
tracks at 100 um), and at placement the 90 um run routed with no edge short
(4,215 tracks over the adjusted capacity, all on free tracks). But each micron
comes from the middle strip, and after the clock tree the hold cells in front
of the SRAM inputs and the tree's leaf buffers found no rows near their pins:
the hold repair stopped with rows packed and the channels beside the
middle strip overflowed. The west strip's overflow is over the adjusted
capacity only (Metal2 at 0.65), so it slows detailed routing but does not
stop global routing; the strip keeps its former width.

Thinning the rows between pair backs to 30% cleared them in every run and
costs the middle strip little. Leading the SRAM clocks by three tree levels
instead of two cut the hold cells by about a third (12,922 to 9,062) with
setup still within 5 ps of met.

Metal3 at 0.15 instead of 0.5 cut the channels' east-west overflow by about
70% on ``route_l1`` (19,639 to 5,653 tracks), but the count of short edges did
not fall (980 to 1,446; 1,069 to 1,071 on ``route_l1_backs``), so the adjustment
stays at 0.5 for the speed of detailed routing. Partial blockages at 40% over
all channel mouths (``route_l1_mouths``) raised the placer's top-level region
to 92% and lost 1.7 ns in legalizing; at 30% over the outer mouths only they
changed nothing (2,279 short against 2,115).

The register tables
-------------------

Tracing the nets of the two channels that stayed worst in ``route_l1_backs``
(the third from the south in each column) found the register file inside
them. The 32 strong-code entries (``u_regs.scode_table``, 192 flops) sat in
the east half of the strong column's channel, between their two users, the
ingress in the west strip and the notch path in the middle strip, so about
200 wires ran the channel's whole length. The weak whitening matrix
(``u_regs.wwhite_table``) sat in the same way in the weak column's channel,
between the register bus and the weak whitening in the east strip.

Fencing the registers to the north 170 um of the middle strip, beside the
APB pins (``route_l1_regs_north``), took them out of the channels, but the
rows it took from the middle strip pushed other logic into them: 1,414 short
edges against 1,071, and setup fell to -0.423 ns. It was dropped. The tables
need a place that is neither in a channel nor taken from the middle strip's
rows, or a copy beside each user, which is an RTL change.

Result
------

The flow keeps the rows between pair backs at 30% and hangs each SRAM clock
three levels above its capture register's leaf. Both flows were run again on
the same netlist (98,955 cells), from the floorplan to a global route of
``5_cts``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Gcell edges short (GRT-0116)
     - 2,225
     - 1,590
   * - Overflow over adjusted capacity (tracks)
     - 42,793
     - 37,455
   * - of it: weak column east-west
     - 15,353
     - 7,947
   * - of it: strong column east-west
     - 7,360
     - 6,187
   * - of it: west strip north-south
     - 11,909
     - 13,218
   * - Setup WNS after the tree, slow (ns)
     - +0.030
     - +0.059
   * - Hold WNS after the tree, fast (ns)
     - +0.100
     - +0.004
   * - Hold cells
     - 12,868
     - 7,986
   * - Strips west, middle, east (um and density)
     - 49.9, 795.5, 460.3 at 51, 79, 37%
     - the same
   * - Start and placed utilization
     - 62.0%, 65.2%
     - 62.0%, 65.0%

``scripts/check_floorplan.tcl`` passes on the new layout. With four threads,
synthesis took 25 s, floorplan and power grid 5 s, placement 77 s and the
clock tree 194 s; global routing stops after about 40 s.

What is left
------------

Global routing still stops (1,590 short edges on the current netlist). The
worst places are the weak column's third channel from the south (209% near
(2304, 1339) um, where the weak whitening matrix sits), the first east mouth
of the weak column, which opens into the 60 um corridor beside the keep-out,
and the same channel of the strong column, which holds the strong-code table.
The middle strip's units need about 80% of the room that the 62% outline
leaves them, and every way tried here to move logic out of it either crossed a
column or starved the rows that the tree and the hold repair need.

The routing stage now repairs antennas on the global routes with
``sg13g2_antennanp``, fills with plain fill cells and routes in detail on
Metal1 to Metal5. The antenna and fill steps were run once on a congested
global route (3 diodes); detailed routing was not reached, so its run time and
violations are unknown.

Second series: hold cells, tables and the corridor
--------------------------------------------------

A global route of ``ci_l1``'s clock tree on the current router build counts
1,960 short gcell edges (run ``route_l1_base2``). Each run below was judged
by a global route after the clock tree.

Hold cells
~~~~~~~~~~

A count of the cells in each channel showed 70% density, of which about 800
cells a channel were hold buffers and 400 were repair buffers. The flow's
list of cells kept out of placement named ``sg13g2_dl*``, meant for the
latches, which also took the delay cells away from hold repair, so every SRAM
input got a chain of about five ``sg13g2_buf_1``. A ``sg13g2_dlygate4sd3_1``
gives 0.54 to 0.66 ns at slow for 16.3 um2, about twice the delay of a buffer
for its area. With the latches alone kept out (``route_l1_delay``), hold
repair after the tree took 2,811 cells in place of 7,986 and hold was met;
short edges hardly moved (1,932), since the channels were full of other wires.

Configuration tables
~~~~~~~~~~~~~~~~~~~~

The router named the cause: 1,095 to 1,161 nets had to leave weak channel 2
through its two mouths, which carry 638 tracks at the flow's settings. Sorting
those nets by the units on them showed about 400 from the weak whitening
matrix, its load and its read-back logic, which sat in the channel between the
register bus and ``u_whiten_weak``. Fencing the tables into the east strip
(``route_l1_tables``) cut the short edges to 1,611, but the read-back logic and
the rest of ``u_regs`` then settled in the next channel (``route_l1_cones``).
A lower Metal3 adjustment inside the channels by region cut their counted
capacity (638 to 514 tracks), so it was dropped. The cure was in the RTL
(commit ``2bc5531``): each table now lives in ``pcd_table`` beside its user,
the ingress keeps a copy of the strong code table, and only the write bus and
a 12-bit read-back value cross the columns.

West strip
~~~~~~~~~~

About 160 nets cross any row of the west strip (the ingress's write bus to
four channel mouths and its own wires), against about 124 tracks at 49.9 um
with Metal2 at 0.65. The floorplan now gives the west strip at least 70 um
and takes a shortfall from the middle strip alone, which can use the channel
halves beside it (``route_l1_west70``: north-south overflow of the west strip
from 13,987 to 6,656 tracks).

The frozen RTL
~~~~~~~~~~~~~~

On the frozen RTL the whole flow ran to the end (``route_l1_r1``). Global
routing had 500 short edges at placement and 1,225 after the clock tree.
Holding ``u_regs`` out of the columns after the first placement
(``route_l1_regs_out``) made it 2,229 and cost setup, so it was dropped.
Detailed routing ran 19 minutes on eight threads and stopped with 3,548
markers, the count falling too slowly (7,113 to 6,321 in 16 passes). Most
of them lay in one knot::

    372 at ( 2495.97 287.60 ) - ( 2515.30 307.96 ): an obstruction takes the tracks
    261 at ( 2437.82 306.88 ) - ( 2456.74 326.49 ): more nets than tracks
    163 at ( 2457.50 306.92 ) - ( 2476.89 326.44 ): more nets than tracks
    152 at ( 2437.68 1247.96 ) - ( 2454.34 1267.24 ): more nets than tracks
    128 at ( 2477.66 288.02 ) - ( 2495.97 307.12 ): more nets than tracks

that is, the 73 um corridor between the weak column and the keep-out, where
the east mouth of the lowest weak channel opens and every wire turns north
round the keep-out's corner, and the rows of the east strip's fence fill the
corridor to the placer's density. The next run thins the corridor and a band
above the corner to 30%, as the pair backs are.

Thinning the corridor and a band above the corner to 30% (``route_l1_r2``)
left global routing as it was (1,261 short edges) but made detailed routing
far worse: 88,257 markers after the first pass and 53,185 after five rounds,
against 3,674 in ``route_l1_r1``. The east strip's cells left those rows for
farther ones and their wires crowded the corner more, so the change was
dropped, and ``route_l1_r1``'s layout is the one taken on to the repair round,
the GDS and the whole sign-off run.

Repair round and result
~~~~~~~~~~~~~~~~~~~~~~~

The final stage repairs setup, hold and limits on extracted wires in one
round and routes the changed nets again. On ``route_l1_r1`` it took 27
minutes on eight threads, since each round also works on every marker left
open, and ended with about 1,900 router markers::

    6_route setup WNS -0.135 ns TNS -0.1 ns (slow), hold WNS 0.049 ns TNS 0.0 ns (fast)
    6_final setup WNS 0.040 ns TNS 0.0 ns (slow), hold WNS 0.059 ns TNS 0.0 ns (fast)

The routed layout passes the project's floorplan check (no wire, strap or
cell in the keep-out, no signal wire above Metal5, channel at least 85.3 um,
68.7% placed utilization, 16 chains). The scan shift run passes through all
16 chains of the routed netlist (15 of 1,388 or 1,389 flops on ``clk``, one of
84 on ``pclk``) and fails on a copy with a cut chain; the reset run from an
unknown start passes on the routed netlist. The clock report of the routed
layout, on wires estimated from placement, gives a ``clk`` insertion of 4.30
to 5.01 ns at slow, 27 to 35 levels, a fanout of 8 at most, every SRAM clock
0.45 to 0.64 ns ahead of its bank registers at slow (0.12 to 0.26 ns at fast),
and a clock-pin slew of 168 ps at typical, over the 150 ps limit.

What is open
~~~~~~~~~~~~

The route is not clean. The next step is at the corner of the keep-out and
the weak channels' east mouths: the 60 um corridor and the east strip's
density there, and the read data of both SRAMs of a pair, which leave each
weak channel at 128 bits because synthesis merged the half select into the
whitening unit's first gates.

Third series: read-half select, chain ends and the revision B site
-----------------------------------------------------------------

Read-half select left free
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis builds each weak cube's read-half select as ``sg13g2_a22oi_1``
cells (capture register of bank ``k`` and of bank ``k + 4``, with the half
select) and names them after ``u_whiten_weak``. The east fence held all 512
of them in the east strip, so 128 capture outputs left each weak channel's
east mouth where 64 would do. Run ``route_l1_r3`` left every cell that reads
a register of a cube out of the fences (388 cells), and the placer put the
selects into the channels. Global routing after the clock tree got worse
everywhere, not only in the weak column::

    run            short edges   crowded gcells   overflow W / S / M / K / E (tracks)
    route_l1_r2        1,261          8,780        4,249 / 3,521 / 1,735 / 13,133 / 4,114
    route_l1_r3        3,036         11,565        7,665 / 4,037 / 4,505 / 17,902 / 4,128

The overflow of the weak channels moved from channels 0 and 3 to channels 1
and 2 and sits at both mouths, so the middle of a channel, where the selects
went, was never the limit. The west strip and the middle strip, which the
change did not touch directly, lost as much, so 388 free cells moved the
whole placement, and a single run cannot separate that from a gain at the
mouths. The change was dropped and the run stopped before detailed
routing.

Chain ends and the revision B site
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``route_l1_r4`` kept the fences as in ``route_l1_r1`` and added two
changes: every scan chain starts and ends on a flop of the ungated tree, and
placement holds an 80 um square at the output word register to 30% density,
since ``route_l1_r1`` had only 87 um2 free within 20 um of the register.
After the tree the site had 7,021 um2 free, and global routing was close to
``route_l1_r1`` (1,371 short edges, 9,117 crowded gcells). Setup after the
tree was -0.090 ns (a skewed path in the forward transform) and -0.378 ns
after global routing, and the repair there resized 2,130 cells and added 478
hold cells, where ``route_l1_r1`` needed 56. Detailed routing then ran two to
four times worse pass for pass::

    pass              1        2        3        4
    route_l1_r1   76,185   16,845   10,492    8,492
    route_l1_r4  113,735   60,391   45,415   36,377

The run was stopped. Run ``route_l1_r3``, without the square, was as far off
after the tree (-0.094 ns), so the square is not shown to be the cause. The
7,021 um2 are still 4.7 times what the ECO needs, so the next runs hold a
50 um square, which takes about 1,250 um2 of cells out of the middle strip's
densest rows instead of 3,200.

Route_l1_r6 and route_l1_r7 held the 50 um square and differed only in the
setup margin of the repairs before routing (0 and 0.1 ns), which leaves the
global placement as it was. Global routing after the tree gave 2,747 and
1,545 short edges, and ``route_l1_r7`` ran detailed routing as badly as
``route_l1_r4`` (128,720 and 64,241 markers after the first two passes).
So each change from the placement on draws the route anew, over a spread
wider than any gain measured here, and ``route_l1_r1`` is the best draw so
far. The flow places as ``route_l1_r1`` did, so that its placement, tree
and first detailed routing come back exactly at eight threads, and the
revision B room and the ungated chain ends wait for the next change that
draws the placement anew. The site check moved to
``scripts/check_eco_site.tcl``, and its miss stands in ``signoff/pending``.

Antenna round and routed setup margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``route_l1_r8`` is the clean-clone CI run of commit ``6416e84`` on eight
threads (72 minutes for ``make ci``). Its placement and tree came out exactly
as in ``route_l1_r1`` (the ``5_cts`` DEF is the same file, byte for byte), and
so did the first detailed routing. Two steps are new: after detailed routing,
``repair_antennas`` runs on the routed nets and the router runs again with a
limit of 15 minutes, and the repair round on extracted wires aims at 0.08 ns
of setup slack::

    figure                                route_l1_r1   route_l1_r8
    antenna nets after routing                    385             9
    router markers, routing stage               3,548         2,579
    router markers after the repair round      ~1,900         1,411
    antenna nets after the repair round             -             4
    6_final setup WNS (slow, flow's extraction) +0.040 ns     +0.040 ns
    6_final hold WNS (fast)                     +0.059 ns     +0.059 ns

The antenna repair placed two diodes, and most of its gain came from the
router's further passes. The repair round ended at +0.038 ns before the final
extraction, short of the 0.08 ns margin after its one round, so the margin
changed nothing yet. The revision B site check gives 87 um2 free within
20 um of the output word register, the chains and a leaf with 6 sinks.

Three repair rounds did not close the read-back path. Run ``route_l1_r9``
repaired the routed database of ``route_l1_r8`` in three rounds in place of
one: the flow's worst setup then read +0.088 ns and the router left 1,218
markers, but sign-off (``--only slack,electrical,antenna,clocks``) read
-0.053 ns on the same path, worse than -0.044 ns. On that path sign-off
reads a coefficient register driving 271 fF at a slew of 1.39 ns and an
``a22oi_1`` driving 116 fF across the weak column at 1.57 ns, 1.88 ns for the
one gate, and the table's clock gate ahead of it drives 182 fF at 1.13 ns.
These slews are legal (the library allows 2.5 ns), so no repair buffers them.
The flow's own timing of ``route_l1_r8`` after its extraction reads the same
path at +0.420 ns, so the repair never treated it as critical. Its loads are
10.5% lighter than sign-off's (245 against 271 fF, 105 against 116 fF), as
expected from an extraction at nominal against sign-off's maximum RC at the
slow corner, and the arrival at ``rdata[10]`` comes 0.65 ns earlier in
the flow's timing than in sign-off's. The flow's slow-corner timing needs
sign-off's RC corner (or a matching net derate) before its repairs can see
such paths. The path needs buffers on those nets, a tighter
transition limit for long read-back nets, or a second cycle with a proof
that the tables are quiet when they are read; none is in the flow yet.

Fourth series: the revised floorplan
------------------------------------

The fourth series takes the floorplan revision of commit ``1e88a68`` and the
RTL of commit ``474aa44`` (each cube pair registers the half that was read,
each table registers its read-back). The die is the frozen one. The weak
column stacks its pairs down from the top edge with 95.94 um channels, so its
lowest channel (316 to 412 um) opens above the keep-out, and a 110 um band
under it joins the middle strip. Every port has a buffer beside its pin, the
chains end on flops of the ungated tree, hard blockages hold room for
revision B, and the flow times with the platform's Liberty and sign-off's
extraction (``runs/rc_calibration.rst``).

``route_l1_r10`` placed at +0.244 ns and built its tree at +0.151 ns, and
global routing left 4,884 crowded gcells (``route_l1_r8``: 8,694); the
first detailed pass left 5,144 markers against 16,800 before. After global
routing, though, the SRAM read paths missed by 1.06 ns: placement repair had
put buffers on the SRAM read data nets, so the tree stage found no capture
flop behind ``A_DOUT`` and hung all 16 cube SRAM clocks on the ``clk`` port
net (1.7 pF, 2.6 ns of slew at the root). The run was stopped. The read
data nets are now kept from repair, and the tree stage walks the whole tree
for a net with room and stops with an error where it finds none.

``route_l1_r11`` then placed at -1.42 ns, with repair chains of ``buf_1``
and ``inv_1`` cells on two kinds of path: from the held APB address into the
table read-back registers beside the weak whitening unit (a crossing that the
registered read-back made, timed at one core period), and along the
``scan_en`` tree, which the flow times at the core period only to have it
buffered. Global routing left 11,466 crowded gcells and setup stood at
-2.35 ns. The held fields were bounded to 1.5 core periods (they are launched
with the request, which passes two synchronizer flops) and the ``scan_en``
tree to 20 ns in the flow alone (commit ``a4564b0``).

``route_l1_r12`` is the layout of this series::

    stage                           figure
    4_place                         setup +0.351 ns, hold -0.299 ns before the tree
    5_cts                           setup +0.094 ns, hold +0.100 ns
    global routing                  11,573 crowded gcells, 1,145 gcell edges short
    detailed routing, passes        74,097  16,300  11,569  7,058  3,925  1,409  305 ...  0
    detailed routing                26 min on 8 threads, no time limit, 22 passes
    antenna repair on the routes    79 nets found, 0 left
    after the router's mending      1 router marker, 1 wiring fault
    6_final (sign-off's extraction) setup +0.148 ns, hold +0.049 ns
    whole make final gds            36 min on 8 threads

Placed densities of its rows: west strip 61.7%, strong channels 55.6%,
middle strip 91.4%, band under the weak column 92.0%, corridor 49.9%, weak
channels 59.8%, east strip 42.6%. The crowded gcells lie in the channels of
both columns and in the west strip, not in the middle strip, and the worst
gcells sit at the weak channels' west mouths (near (1656, 1382) um), where the
notch output word register writes all four channels.

``route_l1_r14`` opened the east fence to middle-strip cells (an inclusive
region): the middle strip then held 90.3% and the east strip 42.7% of their
rows, so the placer kept the middle cells where they connect. The change was
dropped.

``route_l1_r13`` drew a second placement of the same floorplan
(``PLACE_SEED=2``; at 4 and 8 threads the flow's own placement comes out byte
for byte alike). Its tree stage ended at -1.10 ns, global routing left 1,984
gcell edges short, and detailed routing stopped after 8 passes (46 min) at
22,830 markers. So the clean route of ``route_l1_r12`` is still one draw, and
the floorplan does not yet have the margin that finding F1 asks for. The
crowded channels point at the next change: fewer wires along the channels
(write data entering at one mouth and leaving to four) or taller channels
in the strong column, whose pairs are 31 um apart at their backs.

Fifth series: buffers out of the channels
-----------------------------------------

The fifth series was run on a copy of the flow of ``route_l1_r12`` (commit
``2dd8129``), ahead of the sixth series' change to the constant nets, and its
changes are not yet in the committed flow. It judges the changes on both
placement draws (``PLACE_SEED`` empty and ``PLACE_SEED=2``) by
a global route after the clock tree, with the route stage's layer
adjustments. Every run was stopped there, before detailed routing. "Short"
is the router's count of gcell edges short of free tracks; the router reports
it only above a few hundred, so below that the count comes from a routability
check that routes a copy of the same layout and also foretells the violations
of a first detailed pass. Both ways agree within 7% where both were run
(642 and 650 on ``route_l1_r16``, 1,299 and 1,218 on ``route_l1_r12``).
Rebuilt from commit ``2dd8129`` (the first draw on eight threads, the second
on four), ``route_l1_r12`` and ``route_l1_r13`` gave the crowded gcells and
setup figures of the fourth series again; ``route_l1_r12`` now counts 1,299
short edges where its record gives 1,145.

Cause
~~~~~

Sorting the nets in the crowded gcells of ``route_l1_r12`` by the cells on
them showed three kinds of traffic that the floorplan does not ask for.

- Scan links. The chains were stitched on the first placement, and the
  timing-driven placement then moved flops by up to hundreds of microns, so
  a chain ran from a bank register in a channel to a flop of the middle strip
  and back again. 162 links of 259 um on average crossed the west mouth of
  weak channel 2, the worst place of the layout.
- Buffers of the fenced strips. The west and east strips are fenced to their
  units, so every buffer that drives their cells, which belongs to no unit,
  was kept out of them and stood in the nearest rows, the channels. On
  ``route_l1_r18`` the weak channels held 475 leaf buffers of the east strip's
  registers and 721 repair buffers of its units, and the strong channels 108
  leaf buffers and 273 repair buffers of the ingress. Each of their nets had
  to pass a channel mouth, where a net between two strips could otherwise
  cross the column on Metal5.
- The strong column's back gaps. Its pairs stood 31 um apart at their backs,
  in rows held to 30% that carried about 250 um2 of cells each, while its
  channels overflowed east to west (8,847 tracks, 6,002 of them in channel 3).

Changes
~~~~~~~

Four changes were kept in the trial flow, and two later changes narrowed
the first and the fourth after the runs below.

- The chains are stitched again on the placed flops. Each keeps its first and
  last flop, so only scan inputs are rewired and the buffered nets at the
  scan ports stay.
- The clock gates are held in place while the tree is built. The tree
  builder had moved the gate of ``u_whiten_strong.u_coef`` 984 um from the
  ``o21ai_1`` that drives its enable, and no repair after the tree buffered
  that net (3.0 ns of slew), which was the -1.10 ns of ``route_l1_r13`` and
  the -1.88 ns of ``route_l1_r16``.
- Both columns stack their pairs down from the core's top edge with backs two
  rows apart. The strong column gives all the height left to its channels,
  which grow from 99.72 to 122.40 um; the weak column keeps its band, and the
  strip widths do not change.
- After the placement's first repair, each cell outside the fences whose
  loads all lie in one fenced strip, at most 150 um from it
  (``fence_join_reach``), moves into that strip at the centre of its loads,
  and repair runs again on the nets that grew. After the tree, clock buffers
  whose loads all lie in one fenced strip do the same.

The placement and tree logs of the final flow on the first draw read::

    flow: scan: chains stitched again on the placed flops, links 756 mm before, 518 mm after
    flow: place: 492 cells moved into the fenced strips that they drive
    flow: cts: 596 clock buffers moved into the fenced strips that they clock

Runs
~~~~

Setup and hold are those after the tree (slow and fast corner). "Foretold"
is the routability check's count of violations after a first detailed pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - Change
     - Crowded gcells
     - Short
     - Foretold
     - Setup (ns)
     - Hold (ns)
   * - ``route_l1_r12``
     - 1
     - flow of commit ``2dd8129``
     - 11,573
     - 1,299
     - 13,344
     - +0.094
     - +0.100
   * - ``route_l1_r13``
     - 2
     - the same
     - 11,153
     - 1,984
     - not run
     - -1.098
     - +0.100
   * - ``route_l1_r15``
     - 1
     - chains and scan_en tree again
     - 8,263
     - under the router's report
     - not run
     - -0.283
     - +0.100
   * - ``route_l1_r16``
     - 2
     - the same
     - 8,323
     - 642
     - 9,613
     - -1.881
     - +0.052
   * - ``route_l1_r16b``
     - 2
     - tree of ``route_l1_r16`` again, clock gates held
     - not routed
     -
     -
     - -1.103
     - +0.097
   * - ``route_l1_r17``
     - 1
     - clock gates held, strong column stacked
     - 7,689
     - 255
     - 5,313
     - +0.178
     - +0.100
   * - ``route_l1_r18``
     - 2
     - the same
     - 8,566
     - 481
     - 7,111
     - -0.151
     - +0.100
   * - ``route_l1_r19``
     - 1
     - every cell of a fenced strip moved in at each repair
     - 1,031
     - 0
     - not counted
     - -24.138
     - +0.010
   * - ``route_l1_r20``
     - 1
     - moved at the first placement repair only, with chains
     - 1,708
     - 0
     - 676
     - -0.077
     - +0.100
   * - ``route_l1_r21``
     - 1
     - buffers into scan inputs and port buffers left in place
     - 1,529
     - 16
     - 712
     - +0.383
     - +0.100
   * - ``route_l1_r22``
     - 1
     - chain ends kept at the second stitch
     - 2,241
     - 0
     - 868
     - +0.077
     - +0.100
   * - ``route_l1_r23``
     - 2
     - the same
     - 1,415
     - 1
     - 889
     - +0.458
     - +0.012
   * - ``route_l1_r24``
     - 1
     - scan_en tree of the first placement kept
     - 1,888
     - 0
     - 874
     - -1.299
     - +0.100
   * - ``route_l1_r25``
     - 1
     - cells moved without their chains
     - 2,479
     - 1
     - 848
     - -1.260
     - +0.100
   * - ``route_l1_r26``
     - 1
     - moves of 150 um at most (the final flow)
     - 2,300
     - 81
     - 2,066
     - +0.387
     - +0.100
   * - ``route_l1_r27``
     - 2
     - the final flow
     - 8,197
     - 26
     - 1,969
     - +0.058
     - +0.027

Overflow over the adjusted capacity, in tracks, by area (west strip
north-south, channels east-west):

.. list-table::
   :header-rows: 1

   * - Area
     - ``r12``
     - ``r15``
     - ``r17``
     - ``r26``
     - ``r13``
     - ``r16``
     - ``r18``
     - ``r27``
   * - West strip
     - 3,386
     - 2,970
     - 4,231
     - 2,128
     - 5,732
     - 4,278
     - 3,924
     - 2,601
   * - Strong channels
     - 8,847
     - 6,373
     - 3,245
     - 378
     - 7,744
     - 7,128
     - 4,682
     - 6,035
   * - Weak channels
     - 16,826
     - 9,145
     - 9,043
     - 844
     - 13,164
     - 8,712
     - 9,084
     - 13,548
   * - Whole die
     - 34,851
     - 21,413
     - 19,556
     - 5,346
     - 34,271
     - 25,092
     - 21,154
     - 22,895

On the second draw the final flow still fills the channels past their
adjusted capacity (Metal3 at 0.5), but only 26 gcell edges lack real tracks,
against 1,984 before.

Placed densities of the final flow's rows (``scripts/check_floorplan.tcl``),
first and second draw: west strip 65.6 and 65.9%, strong channels 56.4 and
57.9%, middle strip 90.7 and 90.4%, band under the weak column 91.9 and 91.3%,
corridor 51.1 and 46.6%, weak channels 56.6 and 58.4%, east strip 42.7 and
43.2%. The floorplan check passes on both placements, with the least channel
in front of an SRAM pin edge still the moment banks' 85.3 um.

Each run took about six minutes on four threads from the floorplan to the
global route and its check.

Dropped and failed
~~~~~~~~~~~~~~~~~~

Building the scan_en tree again on the placed loads (``route_l1_r15`` to
``route_l1_r23``) hung the loads of the old tree's buffers on its root, but
repair had put inverter pairs into that tree, so 946 scan enables of
``route_l1_r22``'s placement were inverted and the scan shift run failed on
15 of 16 chains. The tree of the first placement is kept. Without it
(``route_l1_r24``) the scan shift run passes on all 21,501 flops.

Moving every cell of a fenced strip into it at each repair
(``route_l1_r19``) cleared the channels best, but a chain of buffers moved
with its last one, so whole buffered nets collapsed onto their loads and left
long wires behind them, which no repair after the tree mends: setup fell to
-24.1 ns on the reset tree. Moving them once at placement, followed by a
second repair, still let the reset tree's buffers drag their chains
(``route_l1_r24``, -1.30 ns from the core reset to the table clock gates), and
moving only cells whose loads already lay in a strip left long moves
(``route_l1_r25``, -1.26 ns on reset recovery). The kept form moves a cell
150 um at most, which keeps setup after the tree positive on both draws at the
price of 81 and 26 short edges where ``route_l1_r22`` to ``route_l1_r25`` had
none or one.

``route_l1_r19`` to ``route_l1_r21`` failed the floorplan check's chain test
on chain 14. Those runs, and ``route_l1_r15`` to ``route_l1_r18``, took the
chain ends from the buffers at the scan ports, and on ``route_l1_r21`` the
path to ``scan_out[14]`` ran through nine buffers and inverters, four of them
shared with ``u_whiten_weak``'s logic, so taking the end there could rewire a
functional cell. The kept form leaves each chain's first and last flop, and
the buffered nets to its ports, as the first stitch made them. Only the
congestion figures of ``route_l1_r15`` to ``route_l1_r23`` count.

What is open
~~~~~~~~~~~~

The worst gcells left ask for 141% of what detailed routing fills with ease
at the east mouth of weak channel 2 near (2434, 1368) um on the first draw,
and 137% at its west mouth near (1656, 1310) um on the second. The west strip
still carries 2,128 to 2,601 tracks over its adjusted north-south capacity
(Metal2 at 0.65). Detailed routing was not run on the new flow, so its passes,
run time and markers are unknown.

Estimated on the global routes, setup is -0.337 ns on the first draw and
-0.761 ns on the second. A copy of the route stage taken through its repairs
after global routing and its incremental global route, and stopped there,
gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - First draw
     - Second draw
   * - Setup, slow (ns)
     - +0.055
     - -0.763
   * - Hold, fast (ns)
     - +0.084
     - +0.092
   * - Hold cells added
     - 709
     - 1,051
   * - Gcell edges short afterwards
     - 84
     - 21
   * - Violations foretold
     - 2,094
     - 1,991

The repair does not recover the second draw: its worst path lies inside the
ingress (``g_lane[0].sum_2`` to ``sum_low_3``, an adder carry chain), whose
wires detour in the crowded west strip, and reset recovery into
``u_whiten_weak`` misses by 0.554 ns. The scan shift run passes on the tree
stage of ``route_l1_r27`` (all 21,501 flops on the chains, 1,426 to 1,430 a
clock chain). The revision B site, the clock report and sign-off were not
checked on the new flow.

Sixth series: local ties
------------------------

The sixth series is the committed flow. Its one change before routing gives
the unused reset pins local ties (``runs/electrical.rst``): the placement
repairs had buffered the single tie-high net of synthesis into 3,534 ties and
4,391 buffers and inverters with 762 constant nets over 200 um, which crossed
the channels like any other wire. The fifth series' changes were not taken
into it yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Draw
     - Change
     - Crowded gcells
     - Short
     - Setup after the tree (ns)
     - Result
   * - ``route_l1_r28``
     - 1
     - ties spread after the first global placement
     - 8,462
     - 561
     - -1.486
     - another placement; setup -2.08 ns after the route stage's repair
       (``u_centre.out_valid`` to ``u_egress.rec_data[66]``); stopped
   * - ``route_l1_r29``
     - 1
     - ties spread once the cells are legal (the flow of commit ``5390b7d``)
     - 7,671
     - 370
     - +0.031
     - routed; whole sign-off in ``runs/signoff_r29.rst``
   * - ``route_l1_r30``
     - 2
     - the same, ``PLACE_SEED=2``
     - 9,101
     - 1,148
     - -1.263
     - the routability check says it will not route (12,251 violations
       foretold); stopped after global routing

The short edges of ``route_l1_r29`` come from the routability check
(``check_routability``), which foretold 5,632 violations for a first
detailed pass against 13,344 on ``route_l1_r12``. Its detailed routing::

    stage                           figure
    4_place                         setup +0.351 ns, hold -0.299 ns before the tree
    5_cts                           setup +0.031 ns, hold +0.100 ns
    after the route stage's repair  270 transition, 366 fanout and 3 load misses repaired (713 buffers, 315 resized)
    detailed routing                15 min on 8 threads, no time limit, 0 markers
    after the router's mending      1 router marker, 1 wiring fault
    final stage                     three mending rounds, each routed to 0 markers
    6_final (sign-off's extraction) setup +0.061 ns, hold +0.038 ns

The second draw ``route_l1_r30`` repeats ``route_l1_r13``'s failure: the
tree stage lost 1.26 ns and global routing left 1,148 short edges. The fifth
series found the causes of both (a clock gate moved by the tree builder, and
scan links and fenced-strip buffers in the channels), so its changes are the
next step on top of the local ties. F1's acceptance, a second draw with no
short edge after the tree, is not met.

Seventh series: local ties with the fifth series' changes
---------------------------------------------------------

The seventh series takes the fifth series' changes (chains stitched again,
clock gates held during the tree, the strong column stacked from the top edge
with 122.40 um channels, and moves of 150 um at most into the fenced strips)
into the flow of the sixth series (local ties, transition repair after global
routing and mending rounds on sign-off's extraction). In placement the moves
into the fences come first and the ties are spread last, once the cells are
legal, and legalized again. The tree stage moves only clock buffers, so every
tie keeps its place. Both draws were run from the floorplan to the final
stage on four threads, one run at a time, with the global route and
routability check of the fifth series after the tree.

The placement and tree logs read::

    draw 1  scan: chains stitched again on the placed flops, links 756 mm before, 518 mm after
            place: 492 cells moved into the fenced strips that they drive
            place: 7741 tie, buffer and inverter cells of 7741 constant nets replaced by 5518 ties for 23638 inputs
            cts: 595 clock buffers moved into the fenced strips that they clock
    draw 2  scan: chains stitched again on the placed flops, links 757 mm before, 523 mm after
            place: 457 cells moved into the fenced strips that they drive
            place: 7902 tie, buffer and inverter cells of 7902 constant nets replaced by 5507 ties for 23638 inputs
            cts: 599 clock buffers moved into the fenced strips that they clock

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_l1_r29``
     - ``route_l1_r30``
     - ``route_l1_r26``
     - ``route_l1_r27``
     - ``route_l1_r31``
     - ``route_l1_r32``
   * - Flow
     - sixth series
     - sixth series
     - fifth series
     - fifth series
     - seventh series
     - seventh series
   * - Draw
     - 1
     - 2
     - 1
     - 2
     - 1
     - 2
   * - Setup after the tree (ns)
     - +0.031
     - -1.263
     - +0.387
     - +0.058
     - +0.159
     - -0.390
   * - Hold after the tree (ns)
     - +0.100
     - not recorded
     - +0.100
     - +0.027
     - +0.100
     - +0.100
   * - Crowded gcells
     - 7,671
     - 9,101
     - 2,300
     - 8,197
     - 3,359
     - 4,754
   * - Short gcell edges
     - 370
     - 1,148
     - 81
     - 26
     - 0
     - 0
   * - Violations foretold
     - 5,632
     - 12,251
     - 2,066
     - 1,969
     - 872
     - 1,221
   * - Detailed routing
     - 15 min on 8 threads
     - not run
     - not run
     - not run
     - 7 passes, 2.0 min on 4 threads
     - 8 passes, 3.7 min on 4 threads
   * - Markers after the router's mending
     - 1, and 1 wiring fault
     -
     -
     -
     - 0, and no wiring fault
     - 0, and no wiring fault
   * - Final setup, slow (ns)
     - +0.061
     -
     -
     -
     - +0.042
     - -1.682, and -0.555 with the guarded mending
   * - Final hold, fast (ns)
     - +0.038
     -
     -
     -
     - +0.038
     - +0.038

Both draws now pass the global route with every gcell edge inside its real
tracks. The router counts 4,838 and 6,923 edges over the adjusted
capacity, by 9,429 and 14,331 tracks, all of them with free tracks. The
tightest areas ask for 129% of what detailed routing fills with ease near
(835, 1267) um on the first draw, and 132% near (1642, 1354) um, the west
mouth of weak channel 2, on the second. Detailed routing reached no marker
on either draw, and the floorplan check (``make check``) passes on both
placements, at a placed utilization of 66.9 and 67.1%. The scan shift run
passes on both routed netlists (21,501 flops on the chains, 1,426 to 1,430 a
clock chain). A draw took 9 to 14 minutes from the floorplan to the GDS on
four threads.

The first draw closes. The route stage's repair took setup on the global
routes from -0.682 to +0.069 ns with 683 hold buffers, and the final stage's
first mending round found nothing to mend::

    final: mending round 1 finds 0 transition misses, setup WNS 0.042 ns (slow), hold WNS 0.038 ns (fast)

The second draw
~~~~~~~~~~~~~~~

The second draw misses setup on two paths.

- Reset recovery. The core reset leaves ``u_core_reset_sync`` through a
  chain of 57 buffers to the east strip's flops, 8.6 ns of delay on the
  worst path. After the tree it missed by 0.390 ns into
  ``u_whiten_weak.u_coef``. Every mending round of the final stage repaired
  transitions with its 10% margin although it found no transition miss, and
  the buffers went onto that chain. The round's setup repair won back the
  first two rounds' loss, but the third round's repair ended worse than it
  began and was taken back, so the stage saved -1.682 ns into
  ``u_lag_weak.done``::

      final: mending round 1 finds 0 transition misses, setup WNS -0.573 ns (slow), hold WNS 0.038 ns (fast)
      final: mending round 2 finds 0 transition misses, setup WNS -0.591 ns (slow), hold WNS 0.038 ns (fast)
      final: mending round 3 finds 0 transition misses, setup WNS -0.671 ns (slow), hold WNS 0.038 ns (fast)
      6_final setup WNS -1.682 ns TNS -27.9 ns (slow), hold WNS 0.038 ns TNS 0.0 ns (fast)

  A round now repairs transitions only when it finds a miss. The final
  stage run again on the same routed database (``route_l1_r32b``) keeps
  reset recovery at +0.325 ns. This changes nothing on the first draw, whose
  first round finds nothing to mend.
- The recohere multiply. ``u_notch.recohere_coef[17]`` to
  ``u_recohere.re_2[32]`` runs through 34 cells, nearly all of them logic on
  short wires. It missed by 0.058 ns after the tree and by 0.766 ns on the
  global routes, which the route stage's repair brought to -0.373 ns. No
  mending round could repair it, and it stays at -0.555 ns (TNS -12.5 ns).

The placement's setup repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CI holds setup after placement, and ``route_l1_r31`` placed at -0.350 ns
(``u_lag_weak.beat_single`` to ``u_lag_weak.re_high[21]``), as the fifth
series' ``route_l1_r26`` had. The placement's setup repair had reached
+0.347 ns by taking out 2,473 buffers, but timed in full it ended worse than
it began, so it was taken back as a whole. The repair now keeps every buffer.
Runs ``route_l1_r33`` and ``route_l1_r34`` are the whole flow again with
that change, on both draws.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_l1_r31``
     - ``route_l1_r33``
     - ``route_l1_r32b``
     - ``route_l1_r34``
   * - Draw
     - 1
     - 1
     - 2
     - 2
   * - Setup after placement (ns)
     - -0.350
     - +0.348
     - +0.335
     - +0.335
   * - Setup after the tree (ns)
     - +0.159
     - +0.325
     - -0.390
     - -0.601
   * - Crowded gcells
     - 3,359
     - 3,933
     - 4,754
     - 4,689
   * - Short gcell edges
     - 0
     - 4
     - 0
     - 0
   * - Violations foretold
     - 872
     - 765
     - 1,221
     - 1,432
   * - Detailed routing
     - 7 passes, 2.0 min
     - 8 passes, 2.1 min
     - 8 passes, 3.7 min
     - 8 passes, 2.7 min
   * - Markers after the router's mending
     - 0
     - 0
     - 0
     - 0
   * - Mending rounds
     - 1, nothing to mend
     - 2 (1 transition miss, 8 cells)
     - 3 (1 cell)
     - 3 (2 transition misses, 17 cells)
   * - Final setup, slow (ns)
     - +0.042
     - +0.127
     - -0.555
     - -0.409
   * - Final hold, fast (ns)
     - +0.038
     - +0.038
     - +0.038
     - +0.045

The first draw now passes every slack check of CI. The second draw misses
after the tree on reset recovery into ``u_whiten_weak.u_coef`` (-0.601 ns,
and -1.023 ns on the global routes, which the route stage's repair brought
to -0.626 ns), and ends at -0.409 ns from ``u_recohere.g_split.carry_re_3[1]`` to the
notch output word register ``u_word.word[47]``, with reset recovery at
-0.045 ns. Its tree again has 24 to 30 levels, against 14 to 19 on the first
draw. On both runs the floorplan check passes on the floorplan, the placed
and the routed layout (utilization 67.3 and 67.1% placed, 71.1 and 71.0%
routed), as do the
revision B site check and the scan shift run on all 21,501 flops. The clock
report was not run on them.

What is open
~~~~~~~~~~~~

F1's acceptance, a second draw with no short edge after the tree, is met,
and both draws route to no marker. The second draw still misses setup, by
0.409 ns on the recohere output in ``route_l1_r34``. Both of its misses are
on paths that meet on the first draw: the recohere multiply and the core
reset, which reaches the east strip through a long buffer chain on
both draws (on ``route_l1_r31`` it reached the clock gate of
``u_egress.u_leak`` with 0.042 ns to spare).

The routed floorplan check, the revision B site check and the clock report
pass on ``route_l1_r31`` and ``route_l1_r32`` (site of 5,708 and 4,248 um2, least loaded leaf
with 3 and 7 sinks). The second draw's tree is about twice as deep as the
first's (25 to 32 levels against 13 to 17, and 0.861 ns of skew against
0.554 ns at the slow corner). The trees of ``route_l1_r29`` and
``route_l1_r30`` had 32 to 37 and 24 to 32 levels, so the depth varies from
draw to draw. Sign-off was not run on this flow.

The closing layout
~~~~~~~~~~~~~~~~~~

``route_l1_r33`` was built again from commit ``0e0a954`` on the Makefile's 8
threads (``make ci-flow THREADS=8`` in a build folder of its own): the same
figures at every stage (placement +0.348 ns, tree +0.325 ns, final +0.127 ns
and +0.038 ns, 3,933 crowded gcells, 0 markers, 0 wiring faults), and this
build is the one that was signed off (``runs/signoff_r33.rst``). The router's
own verdict on both global routes of its route stage is that every gcell edge
keeps free tracks (0 short edges). The 4 short edges in the table above came
from the routability check, which routes a copy of the layout; the router
reports a count only once edges run out.

The routing check (``scripts/check_route.py``) now judges what F1 asks: gcell
edges short of free tracks in the route stage's two global routes, router
markers and wiring faults, with the short edges read off the router's log
(``$(BUILD)/reports/6_route_short.txt``). Crowded gcells, those over the
capacity that the layer adjustments leave (35% of Metal2's tracks), are printed
but not judged: every placement of this floorplan has thousands, and
detailed routing clears them. ``make check-route-test`` plants a stage with
router markers and one with short edges and no marker; both fail. On
``route_l1_r33``::

    check_route: 6_route: 0 gcell edges short after the tree, 0 before detailed routing,
      0 router markers, 0 wiring faults (3933 crowded gcells, not judged)
    check_route: pass

The second draw's setup miss (``route_l1_r34``, -0.409 ns on the recohere
output) stays a weakness of this flow: a layout drawn again (a change ahead
of placement) may need the final stage's rounds, or a fix on that path, to
meet timing. It is not a miss of the signed-off layout, so it has no pending
row.
