Clock tree
==========

The tree is built with leaves of eight, as the library's fanout limit binds
clock nets. The SRAM clock pins are taken off ``clk`` while it is built and
joined some levels above the leaf of their capture registers, so that they
lead them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Levels
     - Latency (ns)
     - WNS (ns)
     - Hold cells
   * - ``cts_l2_d100``
     - buffers 100 um apart, SRAM clocks one level ahead
     - 53
     - 6.48 to 6.55
     - -0.307
     - 16,200
   * - ``cts_l2_d200``
     - buffers 200 um apart
     - 36
     - 5.04 to 5.08
     - -0.141
     - 14,800
   * - ``cts_l2``
     - SRAM clocks two levels ahead
     - 36
     - 5.04 to 5.08
     - +0.071
     - 14,100
   * - ``cts_l1``
     - one lane, fenced placement with the corridor
     - 40
     - 4.94 to 5.12
     - +0.031
     - 12,922

Hold is met at the fast corner with 0.1 ns of margin in every run, but at a
high price: 10,000 to 12,000 delay cells stand in chains of about ten in front of
the 1,250 SRAM data, address and enable pins, as the SRAM input hold of about
1 ns at the slow corner asks (design review L4). The tree builder reports the
tree as very deep because the SRAM columns leave no rows for its
buffers across them. At one lane the skew is 176 ps and the slowest register
clock slew 175 ps, both to be brought down before routing; sign-off allows
150 ps of slew at the typical corner.

Release 1.2: the designed tree
------------------------------

Release 1.1's tree came from the tree builder's stock settings: 14 to 19
levels on ``route_l1_r33`` and 24 to 37 on other draws, 2.621 to 3.160 ns of
insertion and 0.539 ns of skew at the slow corner. On the release 1.2
floorplan with that tree (``route_l1_r43``) the estimate at the tree stage
gave 23 to 28 levels, 3.599 to 4.137 ns and 0.538 ns.

The designed tree (``flow/windhoek_pcd/cts.tcl``, the specification's clock
tree section) puts a fixed top of four ``buf_16`` levels from the pin to one
tap per region tile, channel, band and clock gate, and balances the taps with
delay chains. Figures at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Wires
     - Levels
     - Insertion (ns)
     - Skew (ns)
     - SRAM lead (ns)
   * - ``route_l1_r43`` (stock tree)
     - estimate at the tree stage
     - 23 to 28
     - 3.599 to 4.137
     - 0.538
     - 0.368 to 0.656
   * - ``route_l1_r44`` (designed, SRAM two levels up)
     - estimate at the tree stage
     - 12 to 16
     - 2.355 to 2.555
     - 0.201
     - 0.151 to 0.249
   * - ``route_l1_r52`` (designed, SRAM three levels up)
     - routed and extracted
     - 11 to 14
     - 2.087 to 2.566
     - 0.479
     - 0.023 to 0.362

The routed skew is more than twice the estimate on which the taps were
balanced, and at the typical and fast corners the two moment SRAM clocks lag
their bank registers (-0.054 and -0.073 ns), which ``signoff/pending`` lists.
Insertion stays above the 2.2 ns aimed at, since the top takes 1.0 to 1.1 ns
before the taps. Setup in the flow fell from +0.260 ns (``route_l1_r43``) to
+0.065 ns (``route_l1_r44``): the input ports now see a shorter capture
insertion, and the tree no longer spends skew on the worst paths. Balancing
the taps on extracted wires and hanging each SRAM from the tap that clocks
its bank registers are the next steps.

Leaves of seven sinks
---------------------

On ``route_l1_r52`` every one of the 19 clock leaves that drive the output
word register held 8 sinks, so revision B's new flop had no leaf to join and
the revision B site check failed in CI's build of that draw. The tree builder
now clusters at most 7 sinks a leaf, one below the library's fanout limit, so
that every leaf takes one more flop. The tree of the default draw grew from
4,031 to 4,412 cells, and the clock power at the typical corner stayed at
61 to 62 mW (62.1 mW on ``route_l1_r52``). Figures from the clock report of
each routed draw:

.. list-table::
   :header-rows: 1

   * - Run
     - Levels
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - SRAM lead, slow / typical / fast (ns)
     - Clock power, typical
   * - ``route_l1_r55`` (default draw)
     - 11 to 15
     - 2.120 to 2.535
     - 0.415
     - 0.178 / 0.056 / 0.011 at least
     - 61.3 mW, 6.3%
   * - ``route_l1_r56`` (``PLACE_SEED=2``)
     - 12 to 15
     - 2.255 to 2.666
     - 0.410
     - 0.073 / -0.035 / -0.065 at least (moment SRAMs)
     - 62.2 mW, 6.4%
   * - ``route_l1_r57`` (``PLACE_SEED=3``)
     - 10 to 14
     - 2.037 to 2.481
     - 0.444
     - 0.181 / 0.053 / -0.004 at least (strong banks 2 and 6)
     - 61.7 mW, 5.9%

The draw that is signed off has no SRAM clock lag at any corner, but the
other two do, by up to 65 ps at the fast corner, and the levels still differ
from draw to draw by one or two, because the tree builder sets the depth of
each local tree from where placement put the sinks. The skew aim of 0.25 ns
and the insertion aim of 2.2 ns are missed on every draw;
``signoff/pending`` lists them.
