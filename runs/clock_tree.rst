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
