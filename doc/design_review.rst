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
who had no part in it.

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
