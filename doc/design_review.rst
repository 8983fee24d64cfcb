Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case. The table keeps the result and names the test or run
that covers each finding. Bench runs are the ``+test=`` runs of
``tb/windhoek_pcd_tb.sv``. Findings O, L and B are from that review; R1 to
R4 are from a second review of the RTL against the plan. F1 to F8 come from a
reading of the first routed layout (run ``route_l1_r8``) and its sign-off, E1
and E2 from the runs that closed it and revision B's ECO, and
P1 to P5 from a review of the plan as those findings changed it, by a reviewer
who had no part in it. G1 to G9 come from a reading of release 1.1's runs
and a clean build of it, and V1 to V13 from a review of the release 1.2 plan
(strips, spare cells, clock and reset distribution) by a reviewer who had no
part in it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Strong records formatted only when the weak pass read the strong sums
       back: with 5 FIFO entries and ``rec_ready`` high, strong entries for
       gates 0 to 4 are reserved by cycle 256 and the weak pass needs one at
       cycle 264, so nothing moves.
     - serious
     - Each trip's record is formatted when its own sums complete. A pass
       reserves an entry only when it is ready to issue the gate's reads, so
       every reservation fills within ``SLOT + 64`` cycles. Eight entries.
     - Bench runs ``backpressure`` (long and random ``rec_ready`` low) and
       ``workload`` (``FIGURE segment_cycles``)
   * - O2
     - 2.3 mm2 of cells in a 2,940 x 2,100 um die is 76% at the start and the
       middle strip needs 145% of its area.
     - serious
     - The outline follows 62% of the synthesized area; each strip is sized
       from its units' synthesized area at no more than about 65%.
     - ``scripts/check_floorplan.tcl`` on the placed database, and the strip
       densities in ``runs/placement.rst`` and ``runs/routing.rst``. Open:
       at the 62% outline the middle strip needs about 80%, and global
       routing still overflows around it
   * - O3
     - Three segments are live at full rate, so one tag register per ingress
       parity stamps segment ``m`` with the tag of ``m+2``.
     - minor
     - Tags are held per strong half and per moment bank.
     - Bench run ``workload`` (six segments, distinct tags, every record's
       tag checked)
   * - O4
     - Moment-bank writes of the strong pass meet reads of the weak pass on
       the same single-port bank.
     - minor
     - Writes only where ``phase`` is even, reads only where it is odd.
     - Bench run ``workload`` (bit-exact weak records) and the cube and
       moment access assertions
   * - O5
     - I = Q = 32,767 rotated by pi/4 gives 46,341, beyond 16 bits.
     - minor
     - The ingress saturates cohered I and Q and counts it in ``SATCNT``.
     - Case ``tests/cases/fullscale`` in bench run ``fullscale``
   * - L1
     - ``cells = 220000`` lets the netlist reach 330,000 cells.
     - serious as reported
     - None. The locked figure is a ceiling. The planned size stays about
       110,000; the first synthesis's count is recorded and ``LANES`` is set
       from it. A count above 150,000 is reported, not passed.
     - First synthesis record in ``runs/``
   * - L2
     - Truncation at "the weak-cube write register" means four sites about
       490 um apart, 520 to 880 cells of rounding, and no single place for
       the new flop.
     - serious
     - Truncation happens once, in the notch output word register at the weak
       column's west mouths. Bank registers carry 16-bit values only.
     - Revision B sign-off (``frozen`` cells added and moved) and its
       equivalence proof
   * - L3
     - ``presetn`` falling during a core write clears the held address and
       data; ``rst_n`` falling after the acknowledge returns zero read data
       with ``apb_ready``.
     - serious
     - Data registers across the handshake have no reset, the core reset
       state is synchronized into ``pclk``, and ``u_apb`` ends accesses with
       ``apb_slverr`` and no effect while the core is in reset.
     - Bench runs ``reset_core``, ``reset_apb`` and ``reset_both`` (each
       reset in every ``pclk`` cycle of an access, in mid-stream, and an
       access right after each reset)
   * - L4
     - SRAM input hold fixed at the fast corner only leaves about -90 ps at
       the slow corner on about 1,300 pins.
     - minor
     - SRAM clock pins lead their bank registers by about 0.3 ns and the
       remaining delay is sized at the slow corner.
     - Sign-off hold at slow and fast on the first routed database (run
       ``route_l1_r1``), and the clock report's lead of every SRAM (0.45 to
       0.64 ns at slow)
   * - L5
     - Revision B's new flop is a new sink of the frozen clock tree.
     - minor
     - Listed under ``except`` of the revision B ``[frozen]`` table, with its
       reason.
     - Revision B sign-off
   * - B1
     - A 16 x 16 Booth multiply is about 1,021 cells; 95 multipliers and
       20,000 flops give 120,000 to 180,000 cells.
     - serious
     - Budget restated as 110,000 to 180,000 cells, widths settled by the
       model, three-multiply complex products, and the datapath sized by
       ``LANES``.
     - First synthesis at both ``LANES`` values in ``runs/``, and
       ``model/widths.py``
   * - B2
     - SRAM read slack is about 0.3 ns, not 0.5.
     - minor
     - Restated; the SRAM clock lead adds to it.
     - Placed and routed setup at slow on the read capture registers (due in
       the first full pass)
   * - B3
     - Latency left out the last gate's weak read.
     - minor
     - About 2,410 cycles at two lanes, within 4,300.
     - Bench run ``workload`` (``FIGURE latency_cycles``)
   * - B4
     - Top straps crossed the keep-out.
     - minor
     - TopMetal1 and TopMetal2 straps stop at its edges.
     - ``scripts/check_floorplan.tcl`` on the placed and the routed database
       (cells, straps and routed wires; run ``route_l1_r1``)
   * - R1
     - The recohere's last addition was registered at 24 bits inside the
       multiplier and cut to bits 20:5 after, so synthesis removed sum bits
       4:0 and 23:21 and revision B had no fraction bits to round.
     - serious
     - The last addition feeds the notch output word register directly, so
       every operand bit below bit 5 reaches it; the recohere takes one cycle
       less. The operand registers carry a keep attribute, so bits 23:21,
       which saturation needs, stay too.
     - Synthesis at one lane (register count of the last recohere stage) and
       every bit-exact bench run
   * - R2
     - A table write while a segment is in flight changed its records, and
       clearing ``CTRL.enable`` in mid-segment left ``STATUS.busy`` at 1, so
       the configuration could never change safely.
     - serious
     - Table writes while enabled or busy end with ``apb_slverr`` and no
       effect. Clearing ``CTRL.enable`` stops input at the next segment
       boundary, so the block drains.
     - Bench runs ``config`` and ``backpressure`` (``in_ready`` checked
       against the segment boundary while disabled)
   * - R3
     - At one lane the last strong record of segment ``m`` leaves at least
       26 cycles after the first beat of ``m+2`` has replaced the tag of its
       half.
     - minor
     - None needed: the tag is taken with the gate's first read data, 114
       cycles before it can change. An assertion holds the release after it.
     - Bench run ``workload`` (every tag, distinct per segment) and the
       release assertion in ``u_sched``
   * - R4
     - A core reset in mid-segment, with the source going on, left the
       ingress's behaviour unstated.
     - minor
     - Stated: after reset the ingress drops and counts beats until
       ``in_first``. An early ``in_first`` drops the partial segment.
     - Bench runs ``reset_input`` and ``framing`` (partial segments of 300,
       1 and 2,047 beats ended by an early ``in_first``)
   * - F1
     - The layout closed on one placement draw: every change before routing
       (runs ``route_l1_r2`` to ``route_l1_r7``) made detailed routing two to
       thirty times worse. The lowest weak channel (218 to 318 um) opened into
       the 60 to 73 um corridor beside the keep-out, where the router markers
       knotted; 128 bits left each weak channel where 64 would do; the middle
       strip ran at 79% against the plan's 65%.
     - serious
     - The floorplan draws the frozen die. The weak column stacks its pairs
       down from the top edge (95.94 um channels, backs 9 um apart), so its
       lowest channel spans 316 to 412 um, above the keep-out, and a 110 um
       band under it joins the middle strip with the corridor. Each cube pair
       registers the half that was read in its channel (``g_pair[k].half_word``).
       Metal5 over the weak SRAMs carried 27% of its tracks in
       ``route_l1_r8`` (``scripts/layer_use.py``), so units may cross the
       column there. The strip densities are restated in the specification.
     - Runs ``route_l1_r10`` to ``route_l1_r34`` (``runs/routing.rst``).
       The chains are stitched again on the placed flops, the clock gates
       are held during the tree, the strong column's channels are 122.40 um
       and the buffers of a fenced strip stand inside it; with local ties
       (row E1) both draws route with no short gcell edge and no marker
       (``route_l1_r33``, ``route_l1_r34``), and ``route_l1_r33`` is signed
       off (``runs/signoff_r33.rst``). The routing check judges short edges,
       markers and wiring faults. Weakness left: the second draw misses
       setup by 0.409 ns on the recohere output
   * - F2
     - The flow read the read-back path at +0.420 ns and sign-off at
       -0.044 ns: the flow extracted at nominal capacitance with the
       platform's 2 ohm cuts, estimated Metal5 at half the capacitance of the
       other layers, and read the kit's Liberty, not the platform's copy that
       sign-off reads.
     - serious
     - The flow reads the platform's Liberty, extracts with the kit's rules and
       the LEF's cut resistances, scales the capacitance by 1.12 and 0.88 per
       corner as sign-off does, and estimates wires with a per-layer fit to
       sign-off's extraction. The constraints limit data transitions to 1.0 ns.
     - ``runs/rc_calibration.rst``: the 20 worst setup and hold endpoints of
       ``route_l1_r8`` before and after, the flow now the pessimistic one
   * - F3
     - Setup -0.044 ns from ``u_whiten_weak.u_coef.memory[11][10]`` to
       ``u_regs.rdata[10]``, a combinational read-back across the weak column.
     - serious
     - Each table registers its read-back beside itself, and ``u_regs``
       answers one cycle later.
     - Unit bench ``pcd_regs_tb`` and bench run ``apb`` (every table read
       back); sign-off slack on the closing run
   * - F4
     - Port skew 0.762 ns at the end of scan chain 14, a LEAK table register
       behind its own clock gate.
     - minor
     - Every chain starts and ends on a flop of the ungated tree.
     - Sign-off ``clocks`` on the closing run
   * - F5
     - Antennas on ``scan_in[6]`` (Metal5, ratio 444.6) and a ``scan_en``
       tree net.
     - minor
     - Every port but the clocks has a buffer beside its pin, and antennas are
       repaired after every detailed routing.
     - Sign-off ``antenna`` on the closing run
   * - F6
     - The clock report read 168 ps of clock-pin slew on wires estimated from
       placement, over its 150 ps limit, while sign-off passed.
     - minor
     - The report extracts the routed wires as sign-off does and gives
       insertion delay and skew per clock from the same parasitics: 139.3 ps
       on ``route_l1_r8`` at typical.
     - ``make clock-report-routed`` in ``make signoff``
   * - F7
     - 87 um2 free within 20 um of the notch output word register against
       the 1,500 um2 that revision B needs.
     - serious
     - Hard blockages beside the register (and beside ``CTRL.enable``) hold
       room from the first placement; the ECO removes them.
     - ``make check-eco-site`` and the revision B ECO run
   * - F8
     - ``make ci`` took 72 of its 180 minutes, and the flow grows.
     - minor
     - The whole sign-off run stays outside CI; CI's time is kept under about
       150 minutes and given in the README.
     - The CI run of the landing commit
   * - E1
     - 1,641 pins over the 1.0 ns transition limit at the slow corner on
       ``route_l1_r12``, 1,125 of them unused reset pins tied high through a
       forest of 3,534 ties and 4,391 buffers and inverters that the flow's
       timer does not see, the rest on nets that the repairs after global
       routing left.
     - serious
     - Placement gives each group of up to 8 constant inputs a tie of its own
       once the cells are legal; the route stage repairs transitions after its
       timing repair; the final stage mends transitions, setup and hold on
       sign-off's extraction in up to three rounds.
     - ``runs/electrical.rst``: no pin over the limit on ``route_l1_r29``,
       setup +0.153 ns, hold +0.034 ns
   * - E2
     - Revision B's ECO on the closing layout misses setup: the word
       register's flops spread over 205 x 110 um there (136 x 95 um on
       ``route_l1_r29``), the new cones read revision A's single-drive ripple
       adder and drive its register input gates, and the place around the
       register is 95% full, so the layout's gates cannot take larger drives
       in place.
     - serious
     - The ECO stage repairs transitions and fanout of the new nets, and sizes
       along the worst path both its own cells and the layout's gates that fit
       their row's free span, and holds the I cones in the row next to their
       operands. The cone planner lets the ripple's carry into bit 15 join
       the select's XOR last, the stage packs each cone group into its box's
       rows and resized cells into the nearest free span, and the run of ones
       takes two bits a step. Setup +0.028 ns in sign-off (``eco_revb_r33b``,
       ``runs/eco_revb.rst``); 44 I cells still do not fit their box.
     - Revision B's whole sign-off (``runs/signoff_revb_r33b.rst``); the
       earlier miss of -0.491 ns in ``runs/signoff_revb_r33.rst``
   * - P1
     - Synthesis dropped recohere sum bits 4:0 and 23:21, since revision A
       reads bits 20:5 only; trial patches of revision B then rebuilt both
       adders in 375 to 438 cells, against 400, and 2.1 to 2.5 times the room.
     - serious
     - Keep attributes hold every sum bit in revision A (``sum_re``,
       ``sum_im``), and revision B reads them under the same names, so the ECO
       adds only the rounding, the clamp and the select.
     - The revision B ECO run (cells added and moved)
   * - P2
     - At 88.38 um, with the read half registers added, the weak channels would
       fill to 72 to 85%, where ``route_l1_r8``'s markers were.
     - serious
     - Pair origins 76 rows apart: 95.94 um channels. The lowest channel still
       opens above the keep-out, and the band is 110.4 um.
     - ``scripts/check_floorplan.tcl`` notes on the placed layout: weak
       channels 58.0% in ``route_l1_r10``
   * - P3
     - The middle units need 2.30 mm2 at 65% and the rows open to them give
       1.95 mm2, so the middle strip runs at about 77% (91.5% of its rows
       after placement repair in ``route_l1_r10``), while the east strip sits
       at 42%.
     - serious
     - None within the frozen die. The specification states the measured
       densities and the routing result decides; opening the east fence to
       middle-strip cells is the next lever.
     - Placed densities in ``runs/routing.rst``; routing of the closing run
   * - P4
     - An SRAM's height is 50.62 rows, so a channel can only be
       3.78 n - 191.34 um; the plan's 90.7 um and 7.56 um could not be built.
     - minor
     - The specification gives the built figures.
     - ``scripts/check_floorplan.tcl`` (channel in front of each pin edge)
   * - P5
     - Chain 15's ends must be ``pclk`` flops, all in ``u_apb`` 1.5 to 2.1 mm
       from ``scan_in[15]`` and ``scan_out[15]``.
     - minor
     - None: the ports' buffers drive the long wires, and the ends sit on the
       ungated ``pclk`` tree, so only the chain's length grows.
     - Scan shift run through all 16 chains of the routed netlist
   * - G1
     - Release 1.1's closing layout (``route_l1_r33``) routes its middle strip
       at 94.4% of its rows and the band under the weak column at 95.4%,
       while the east strip holds 45.6%; revision B's site was 95% full and
       the second draw missed setup in the same strip.
     - serious
     - ``u_lag_strong`` and ``u_centre`` moved into the east strip (66 and 98
       nets cross the weak column on Metal5), the corridor beside the
       keep-out dropped, the middle and east strips sized for equal density.
       The middle strip still ends at 86.2% (``route_l1_r55``), since its notch registers must
       stay between the two columns' mouths; moving ``u_whiten_strong`` too
       did not route. Listed in ``signoff/pending`` (``region_density``).
     - ``scripts/check_floorplan.tcl`` on the routed layout;
       ``runs/strips.rst`` (``route_l1_r40`` to ``route_l1_r43``)
   * - G2
     - The base layers hold no spare cells, so any change after tapeout needs
       new base layers.
     - serious
     - Spare groups of 12 cells (inverter, buffer, NAND2, NOR2, AOI21, OAI21,
       XOR2, MUX2, a scan flop with reset, three ties) on a 180 um pitch over
       every strip and SRAM slot, placed FIXED and do-not-touch at the
       floorplan stage; every point of the rows within 195 um of a complete
       group. Clock leaves hold at most 7 sinks, so a spare flop joins any
       leaf within the fanout limit of 8.
     - ``make check-spares`` and ``make check-spares-test`` (fails with one
       channel group removed); ``runs/spares.rst``
   * - G3
     - The tool built the clock tree from stock settings: 14 to 19 levels on
       the signed-off draw, 24 to 37 on others, 2.621 to 3.160 ns of
       insertion and 0.539 ns of skew at the slow corner.
     - serious
     - A fixed top of four ``buf_16`` levels from the ``clk`` pin to one tap
       per region (tiles of at most 2,048 sinks in the strips, one tap per
       channel and band, one per clock gate), on Metal4 and Metal5 at twice
       width and spacing, local trees below each tap, and delay chains that
       balance the taps. On ``route_l1_r55``: 11 to 15 levels, 2.120 to
       2.535 ns and 0.415 ns of skew at the slow corner, so the insertion and
       skew aims are missed (listed in ``signoff/pending``, see the
       specification's clock tree section).
     - ``make clock-report-routed``; ``runs/clock_tree.rst``
   * - G4
     - Closure depended on the draw: ``route_l1_r34`` missed setup by
       0.409 ns (recohere sum into the word register), ``route_l1_r32b`` by
       0.555 ns (recohere multiply, 34 cells deep), and the core reset's
       recovery into ``u_whiten_weak.u_coef`` by 0.601 ns at the tree stage.
     - serious
     - The recohere multiply takes two stages, its sum ends in a register
       ahead of the word register, and each unit leaves reset through a
       reset stage of its own beside it (``pcd_reset_stage``), so no recovery
       path into a unit's registers crosses a column.
     - Three draws of the committed flow through the final stage meet setup
       and hold in the flow: ``route_l1_r55`` (+0.071 / +0.042 ns),
       ``route_l1_r56`` (``PLACE_SEED=2``, +0.065 / +0.048 ns) and
       ``route_l1_r57`` (``PLACE_SEED=3``, +0.024 / +0.056 ns); reset bench
       runs
   * - G5
     - Revision B's sign-off setup was +0.028 ns: its rounding started from
       revision A's single-drive ripple sum, and 44 of its cells did not fit
       the freed rows beside the word register.
     - serious
     - The sum registers ahead of the word register leave the rounding a
       whole cycle in both revisions, so revision B's RTL differs from A only
       by the rounding and ``CTRL.round``, and the ECO adds only those.
     - Revision B's ECO on ``route_l1_r55`` (``eco_revb_r55``: 235 cells
       added, none moved; ``runs/eco_revb.rst``) and its whole sign-off,
       ``SIGNOFF PASS`` with +0.134 ns of setup (``runs/signoff_revb_r55.rst``)
   * - G6
     - The integration notes gave no clock insertion delay to balance the
       chip's tree against.
     - minor
     - ``doc/integration.rst`` gives the least, mean and greatest insertion
       of ``clk`` and ``pclk`` at each corner. The Liberty views' arcs
       include the tree: their ``in_valid`` setup and hold arcs equal the
       flat paths with the 5% derates within 1 ps, and the ``in_ready``
       clock-to-output arc equals the flat path without derates, which the
       notes tell the chip to derate at the top.
     - ``make view-clocks`` on the views of ``route_l1_r55`` and
       ``eco_revb_r55``
   * - G7
     - Revision B's ``[frozen]`` reason said that the sizing slid layout
       gates within their row, while the ECO moved none.
     - minor
     - The reason states what the ECO does: it adds the rounding and the
       new flop and removes the dead gates, and moves or resizes no cell of
       the layout.
     - Sign-off's ``frozen`` check of revision B
   * - G8
     - Nothing said where the 218.5 mW of revision A went.
     - minor
     - ``make power-report`` splits the workload power by clock tree,
       registers, SRAMs, logic, hold and delay cells and ties, and counts the
       hold and delay cells.
     - ``runs/power.rst``
   * - G9
     - From a clean checkout, ``make -k signoff-revb`` ended sign-off's
       design, bench, coverage, power and ir checks in ERROR: the patched
       testbench was made only by the ``revb-bench`` recipes.
     - serious
     - ``signoff-revb`` builds every file that its configuration names;
       revision B's RTL and testbench are committed sources in ``eco/revb/``,
       from which the patches are written, and ``eco/design_revb.json`` names
       only committed files.
     - From a clean clone of ``d3921d4``, ``make -k signoff`` and then
       ``make -k signoff-revb`` each ended ``SIGNOFF PASS``
       (``runs/signoff_r55.rst``, ``runs/signoff_revb_r55.rst``); the make
       recipe's comparison of the patched copies with ``eco/revb/``
   * - V1
     - ``pcd_lag`` squares its input in the cycle it arrives; moved east, the
       whitened samples cross at least 791 um of Metal5 over SRAMs, which
       could leave the lag paths near 0 ns.
     - serious
     - None needed as measured: on ``route_l1_r40`` and later runs the lag
       paths across the weak column are not among the worst paths.
     - Setup of the routed draws
   * - V2
     - Each reset stage is cleared straight from ``rst_n``, and sign-off's
       reset scheme lets the raw reset reach only synchronizer chains.
     - serious
     - None needed as measured: sign-off's crossings check passes with the
       stages listed under the core reset's entry (``route_l1_r43``).
     - Sign-off's crossings check
   * - V3
     - A spare group with one tie-low cell would drive 26 inputs against the
       fanout limit of 8.
     - serious
     - Three ties a group (two tie-low, one tie-high), none driving more than
       8 inputs.
     - Sign-off's electrical check
   * - V4
     - Constant spare outputs, unclocked spare flops and registers absent
       from the RTL could fail structure, constrained and equivalence.
     - serious
     - None needed as measured: structure, constrained and equivalence pass
       with the spares present (``runs/spares.rst``); the procedure for
       using a spare flop gives its clock, reset and scan connections.
     - Sign-off's structure, constrained, equiv and rtl checks
   * - V5
     - On a 180 um grid one weak channel always misses a grid row, so its
       middle lies 345 um from a group.
     - serious
     - Every channel and the band get their own line of groups.
     - ``make check-spares`` (farthest point under 195 um)
   * - V6
     - The plan's middle strip lands near 81% with the spares and the new
       registers, and the narrowed corridor drops its rows into the
       crowded band.
     - serious
     - The corridor keeps 20 um and no row, as the band's only way into the
       east strip (without it a ``scan_en`` net broke the slew limit on
       ``route_l1_r46``); the band routes at 79.8% (``route_l1_r55``). The middle strip's miss
       is listed (row G1).
     - ``scripts/check_floorplan.tcl`` on the routed layout
   * - V7
     - Widening the middle strip moves the weak column and the moment SRAMs.
     - minor
     - Stated: they stand 40.3 um further east; the strong column and the
       pins stay.
     - Specification and integration notes
   * - V8
     - One tree level gives only 0.13 to 0.19 ns of SRAM clock lead.
     - minor
     - The SRAM clocks hang three levels above their capture registers'
       leaf, as in release 1.1.
     - ``make clock-report-routed`` (SRAM lead)
   * - V9
     - Taps placed at sink centres follow the draw, and a top placed after
       placement displaces cells.
     - minor
     - None: the taps follow their region's sinks, and the levels of the top
       are fixed; the local trees and the gated trees vary with the draw.
     - Clock reports of the three draws
   * - V10
     - The recohere changes add exactly two cycles to the notch, not three.
     - minor
     - Stated. The record latency grows by one cycle (4,557), since the
       reset stage delays nothing in the datapath and the notch slack
       absorbs one.
     - Bench run ``workload`` (``FIGURE latency_cycles``)
   * - V11
     - The interface still said that logic leaves reset two edges after the
       port rises.
     - minor
     - ``doc/interface.rst`` states the third ``clk`` edge for the core.
     - Bench runs ``reset_core``, ``reset_both``, ``reset_input``
   * - V12
     - Two inverse transform paths stood at +0.127 and +0.133 ns in the flow.
     - minor
     - None in the RTL. The second draw of the flow of commit ``aef0450``
       (``route_l1_r53``) missed there by 22 ps in the flow, from
       ``u_twiddle_inverse2.out_im[0]`` into the inverse3 multiply's pre-add;
       the three draws of the committed flow meet (``route_l1_r55`` to
       ``route_l1_r57``). The path stays among the least margins.
     - Setup of the routed draws and sign-off
   * - V13
     - The plan named no scan chain or reset net for ``CTRL.round``.
     - minor
     - The ECO stage puts the new flop on the word register's clock leaf and
       scan chain; its reset is ``u_regs``' reset stage output.
     - ``make check-eco-site``; revision B's scan shift run
