Placement
=========

Placement runs from the floorplan through the power grid, a first global
placement, scan stitching, the ``scan_en`` tree, timing-driven placement,
repair and legalization. The figures are at the slow corner with 5% derates
and 230 ps of setup uncertainty, on estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - ``place_l2_repair_fanout``
     - ``scan_en`` buffered by the repair, no setup repair
     - -2.046
     - -1525.0
   * - ``place_l2_scan_tree``
     - own ``scan_en`` tree, setup repair
     - -0.410
     - -0.7
   * - ``place_l2_platform_lef``
     - the platform's LEF files
     - -1.207
     - -3.4
   * - ``place_l2_fenced_a``
     - strips fenced, setup repaired before legalizing
     - -5.366
     - -341.4
   * - ``place_l2_fenced``
     - setup repaired after legalizing, moment SRAMs moved
     - +0.088
     - 0.0
   * - ``place_l1``
     - ``LANES`` = 1, the same flow, corridor beside the keep-out
     - +0.299
     - 0.0

The scan enable
---------------

The first placement missed by 2.05 ns, and most failing ends were ``SCE``
pins: the repair had buffered ``scan_en`` as a chain 47 buffers deep, 5.3 ns
long, behind a 3 ns input budget. The flow now builds the tree itself, eight
loads a buffer by location (2,770, 347, 44 and 6 buffers at two lanes), and
``scan_en`` counts from the clock edge in the flow's functional timing.
Sign-off holds it by case analysis in both modes.

The platform's LEF
------------------

The early sign-off run could not read the placed DEF::

    [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
    [ERROR ODB-0421] DEF parser returns an error!

Sign-off reads the flow platform's technology LEF, whose Top via rules have
other names than the kit's. The layout now reads the platform's technology,
cell and 512x64 SRAM LEFs, and the kit's LEF only for the 256x32 SRAM, which
the platform lacks.

Fences and repair order
-----------------------

Without fences the placer put 26,000 notch-path cells in the east strip and
the weak pass and egress in the middle strip. Fencing the west strip to the
ingress and the east strip to the weak pass and egress, each with its half of
the neighbouring column's end rows, follows the plan, but the first fenced run
missed by 5.4 ns: legalizing inside the fences moved cells up to 660 um after
the setup repair, leaving single ``buf_1`` and ``a22oi_1`` cells on 1 to 2 mm
wires (``u_cube_weak.select_half`` to ``u_whiten_weak.pulse_next``). Setup is
now repaired after legalizing. The moment SRAMs had stood in the middle of the
strip, 1 mm from the egress (``u_moment.held_parity`` to
``u_egress.product_high``, -5.2 ns); they now stand beside the weak column,
below its first channel, where they block no channel mouth. An earlier place
against the weak column, stacked, blocked the first channel's west mouth and
global routing overflowed there (8,992 gcell edges, worst near
(1930, 302) um).

Result at one lane
------------------

The die is 2,896.3 x 2,071.4 um (1.398:1). Start utilization is 62.0% and
placed utilization 65.8% by ``scripts/check_floorplan.tcl``, which passes. The
strips are 49.4, 785.4 and 460.3 um wide, at 51.7%, 80.1% and 35.7% of their
room with their share of the column end rows and channel halves. The east
strip holds the 400 um keep-out and a 60 um routing corridor beside it, since
without the corridor the keep-out closed the weak column's first east mouth
and global routing failed there (``route_l1_nocorridor``). So the middle strip
is 223 um short of the 65% limit, and global routing now fails over the strong
column beside it (``route_l1``). The picture is ``doc/placed.png``.

Worst setup ends at one lane (+0.299 ns): ``u_whiten_strong.out_samples`` to
``u_lag_strong.beat_power`` (a square and a sum), then the weak SRAM reads
into ``u_cube_weak.capture`` (+0.347 ns). At two lanes (+0.088 ns):
``u_moment.capture`` to ``u_egress.product_high`` and ``u_regs.leak_a1`` to
``u_egress.product_low``, a multiply by a register-file coefficient in one stage.

Early sign-off passes ``lock``, ``constrained``, ``exceptions`` and ``sdc``
(SIGNOFF PARTIAL) with port budgets added for the scan ports in both modes and
for the functional ports in shift mode. Without them ``sdc`` fails::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 3] ns as written at slow_1p08V_125C)
    fail input_delay/shift: apb_addr[10], ... no [[timing.port]] gives input_ns
