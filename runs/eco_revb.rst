Revision B ECO on route_l1_r12 (eco_revb_r12)
=============================================

Revision B rounds half to even with saturation in the notch output word
register when ``CTRL.round`` is set (``eco/revb.patch``). ``make eco`` applied
it to the routed database of run ``route_l1_r12`` (commit ``0e2d1af`` for the
first run, ``1bf9a3e`` for the run with the repair of the new cells), on 6
and 4 threads.

The first trial patches, on the routed layout of ``route_l1_r8`` before the
recohere sum was kept, added 375 to 438 cells, since synthesis had dropped
the sum's low and high bits in revision A and the ECO had to rebuild both
adders. With every sum bit kept under the names ``sum_re`` and ``sum_im``
(commit ``e8b1b62``), the ECO finds them in the layout and builds only the
rounding, the clamp and the select.

Changes
-------

::

    registers changed      66 (the 64 word register flops, u_regs.round, u_regs.rdata[1])
    gate inputs moved      65
    cells added            172 (171 cone cells and the new flop)
    cells removed          17 (old cone gates and repair buffers)
    cells moved            0 (every unchanged cell locked)
    cells added or moved   172, against 400
    nets rerouted          269
    router markers         0
    room used              the two blockages beside the word register (5,538 um2 free
                           within 20 um before the ECO)

The new flop ``u_regs.round`` hangs on clock leaf ``clknet_leaf_1471_clk``
and sits ahead of ``u_notch.g_stream[0].u_word.word[24]`` on that flop's scan
chain.

Checks on the ECO netlist (before the repair round, which only resizes new
cells): the scan shift run passes through all 16 chains (``SCAN PASS``, the
new flop included), the reset runs pass on the revision B RTL and netlist
(``XRESET PASS``). The equivalence check of the netlist with the revision B
RTL ended with no proof when its one-hour wall budget ran out (exit 2), once
with revision B's synthesis hints and once, on the sized netlist, with
revision A's; that counts as a failure and stands in ``signoff/pending``. On the earlier trial the same check gave EQUIVALENT
(exit 0) in 144 s, and revision A's netlist against revision B's RTL gave no
proof (exit 2) after 2,424 s, which counts as a failure.

Timing
------

The ECO misses setup at the slow corner on the word register's inputs::

    run                                  setup WNS   TNS        hold WNS
    ECO, no repair                       -2.966 ns   -121.8 ns  +0.049 ns
    ECO, new cells sized (1bf9a3e)       -1.950 ns    -96.4 ns  +0.049 ns

The rounding's increment came out of synthesis as a ripple of ``nand2_1`` and
``nor2b_1`` cells (``revb_cell_49`` to ``revb_cell_60``, 4.3 ns after sizing)
followed by seven levels of clamp logic (2.2 ns). The deeper cause is the
recohere's last adder: it is a ripple adder whose top bits had no load in
revision A and were never timed. On the ECO layout sum bit 4 arrives at
5.7 ns, bit 20 at 9.6 ns and bit 23 at 10.3 to 10.45 ns, against 10.68 ns
required at the word register, so any logic on the kept top bits misses by
0.3 to 0.5 ns at best. Sizing the unchanged adder cells too (analysis only)
reached -1.52 ns.

Open: the rounding needs another structure. The top sum bits (about 16 to 23)
can be rebuilt as a carry-select from the adder's registers, selected by the
carry into bit 16 (recovered from the kept sum bit 16 with one XOR), which
decides the clamp at about 9.5 ns for an estimated 100 to 130 more cells,
within the 400. That needs the adder's operands in ``pcd_notch_word`` and a
new synthesis, cone set and proof. Revision B's whole sign-off has not been
run.

Revision B ECO on route_l1_r29 (eco_revb_r29)
=============================================

``make eco`` applied revision B to the routed database of run
``route_l1_r29`` (commit ``5390b7d``) on 4 threads. The patch reads the
recohere adder's operands and adds the upper bits again as two copies, one
for each carry into ``SELECT``, and the cone planner simulates 65,536
patterns. The sub-makes of ``eco-scan``, ``eco-xreset`` and ``eco-equiv``
were run as their own recipes, so that no revision A stage ran again.

First run and diagnosis
-----------------------

With the patch as committed (``SELECT`` 12) the stage added 340 cells and
missed setup by 2.190 ns on the word register, on the I and Q paths alike::

    re_3[12]/Q          5.246
    revb_cell_12..23    8.398   upper copy, ripple over bits 12 to 23
    revb_cell_52..60   11.741   second copy and clamp flags
    revb_cell_63..65   12.695   clamp select, 7 loads
    word[10]/D         13.854   required 11.664

No net of the new structure came from the layout by mistake. The planner took
only the operand registers, the layout adder's operand gates (5.5 to 6.1 ns)
and the ripple's sum bits 0 to 12 (up to 8.89 ns) from the layout. The miss
was wire. The same cone timed at 4.5 ns from the clock edge on the
synthesized netlist without wires, and at 9.2 ns on the layout. The two rows
that the floorplan keeps free above and below the word register lie 110 um
apart, and the legalizer put the cells of one cone into both. The path above
crossed 1.6 mm of wire in 22 gates, most of them of drive 1.

Fixes
-----

``flow/lib/eco.tcl`` now holds each cone group that the block names (I and
Q, by the word register bits that they serve) within one freed box, and
draws its cells together there by connection. That left the upper copies'
own carry chains as the latest paths, 29 gates from the operands. A higher
``SELECT`` shortens them and waits longer for the ripple. At 15 the rounding's
increment over bits 14 to 5 was the latest path, because synthesis chained it
from the rounding. The patch now takes the run of ones from bit 5 up, in the
order in which the ripple delivers the bits, and joins the rounding last.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (slow)
     - TNS
     - Cells added
   * - Patch as committed, ``SELECT`` 12
     - -2.190 ns
     - -101.4 ns
     - 340
   * - Cones held within one freed box each
     - -2.037 ns
     - -58.4 ns
     - 340
   * - And drawn together within the box
     - -1.209 ns
     - -31.4 ns
     - 340
   * - ``SELECT`` 14
     - -0.717 ns
     - -14.7 ns
     - 330
   * - ``SELECT`` 15
     - -0.357 ns
     - -5.6 ns
     - 332
   * - ``SELECT`` 16
     - -0.473 ns
     - -10.6 ns
     - 295
   * - ``SELECT`` 15 and the run of ones (committed)
     - -0.210 ns
     - -3.2 ns
     - 320

Four other structures were tried and dropped. An upper copy split into two
carry-selected halves took 87 more cells in a synthesis of the word register
alone and gained 0.4 ns there. Selecting the whole cut by the carry last took
the patch to 460 cells, and precomputing the select for either value of sum
bit 15 took it to 408, both over the limit of 400. Selecting the rounding's
own carry ahead of the carry left synthesis with a longer upper copy
(-0.961 ns). A setup repair that may also rebuild the new cones gained
nothing, and 20 passes in the box in place of 8 gave the same slack.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco_revb_r12
     - eco_revb_r29
   * - Layout
     - route_l1_r12
     - route_l1_r29
   * - Registers changed
     - 66
     - 68 (``u_regs.enable`` and ``u_regs.err`` too, for the refusal)
   * - Cells added
     - 172
     - 320 (319 cone cells and the new flop)
   * - Cells removed
     - 17
     - 41
   * - Cells moved
     - 0
     - 0
   * - Cells added or moved (limit 400)
     - 172
     - 320
   * - Nets rerouted
     - 269
     - 490
   * - Router markers
     - 0
     - 0
   * - Setup WNS, slow (flow)
     - -1.950 ns
     - -0.210 ns
   * - Setup TNS, slow (flow)
     - -96.4 ns
     - -3.2 ns
   * - Hold WNS, fast (flow)
     - +0.049 ns
     - +0.038 ns
   * - Scan shift, all 16 chains
     - SCAN PASS
     - SCAN PASS (21,502 flops, the new flop included)
   * - Reset runs, RTL and netlist
     - XRESET PASS
     - XRESET PASS
   * - Equivalence with the revision B RTL
     - no proof in 3,600 s (exit 2)
     - EQUIVALENT (exit 0) in 232 s

The new flop ``u_regs.round`` hangs on clock leaf ``clknet_leaf_1136_clk``
and sits ahead of ``u_notch.g_stream[0].u_word.word[37]`` on that flop's scan
chain.

Sign-off front
--------------

``signoff run signoff/windhoek_pcd_revb.toml -j 4 --only
slack,electrical,frozen,goals`` ran from a folder outside the checkout that
links every item of it, with ``build/windhoek_pcd`` and
``build/windhoek_pcd_revb`` linked to this run's build folders, so the
committed paths held. It ended with SIGNOFF FAIL in 649 s:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - OPEN: setup -0.096 ns (func, slow), 13 of 44,305 endpoints, -0.783 ns
       in all, from ``carry_re_3[1]`` to ``word[0]``; hold +0.034 ns
   * - electrical
     - FAIL: 15 pins over the 1.0 ns slew limit (worst ``revb_cell_285/A2``,
       1.189 ns), and ``_2937_/Y``, ``shared_3[16]`` and ``shared_3[21]`` of
       ``u_recohere`` with 9 loads (limit 8), in every mode and corner
   * - frozen
     - FAIL: ``placement`` counts the 41 cells of the old cones that the ECO
       removed; ``clock_tree`` counts the new flop, which ``except`` named
       without its register suffix. With the name as the check prints it,
       ``--only frozen`` passes 6 of 7 items (254 s), ``placement`` failing
   * - goals
     - ``eco_cells_added_moved`` 320 passes; the bench and die area figures
       were not measured by these checks (error)

Open
----

Setup still misses by 0.210 ns in the flow and 0.096 ns in sign-off, all on I
bits of the word register, on one path: from ``carry_re_3[1]`` through
revision A's ripple to sum bit 15 (9.55 ns), the carry XOR (``revb_cell_7``, a
``sg13g2_xor2_1`` with 0.037 pF, 0.60 ns), the select and the clamp. Q meets
it, since its ripple is faster.

The slew misses are on the control register's read-back cone
(``u_regs.rdata[1]``), which reaches registers across the die, and the fanout
misses are layout nets that already had 8 loads before the ECO took them. A
slew and fanout repair of the new nets in the ECO stage (``repair_design``,
with every unchanged cell held) cleared both with 23 buffers, but its buffers
took the I carry path to -0.491 ns, so it was left out. The 41 removed cells
need an entry in ``[frozen] except`` for each, or the ECO must keep the dead
gates. The whole sign-off of revision B has not been run.

Revision B ECO on route_l1_r33 (eco_revb_r33)
=============================================

``make eco`` applied revision B to the routed database of run
``route_l1_r33`` (the closing layout of revision A, ``runs/signoff_r33.rst``)
on 8 threads, with the ECO stage of commit ``49d428d``. The patch and the cone
planner are those of ``eco_revb_r29``. The word register's 64 flops spread over
205 x 110 um in this layout (136 x 95 um in ``route_l1_r29``), and the two
freed rows that hold the cones, one north and one south of the register, are
202 um long.

Changes
-------

::

    registers changed      68
    gate inputs moved      67
    cells added            347 (317 cone cells, the new flop, 29 buffers of the repair)
    cells removed          37 (old cone gates and repair buffers)
    cells resized          none of the layout's (22 new cells sized)
    cells moved            none of the layout's
    cells added or moved   347, against 400
    nets rerouted          529
    router markers         0
    run time               97 s (the stage alone)

The I cones stand in the north row and the Q cones in the south row. The new
flop ``u_regs.round`` hangs on clock leaf ``clknet_leaf_1960_clk``
and sits ahead of ``u_notch.g_stream[0].u_word.word[63]`` on that flop's scan
chain. ``signoff/windhoek_pcd_revb.toml`` excepts it and the 37 removed cells
under ``[frozen]`` (``make eco-except`` writes the line from the change
report, and ``make eco`` fails while the two differ).

Repairs tried on this layout
----------------------------

The ECO as committed for ``eco_revb_r29`` missed setup by 0.764 ns here. On
the worst path (``carry_re_3[0]`` to ``word[41]``) the new cones read the
layout's kept sum bit through a 26-gate ripple of single drives
(``u_word._0589_`` to ``_1054_``, then ``remap25254``), and their last gate
drives the layout's input gate of the register (``u_word._1088_``), which
stands 134 um from its flop. The ECO could size only its own cells. Each
attempt below was run through the whole stage (rerouting included) and judged
by the stage's own timing on its extraction (slow corner).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup WNS
     - TNS
     - Added or moved
   * - As committed for ``eco_revb_r29`` (new cells sized by ``repair_timing``)
     - -0.764 ns
     - -17.3 ns
     - 318
   * - ``repair_timing`` may also size the layout's gates on the failing paths
     - -0.934 ns
     - -19.6 ns
     - 322
   * - Own sizing along the worst path, the legalizer free to move the layout's
       resized gates (18 moved, their nets rerouted longer)
     - -1.563 ns
     - -43.4 ns
     - 336
   * - Own sizing, the layout's gates only where their row's free span holds
       the larger cell
     - -0.759 ns
     - -15.9 ns
     - 319
   * - And the I cones built anew up to the register pins (48 more cells),
       not kept
     - -0.775 ns
     - -15.6 ns
     - 366
   * - And a transition and fanout repair of the new nets first
     - -0.739 ns
     - -16.1 ns
     - 349
   * - And the I cones in the north row, next to the operands and the kept
       sum bits, the Q cones in the south row (committed)
     - -0.616 ns
     - -8.2 ns
     - 347

An analysis on the routed ECO, with the layout's gates sized freely and no
legalization, reached -0.303 ns (30 cells): the rest is the carry select's
cells that the kit has in one drive only (``xor2``, ``a22oi``, ``a221oi``,
``o21ai``) and their wires. The place around the word register is 95% full,
so only 3 of the 165 layout gates on the failing paths could take a larger
drive in place in the fourth attempt, and none in the last. ``repair_timing``'s sizing stopped after 10 cells: it prices
area against the whole block (``tools/README.rst``).

Checks
------

Sign-off's front on the ECO of commit ``f79aecb`` (the fifth attempt above,
I cones in the south row; ``signoff run signoff/windhoek_pcd_revb.toml -j 4
--only slack,electrical,frozen``)::

    PASS  frozen       7 of 7 items passed, 281 s
            note: placement: frozen.except allows 38 changes
            note: clock_tree: frozen.except allows 1 changes
    FAIL  electrical   19 of 20 items passed, 625 s
            fail pending/*: nothing fails under the pending row windhoek_pcd_revb:electrical: remove the row
    OPEN  slack        38 of 39 items passed, 627 s
            fail setup/func/slow_1p08V_125C: -0.58336 ns (at least 0),
            u_notch.g_stream[0].u_stream.u_recohere.g_split.carry_re_3[0]$_DFF_P_/Q to
            u_notch.g_stream[0].u_word.word[41]$_DFFE_PP_/D; 38 of 44305 endpoints miss, by 9.94 ns in all

Every electrical item passed; the one failure asked for the pending row to go,
and it went. Before the transition repair the same front failed electrical on 29 pins
(worst 1.77 ns, the new flop's read-back across the die) and two recohere
operand registers with 9 loads.

The whole sign-off of the committed ECO (I cones in the north row,
``runs/signoff_revb_r33.rst``) ended ``SIGNOFF OPEN``: 29 checks pass, frozen
and electrical among them, and slack misses by 0.491 ns on 23 I bits
(4.374 ns in all). The scan shift run (21,502 flops), the reset runs and the
equivalence with the revision B RTL (exit 0) pass on its netlist.

Revision B ECO on route_l1_r33, second series (eco_revb_r33b)
==============================================================

``make eco`` applied revision B to the routed database of ``route_l1_r33`` on
8 threads with the ECO stage and patch of commit ``049d4c3``. The three
changes below came from reading the worst path of each attempt; each was
run through the whole stage and judged by the stage's own timing (slow
corner), and the last ones also by sign-off's slack check (``signoff run
signoff/windhoek_pcd_revb.toml -j 4 --only slack``, from a folder linking the
run's build folder as ``build/windhoek_pcd_revb``).

Changes
-------

1. **The ripple's carry joins last.** The carry that selects the upper copy
   was ``sum_re[15] XOR`` an early term, and the layout's ``sum_re[15]`` is
   itself an XOR of the ripple's carry into bit 15 (gate level 25) and an
   early term (level 7). The cone planner now joins the two early terms in a
   new XOR and takes the ripple's carry into the last one
   (``scripts/eco_cones.py --reassociate 6``, one cell more). The carry path
   went from -0.616 to -0.206 ns.
2. **Cells stay in their box.** The legalizer had moved the new cells that
   did not fit where the centring put them, and later the cells that the
   sizing made larger, to the nearest free site, up to 270 um away into the
   full rows around the register: the sizing's -0.204 ns became -0.491 ns
   after legalization and routing. The stage now packs each group into the
   free spans of the rows that reach into its box before legalizing, and
   packs the resized cells into the nearest free span with every other cell
   held (``eco_pack``). The north box has 268.8 um of free row for the I
   group's 367.2 um, so 44 cells still go to the legalizer.
3. **The run of ones two bits a step.** With the carry joined last, the
   rounding's run of ones, one AND a bit and slower per bit than the ripple,
   became the worst path (-0.387 ns). Each even step now joins a pair of sum
   bits (``eco/revb.patch``), five gates on the chain.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Flow setup WNS
     - Sign-off slack check
     - Cells added or moved
   * - As committed for ``eco_revb_r33`` (``49d428d``)
     - -0.616 ns
     - -0.491 ns
     - 347
   * - The carry joins last
     - -0.491 ns
     - -0.392 ns
     - 346
   * - And the cells packed into their box, new cells sized only in place
     - -0.387 ns
     - not run
     - 349
   * - And the run of ones two bits a step
     - -0.247 ns
     - -0.099 ns
     - 338
   * - And resized cells packed into the nearest free span (committed)
     - -0.104 ns
     - +0.028 ns
     - 338

Tried and not kept, each through the whole stage: the carry selecting last
between two whole clamped cuts (459 cells in the patch, the I group no longer
fitting its box, -1.617 ns after sizing, 493 cells with the repair, over the
limit), or between the clamped upper bits and the clamp flags (382 cells,
411 with the repair, over the limit; -1.536 ns with the limit raised for the
trial); the clamp flags
without ``(* keep *)`` (-0.303 ns after sizing, 351 cells); ``SELECT`` 16
(no XOR to join, -0.555 ns after sizing); packing the overflow into the other
box across the register (-1.175 ns), or the I group in the south box and the
Q group in the north one (-0.960 ns); resized cells without room taking their
old size again (-0.326 ns); a sizing margin of 0.25 ns in place of 0.05
(-0.138 ns).

Result
------

::

    registers changed      68
    gate inputs moved      67
    cells added            338 (313 cone cells, the new flop, 24 buffers of the repair)
    cells removed          40 (old cone gates and repair buffers)
    cells resized          none of the layout's (12 new cells sized)
    cells moved            none of the layout's
    cells added or moved   338, against 400
    nets rerouted          521
    router markers         0
    setup WNS, slow        -0.104 ns (flow), TNS -0.3 ns; hold WNS +0.037 ns (fast)

The new flop ``u_regs.round`` hangs on clock leaf ``clknet_leaf_1960_clk`` and
sits ahead of ``u_notch.g_stream[0].u_word.word[63]`` on that flop's scan
chain. ``make eco-except`` wrote the 40 removed cells and the new flop into
``[frozen] except``. On its netlist the scan shift run passes through all 16
chains (``SCAN PASS``, 21,502 flops), the reset runs pass on the revision B
RTL and netlist (``XRESET PASS``), and the equivalence check with the
revision B RTL ends ``EQUIVALENT`` (exit 0) in about 3 minutes.

The flow's timer reads this layout 0.13 ns worse than sign-off's (-0.104
against +0.028 ns); the same gap stood on each run that both timed (0.10 to
0.15 ns). Sign-off's margin is 28 ps: an ECO on another layout of revision A
needs its own run.

Release 1.2: the rounding from the sum registers
------------------------------------------------

Release 1.2 registers the recohere's sums ahead of the word register in both
revisions, and revision B's RTL (``eco/revb/``) rounds straight from those
registers. The cone planner and the ECO stage ran unchanged on
``route_l1_r49`` (``eco_revb_r49``, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_revb_r33b`` (release 1.1)
     - ``eco_revb_r49``
   * - Changed registers
     - 68
     - 68
   * - Cells added (repair buffers)
     - 338 (24)
     - 214 (12)
   * - Cells removed
     - 40
     - 13
   * - Layout cells moved or resized
     - 0
     - 0
   * - Nets rerouted, router markers
     - 521, 0
     - 314, 0
   * - Setup in the flow (ns)
     - -0.104
     - -0.265

The ECO now adds only the rounding and ``CTRL.round``, and the site keeps
3,480 um2 free. The miss moved to a new place: the worst path starts at the
new flop ``u_regs.round``, whose output (0.523 ns of slew on 5 loads) enters
the rounding's increment at its carry-in, so the synthesized ripple of 20
gates lies between the flop and the word register::

    2.600  u_regs.round$_DFFE_PP0P_/CLK   (launch leaf)
    3.297  u_regs.round$_DFFE_PP0P_/Q
    8.820  revb_cell_78/Y                  (end of the ripple)
    9.949  u_word.word[61]/D
   10.012  u_word.word[61]/CLK            (capture leaf, 2.330 ns)
   -0.265  slack

The capture leaf is 0.27 ns earlier than the launch leaf. Revision B's RTL
therefore lets ``round`` only select between the rounded and the truncated
value after the increment, so that the increment starts from the sum
registers beside the word register (commit ``e3bb085``). The same ECO stage
on the same layout (``eco_revb_r49b``) then adds 237 cells (18 repair
buffers), removes 13, moves or resizes none of the layout, reroutes 338 nets
with no router marker, and meets setup in the flow by +0.031 ns (from the sum
register ``sum_im[6]`` to ``word[27]``; -1.238 ns before its repair). Its
scan shift through 21,750 flops, its reset runs on RTL and netlist and its
equivalence with revision B's RTL (exit 0) pass. Its whole sign-off was not
run.

Release 1.2: the ECO on the signed-off layout
---------------------------------------------

The committed flow's default draw is ``route_l1_r55`` (leaves of seven
sinks). The ECO stage and revision B's RTL are those of ``eco_revb_r49b``;
only the ``[frozen] except`` line changed, since the repair buffers that the
ECO removes from the truncation wires have other names on this layout
(``make eco-except``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco_revb_r49b``
     - ``eco_revb_r55``
   * - Cells added (repair buffers)
     - 237 (18)
     - 235 (16)
   * - Cells removed
     - 13
     - 16
   * - Layout cells moved or resized
     - 0
     - 0
   * - Nets rerouted, router markers
     - 338, 0
     - 333, 0
   * - Setup, hold in the flow (ns)
     - +0.031, +0.058
     - -0.061, +0.042
   * - Setup, hold in sign-off's slack check (ns)
     - not run
     - +0.134, +0.036

The flow's worst path runs from the sum register ``sum_re[5]`` through the
rounding's increment (17 gates) into ``word[45]``::

    2.474  u_word.sum_re[5]$_DFF_P_/CLK    (launch leaf)
    3.102  u_word.sum_re[5]$_DFF_P_/Q      (0.411 ns of slew on 5 loads)
    8.481  revb_cell_28/Y                  (end of the increment)
    9.505  u_word.word[45]/D
    9.795  u_word.word[45]/CLK             (capture leaf 2.244 ns, after pessimism removal)
   -0.061  slack

The capture leaf is 0.23 ns earlier than the launch leaf. Sign-off's slack
check of the same layout (``signoff run --only slack`` in a folder of its
own) reads +0.134 ns, above the +0.10 ns aimed at:
sign-off extracts and derates the clock paths its own way, and the flow's
figures run below sign-off's on revision A as well (``runs/signoff.csv``).

Revision B's whole sign-off on this layout ended ``SIGNOFF PASS`` with the
same +0.134 ns of setup (``runs/signoff_revb_r55.rst``).
