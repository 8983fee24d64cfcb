Synthesis at one and two lanes
==============================

The first synthesis of the complete RTL was run at ``LANES`` = 2 and at
``LANES`` = 1, at the slow corner with registers kept and of the same polarity.
The figures below are from the RTL as it stood when both were run again with
cells named by unit. Logic cells leave out buffers and tie cells; area is
standard-cell area without the 2.50 mm2 of SRAMs.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 2
     - LANES = 1
   * - Cells (with 18 SRAMs)
     - 161,849
     - 99,952
   * - Logic cells
     - 157,260
     - 96,395
   * - Registers
     - 22,665
     - 19,924
   * - Standard-cell area
     - 2.461 mm2
     - 1.744 mm2
   * - Synthesis estimate of setup
     - missed by 0.06 ns
     - met by 0.10 ns

By unit (logic cells, area in um2):

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES = 2
     - LANES = 1
   * - ``u_notch``
     - 75,662 / 1,348,899
     - 44,642 / 946,516
   * - ``u_whiten_strong``, ``u_whiten_weak``
     - 15,816 + 15,287 / 351,500
     - 8,758 + 8,605 / 210,006
   * - ``u_lag_strong``, ``u_lag_weak``
     - 11,542 + 11,692 / 270,594
     - 6,395 + 6,251 / 159,177
   * - ``u_ingress``
     - 9,121 / 117,412
     - 5,012 / 67,679
   * - ``u_egress``
     - 6,537 / 101,773
     - 6,524 / 102,064
   * - ``u_regs``
     - 3,747 / 70,832
     - 3,713 / 70,241
   * - ``u_cube_strong``, ``u_cube_weak``
     - 1,190 + 2,584 / 128,052
     - 1,192 + 1,191 / 115,064
   * - ``u_centre``
     - 2,514 / 41,435
     - 2,532 / 41,352
   * - ``u_moment``, ``u_apb``, ``u_sched``, the rest
     - 1,568 / 30,745
     - 1,580 / 31,674

The planned size is about 110,000 cells. One lane (96,395 logic cells) lies
13,600 below it, two lanes (157,260) lie 47,300 above it and above the
150,000 cells that sign-off fits at 130 nm. By the rule of the design review
``LANES`` goes to the value nearer 110,000, which is 1. The notch path is half
of the cells at either width.

Equivalence
-----------

The ``LANES`` = 2 netlist of the first run was proved equal to the RTL
(exit 0, mode replace, both resets named, ``scan_en`` and ``test_mode`` held
at 0). The first try without the resets ended with no answer (exit 2). That
RTL's record memory in the egress could be read past its end, so the proof
took the RTL's x as don't care; the egress has since been rewritten with one
write port and a read by comparison. Each CI run now proves the current
synthesized netlist (exit 0 in run ``ci_l1``).

Open points for the RTL
-----------------------

- Synthesis warns that a choice ahead of a clear or a synchronizer's first
  register is built of gates: the ``test_mode`` multiplexer of the reset
  synchronizer, which can glitch when its select and an input change together.
  ``test_mode`` is static in functional use, so this is left as it is.

Synthesis at the RTL freeze
---------------------------

Run ``synth_l1_freeze`` is the synthesis of the frozen RTL (commit
``2bc5531``) at one lane, as ``make synth`` runs it. Against the first
synthesis the RTL gained the whitening operand stages, the open recohere sum
with its kept operand bits, the configuration lock and the tables beside their
users (the ingress's copy of the strong code table is 192 flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``synth_l1``
     - ``synth_l1_freeze``
   * - Cells (with 18 SRAMs)
     - 99,952
     - 99,173
   * - Registers
     - 19,924
     - 20,908
   * - Standard-cell area
     - 1.744 mm2
     - 1.769 mm2
   * - Standard-cell area with scan flops swapped in
     - 
     - 2.073 mm2
   * - Synthesis estimate of setup
     - met by 0.10 ns
     - met by 0.17 ns

At 62% starting utilization of the core less 2.501 mm2 of SRAMs and the
0.120 mm2 keep-out, and at 1.4:1 with the core 10 um inside the die, this
netlist gives a core of 2,892.00 x 2,060.10 um and a die of 2,912.16 x
2,082.78 um (6.065 mm2), which the floorplan stage draws. These are the
figures from which the outline is to be frozen in the limits.
