Whitening timing after the clock tree
=====================================

The clock tree stage of a clean clone missed setup where run ``cts_l1`` had
met it on an earlier netlist, so hold repair was also held back. Three runs,
each synthesis to clock tree from a clean build on 8 threads, settled it by
two RTL changes in ``pcd_whiten``.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Placed WNS (ns)
     - Tree WNS (ns)
     - Tree hold WNS (ns)
     - Hold cells
   * - ``cts_l1_clean``
     - record FIFO with one write port
     - +0.157
     - -0.132
     - -0.292
     - 243
   * - ``cts_l1_white_pipe``
     - whitening operands, products and sum in their own stages
     - +0.348
     - -0.933
     - +0.100
     - 12,494
   * - ``cts_l1_white_strobe``
     - whitening read strobe registered beside the multipliers
     - +0.347
     - +0.030
     - +0.100
     - about 12,500

The first run's worst path ran from ``u_whiten_weak.step`` to
``u_whiten_weak.g_lane[0].scaled_q[16]``, slack -0.132 ns: the coefficient
select, four 12 x 16 products and their sum stood in one stage. With setup
missed, hold repair inserted only 243 cells and left 2,671 ends failing. The operands, the products and the sum now have a stage each.

The second run met that path, but the tree then exposed the weak pass's read
valid, which ``u_sched`` in the middle strip fanned out to the 256 read-hold
enables of ``u_whiten_weak`` in the east strip, across the weak column: the
worst path ran from ``u_sched.weak_valid_delay[2]`` to
``u_whiten_weak.pulse_now[95]``, slack -0.941 ns.

The cube holds a read's words until its next read, at least one frame later,
so ``pcd_whiten`` now registers only the strobe and the gate information and
takes the words one cycle later. Each change cost one cycle of latency
(``FIGURE latency_cycles`` 4,603 to 4,606), and the bench and coverage passed
after each.

Not checked here: routing, which still overflows (``route_l1``), and the
clock slew at the typical corner.
