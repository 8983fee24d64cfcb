Spare cells, runs spares_r1 to spares_r3
========================================

The flow places 125 spare groups (1,500 cells, 20,866 um2) at the floorplan
stage (``doc/spares_draft.rst``). Each run below went from the floorplan
through the final stage with ``make final THREADS=4``, followed by
``make check-spares check-spares-test check-routed check-eco-site equiv scan
scan-test xreset-netlist`` and ``signoff run signoff/windhoek_pcd.toml -j 4
--only structure,electrical,slack,constrained,clocks,placement --out
build/signoff_spares``. The spares raise the floorplan's start utilization
from 63.2% to 63.9%, within the 64% that the floorplan check allows.

The first run lost the port buffers of ``apb_sel``, ``apb_enable`` and
``in_first``. The setup repairs of the tree and route stages took them out and
wired each port straight to a gate, which the electrical check fails::

    FAIL  electrical   18 of 19 items passed, 511 s
            fail port_buffers: 3 ports meet logic with no buffer or pad between: apb_enable, apb_sel, in_first

The port buffers are now ``dont_touch``. The second run then broke the
capacitance limit on two read data nets of moment bank 1. A middle strip
target that fell on the bank had put a group in the row right in front of its
pins, and the legalizer pushed the capture flops ``u_moment.capture[1][14]``
and ``[16]`` across the SRAM::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_moment.g_bank[1].u_sram.u_macro/A_DOUT[14] 83.32 fF (at most 64), u_moment.g_bank[1].u_sram.u_macro/A_DOUT[16] 71.42 fF (at most 64)

Groups now keep five rows clear above and below every SRAM. In the third run
the electrical check passes, and the tree misses the port skew at the ports
of ``clk``::

    fail port_skew/func/slow_1p08V_125C/clk: 1.0576 ns (at most 0.5), u_ingress.u_scode.read_data[0]$_DFF_P_/CLK at 3.561, mean 2.504; 31 of 914 port registers over

The spare flops are not on the tree, and the first two runs passed the same
check with the same groups in the west strip, so the miss is taken to be the
tree's draw on this placement. It was not worked on.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``spares_r1``
     - ``spares_r2``
     - ``spares_r3``
   * - Flow final setup / hold (ns)
     - +0.390 / +0.040
     - -0.030 / +0.049
     - +0.148 / +0.044
   * - Sign-off setup / hold (ns)
     - +0.473 / +0.037
     - +0.095 / +0.044
     - +0.284 / +0.014
   * - Crowded gcells, router markers
     - 985, 0
     - 4,146, 0
     - 4,152, 0
   * - ``check-spares``, farthest point
     - pass, 191.3 um
     - pass, 191.3 um
     - pass, 191.3 um
   * - ``check-spares-test``, farthest point
     - fails as it must, 247.5 um
     - fails as it must, 247.5 um
     - fails as it must, 247.5 um
   * - Equivalence with the RTL, scan, reset runs
     - pass
     - pass
     - pass
   * - Sign-off checks run
     - electrical fails (port buffers)
     - electrical fails (capacitance)
     - clocks fails (port skew)

Structure, placement, slack and constrained pass in all three, and no check
flags a spare cell, so the configuration has no entry for them.

On the release 1.2 floorplan
----------------------------

On ``route_l1_r49`` the check failed: the band under the weak column held
four groups over 784 um, and its rows under the 20 um gap beside the keep-out
lay 206.4 um from the nearest group (5 of 84,431 points beyond 195 um). A
slot now takes a group for every pitch of its length or part of one, which
gives 134 groups on ``route_l1_r52``, the farthest point at 189.2 um, and the
check still fails (208.8 um) with one channel group removed.
