Core clock distribution
-----------------------

The core clock ``clk`` is built in two parts. A fixed top carries the clock
from the west-edge pin to one tap in each region of the floorplan, and the
tree builder grows a local tree of at most 8 sinks a buffer below each tap.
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
(the column width, 790 um). 2,048 is four levels of eight below the tap with
the leaves about seven full. A strip as one tap gave trees 10 to 19 levels
deep, because its sinks spanned 2,060 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks (draw 1)
     - Tiles
     - Sinks a tap
   * - West strip, 70 x 2,060 um
     - 455
     - 1 x 3
     - about 152
   * - Strong channels
     - 342 to 718
     - 4 taps
     - 342 to 718
   * - Middle strip, 780 x 2,060 um
     - 12,856
     - 2 x 4
     - about 1,607
   * - Band under the weak column
     - 1,001
     - 1
     - 1,001
   * - Weak channels
     - 348 to 417
     - 4 taps
     - 348 to 417
   * - East strip, 460 x 1,770 um
     - 2,160
     - 1 x 3
     - 720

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
chain's cells are only estimated. On draw 1 the first round added 49 cells
and the second 18, and the taps' mid-range arrivals came within 0.15 ns of
each other.

The fences of the west and east strips are taken down while the trees are
built, because the tree builder keeps its cells out of a fence, open or not.
They are put back afterwards, with every tree cell inside them as a member.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are held off the tree while it is built, then each is
joined to the clock net two levels above the leaf of its capture registers.
That gives a lead of about two buffer stages over the bank registers. The
SRAM never lags them.

Results
~~~~~~~

Measured by ``make clock-report`` on each draw's ``5_cts.def``, with wires
estimated from placement and no derates. These are estimates until the
routed report (``make clock-report-routed``) confirms them.

.. list-table::
   :header-rows: 1

   * - Figure (``clk``)
     - Draw 1 (default)
     - Draw 2 (``PLACE_SEED=2``)
     - Draw 3 (``PLACE_SEED=3``)
   * - Levels, port to register
     - 11 to 13
     - 20 to 24
     - 13 to 15
   * - Insertion at slow (ns)
     - 2.139 to 2.418
     - 3.208 to 3.465
     - 2.379 to 2.568
   * - Skew at slow, typical, fast (ns)
     - 0.279, 0.228, 0.197
     - 0.257, 0.171, 0.147
     - 0.189, 0.129, 0.107
   * - SRAM lead at slow (ns)
     - 0.199 to 0.253
     - 0.161 to 0.288
     - 0.197 to 0.237
   * - Clock tree power at typical
     - 5.9%
     - 6.2%
     - 6.3%

The power share takes clocks toggling every cycle and other inputs at 0.1
transitions a cycle, without simulation activity.

Note that the latest branch sets the insertion of every tap. On draws 2 and 3
that is the tree behind the ``u_whiten_strong.u_coef`` gate, whose 192
registers are placed as far as the corridor beside the keep-out. On draw 2
the tree builder made it 16 levels deep (3.6 ns), and the balancing padded
every tap to meet it.
