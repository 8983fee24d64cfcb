Transition limit (electrical)
=============================

The constraints limit data transitions to 1.0 ns in both modes. The whole
sign-off of run ``route_l1_r12`` counted 1,641 pins over that limit at the
slow corner (272 at typical, 21 at fast), the worst at 2.93 ns. Run
``route_l1_r29`` (flow of commit ``5390b7d``) has none.

Cause
-----

Two causes lay behind the misses, and the flow saw only the smaller one.

Synthesis ties the unused reset pins of about 20,000 flops (every scan flop
of the library has ``RESET_B``) to one tie-high net. The placement repairs
buffered that net for fanout and length into a forest of 3,534 tie cells and
4,391 buffers and inverters over 7,909 constant nets, 762 of them longer than
200 um of half perimeter. A constant net has no timing arc into it, so the
flow's timer gives its pins no transition, and no repair sees them. Sign-off
times the buffers' outputs all the same. On a trial of ``route_l1_r12``'s
layout with the repair round given two rounds and a 20% margin, 1,125 of the
1,629 pins over the limit at slow were such reset pins, and the rest were
mostly on the forest's buffers::

    fail slew/func/slow_1p08V_125C: 1629 pins over; worst
        u_lag_weak.beat_power[19]$_DFF_P_/RESET_B 2.4 ns (at most 1)

The other misses were on timed nets: the setup and hold repair after global
routing added buffers and nothing repaired transitions after it, and the
repair round on the routed wires judged on nominal capacitance, 12% under
sign-off's slow corner, so both of its rounds were undone (``RCX-0912``).

Fix
---

* Placement replaces the forest once the cells are legal: each group of up to
  8 constant inputs of one value, one fence and one 25 um square gets a tie
  cell at its centre (``spread_ties`` in ``flow/windhoek_pcd/place.tcl``).
  On ``route_l1_r29`` 7,908 cells went and 5,561 ties came in for 23,638
  inputs. Done after the first global placement instead (run
  ``route_l1_r28``), the change drew another placement, whose setup after
  global routing stood at -2.08 ns on the path from ``u_centre.out_valid``
  to ``u_egress.rec_data[66]``, and that run was stopped.
* The route stage repairs transitions with 20% of the limit in hand after its
  setup and hold repair.
* The final stage extracts as sign-off does and mends transitions (10% in
  hand), setup (under 0.05 ns) and hold (0.01 ns) in up to three rounds,
  routing every net of a changed or moved cell again to no router marker.

Two trials of the mending set its limits. A hold margin of 0.03 ns put 308
buffers in for 2 endpoints, and the router stopped at 58 markers in the weak
channels' west mouths (``more nets than tracks`` at (1654, 1383) um). A round
that repaired transitions without setup put four buffers on the reset tree's
long chain and cost its recovery check 0.8 ns (-0.738 ns into
``u_ingress.u_scode.memory``).

Result
------

::

    run                                    slow    typical  fast   setup     hold
    route_l1_r12, whole sign-off           1,641   272      21     +0.162    +0.045
    route_l1_r12, round with margins       1,629   270      16     not run   not run
    route_l1_r29, one mending round        7       0        0      +0.116    +0.034
    route_l1_r29                           0       0        0      +0.153    +0.034

Pins over 1.0 ns by corner in ``func`` (``shift`` gives the same counts), and
worst slack in ns, from ``signoff run --only electrical,slack,antenna`` apart
from the first row. Mending rounds of ``route_l1_r29``, from the final
stage's log::

    round 1: 24 transition misses, setup +0.143 ns, hold -0.005 ns; 276 cells changed or moved, 524 nets routed again
    round 2: 12 transition misses, setup +0.045 ns, hold +0.038 ns; 71 cells changed or moved, 122 nets routed again
    round 3: 0 transition misses, setup +0.061 ns, hold +0.038 ns

Global routing also gained: 7,671 crowded gcells against 11,573 on
``route_l1_r12``, and detailed routing reached no marker in 15 minutes
against 26 (``runs/routing.rst``).
