Strips of release 1.2
=====================

Release 1.1's closing layout (``route_l1_r33``) routed with the middle strip
at 94.4% of its rows and the band under the weak column at 95.4%, while the
east strip held 45.6%. Revision B's ECO found its site 95% full, and the
second placement draw missed setup in the same strip. These runs moved units
and strip widths within the frozen die to bring every logic region toward
80% of its rows after routing. Densities are those of
``scripts/check_floorplan.tcl`` on the routed layout, fill excluded.

Runs
----

``route_l1_r40`` moves ``u_lag_strong`` and ``u_centre`` into the east strip
and narrows the corridor beside the keep-out from 60 to 20 um, on release
1.1's RTL and clock tree. The floorplan stage counts the nets from each unit
of a fenced strip to cells of another strip: 66 for ``u_lag_strong`` (the
whitened strong samples) and 98 for ``u_centre`` (the centre, the moment
writes and configuration). It routes with 0 router markers and +0.251 ns of
setup in the flow, with the lag paths across the weak column above that.

``route_l1_r41`` also moves ``u_whiten_strong`` east and shares the width of
the middle and east strips at equal density (east strip 470.9 um). Global
routing left an overflow of 12,933 (3,834 on ``route_l1_r40``), crowded at
the weak column's east mouths (x 2,397 to 2,426 um, y 1,303 to 1,360 um),
where the 256 strong read wires met the weak pass's own. Detailed routing
still had 17,488 violations in its sixth iteration after 15 minutes, and the
run was stopped. ``u_whiten_strong`` stays in the middle strip.

``route_l1_r42`` keeps ``route_l1_r40``'s units, drops the corridor (the
weak column's lowest channel opens above the keep-out, so nothing needs rows
beside it) and sizes the middle and east strips for equal density, counting
half of the channel halves to the middle strip. The east strip comes out at
its least width, the keep-out's 400 um. The pins are fixed where release 1.1
put them (``flow/windhoek_pcd/pin_places.tcl``), since the pin placer had
moved them with the strips. It routes with 1,493 crowded gcells (3,933 on
``route_l1_r33``) and 0 markers.

``route_l1_r43`` is ``route_l1_r42``'s floorplan with the RTL of release 1.2
(the unit reset stages, the recohere multiply in two stages, the sum
registers) and release 1.1's clock tree: setup +0.260 ns and hold +0.044 ns
in the flow, 1,350 crowded gcells, 0 markers. Sign-off's slack check passes
on it in every mode and corner, and its crossings check accepts the unit
reset stages under the core reset's entry. Its electrical check failed on
two port buffers that the tree stage's setup repair had removed and on the
unbuffered ``test_mode`` net to the reset bypass muxes (1.507 ns of slew),
both fixed in the flow since.

.. list-table::
   :header-rows: 1

   * - Region
     - ``route_l1_r33``
     - ``route_l1_r40``
     - ``route_l1_r42``
     - ``route_l1_r43``
   * - West strip
     - 71.1%
     - 68.1%
     - 70.7%
     - 70.1%
   * - Strong channels
     - 61.2%
     - 58.6%
     - 58.8%
     - 57.7%
   * - Middle strip
     - 94.4%
     - 82.3%
     - 81.7%
     - 82.3%
   * - Band under the weak column
     - 95.4%
     - 75.8%
     - 75.6%
     - 77.8%
   * - Corridor beside the keep-out
     - 51.8%
     - no rows
     - no rows
     - no rows
   * - Weak channels
     - 62.9%
     - 59.2%
     - 61.8%
     - 60.0%
   * - East strip
     - 45.6%
     - 68.4%
     - 73.2%
     - 72.1%
   * - Middle strip width (um)
     - 780.6
     - 821.0
     - 840.6
     - 840.6

What limits the middle strip
----------------------------

On ``route_l1_r40`` the middle strip held 1.28 mm2 of cells: 708,000 um2 of
notch registers (the transforms' delay storage and the centre alignment
delay), 283,000 um2 of notch logic, 133,000 um2 of ``u_whiten_strong``,
31,000 um2 of clock buffers, 29,000 um2 of repair buffers, 17,000 um2 of tie
cells and the registers and APB bridge. The notch path must stay beside the
weak column's west mouths, where it writes, and beside the strong column's
east mouths, where it reads, and moving the strong whitening out crowded the
weak column's mouths (``route_l1_r41``). The east strip cannot be narrower
than the keep-out. The middle strip therefore stays above 80% by about two
points before the designed clock tree and the spare cells.
