Revision B
==========

Revision B rounds the weak samples half to even, with saturation, in the notch
output word register (``u_notch.g_stream[0].u_word``) when ``CTRL.round`` is
set. Revision A truncates there. The interface specification states the rule
and when a write of ``CTRL.round`` is refused. Revision A's RTL and testbench
stay as they are. Revision B's sources are whole copies of the files that
differ, in ``revb/``; the patches in this folder are written from them, and
make applies the patches to copies of ``rtl/`` and ``tb/`` and fails unless
the result equals ``revb/``. Both revisions build from one checkout.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``revb/rtl/``
     - Revision B's copies of the RTL files that differ from ``rtl/``:
       ``pcd_regs.sv`` (``CTRL.round``, one flop in ``u_regs``, and its
       refusal while enabled or busy), ``pcd_notch_word.sv`` (the rounding)
       and ``pcd_notch.sv`` and ``windhoek_pcd.sv``, which carry ``round``
   * - ``revb.patch``
     - The same change as a patch against ``rtl/``, written from ``revb/rtl/``
       by ``make revb-patch``
   * - ``revb/tb/windhoek_pcd_tb.sv``
     - Revision B's testbench, with the ``round`` run
   * - ``revb_bench.patch``
     - The same change against ``tb/windhoek_pcd_tb.sv``, written by
       ``make revb-patch``
   * - ``revb.mk``
     - Make targets, included from the top ``Makefile``
   * - ``design_revb.json``
     - Design description for sign-off, naming ``rtl/`` and the sources in
       ``revb/``
   * - ``pcd_notch_word_tb.sv``
     - Unit testbench of the word register
   * - ``revb_unit_faults.sed``
     - Faults that the unit testbench must catch, one ``sed`` expression a line

The sign-off configuration is ``signoff/windhoek_pcd_revb.toml``.

Rounding logic
--------------

The recohere's last addition ends at two 24-bit sum registers in the word
register unit (``sum_re`` and ``sum_im``), and the word register takes bits
20:5 of them. Revision B rounds there: the cycle from the sum registers to the
word register holds nothing in revision A but the truncation, so the rounding
and the clamp fit in it without help from the recohere's operands. For I and
Q alike, revision B adds one to bits 23:5 of the sum where the dropped bits
4:0 exceed a half, or equal it with bit 5 set, and clamps the result to the
16-bit range. The addition is one bit wider than bits 23:5, so that rounding
the largest sum up cannot wrap. ``round`` only selects between that result
and bits 20:5 of the sum, as in revision A, after the addition: where it
gated the increment's carry-in, synthesis put the whole ripple behind the
``CTRL.round`` flop, and the ECO on ``route_l1_r49`` missed setup by
0.265 ns in the flow (+0.031 ns with the select last).

The sum registers carry a keep attribute in both revisions. Revision A reads
only bits 20:5 of them, and without it synthesis would drop bits 4:0 and 23:21,
which the ECO must find in the routed revision A netlist.

Building and testing
--------------------

Run the targets from the repository root. ``REVB_BUILD`` is ``$(BUILD)_revb``
(``build/windhoek_pcd_revb``) unless you give it.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make revb-patch``
     - Writes ``revb.patch`` anew from ``revb/rtl/``
   * - ``make revb-rtl``
     - Copies ``rtl/`` to ``$(REVB_BUILD)/rtl``, applies ``revb.patch``,
       checks that every patched file equals its copy in ``revb/rtl/`` and
       writes ``$(REVB_BUILD)/rtl/files.f``, which names the copies
   * - ``make revb-unit``
     - Builds and runs ``pcd_notch_word_tb`` in Verilator and ends with
       ``UNIT PASS``
   * - ``make revb-unit-test``
     - Builds the unit testbench once on each faulty copy of the word
       register and passes only when every copy fails
   * - ``make revb-bench``
     - Copies and patches the testbench and runs all its runs in Verilator
       through ``tb/bench.mk``, in ``$(REVB_BUILD)/bench``
   * - ``make revb-bench-sim``
     - The same runs in the simulator, in four states
   * - ``make revb``
     - ``revb-unit``, ``revb-unit-test`` and ``revb-bench``

Revision B's sources are the files in ``revb/rtl/``. When you change one of
them, or when a file that it copies changes in revision A, edit the copy in
``revb/rtl/`` and run ``make revb-patch``. ``make revb-rtl`` fails while the
patch is stale.

Testbench
---------

Revision B's testbench is revision A's with these changes:

- ``CTRL`` has two read-write bits, so the register run expects 3 after a
  write of FFFFFFFF and 2 after a write of FFFFFFFE.
- ``+test=workload`` streams the weather case with ``CTRL`` = 3 and compares
  every record with ``expect_*_revb.hex``. It gives the throughput, latency
  and power figures of revision B.
- ``+test=round`` is new. It refuses a change of ``round`` while enabled and
  idle, then streams the rounding case with ``round`` clear, the rounding
  case and the fullscale case with ``round`` set, and the rounding case with
  ``round`` clear again, every record bit-exact. ``round`` is changed only
  while disabled and idle, once alone and once in the same write as
  ``enable``. In each case, writes that would change ``round`` are made
  halfway through the input (enabled) and after the last beat with
  ``enable`` cleared (busy): each ends with ``apb_slverr``, ``CTRL`` reads
  back unchanged and the records stay those of the setting in force. The run
  ends with ``rst_n`` while ``round`` is set, after which ``CTRL`` reads 0.

Every other run keeps ``round`` at 0 and checks revision A's records exactly.

The rounding case (``tests/cases/rounding``, written by
``model/gen_cases.py``) is built so that its weak records show the cut: the
notch passes a tone at bin 16 unchanged, and the recohere by pi/4 puts the I
and Q of each sub-gate in chosen classes of the five dropped bits (ties from
even and odd whole parts, each dropped bit alone above a tie, just below a
tie, whole values, values at the 16-bit limits and beyond them). Each sample
is about 10,000 LSB or more, so a change of one LSB in the samples of one
class changes the weak records. Every one of the model's faults of the
rounding (ties up, ties down, ties to odd, each dropped bit ignored, no
clamp, one-sided clamps, one axis not rounded) changes 9 to 32 of its 32 weak
records.

Unit testbench
--------------

``pcd_notch_word_tb`` drives the recohere sums of I and Q for one cycle and
other values in the next, since the sums are registered first, and checks the
word register after the second edge against values given in the testbench:
ties from even and odd values, just above and below a tie, each dropped bit
alone, negative values and ties, a carry through the kept bits, sums at and
beyond +32,767 and -32,768, and the largest and smallest sums, each with
``round`` clear and set, on I and on Q against another case, into either half
of the word while the other half holds. Then 20,000 random pairs, half of them
near a tie or the 16-bit limits, are checked against the rule of the interface
specification.
