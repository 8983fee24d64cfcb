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
