Revision B
==========

Revision B rounds the weak samples half to even, with saturation, in the notch
output word register (``u_notch.g_stream[0].u_word``) when ``CTRL.round`` is
set. Revision A truncates there. The interface specification states the rule
and when a write of ``CTRL.round`` is refused. Revision A's RTL and testbench
stay as they are: revision B is built from copies of them with the patches in
this folder applied, so both revisions build from one checkout.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``revb.patch``
     - RTL change against ``rtl/``: ``CTRL.round`` (one flop in ``u_regs``,
       bit 1 of ``CTRL``), its refusal while enabled or busy, the rounding in
       ``pcd_notch_word``, and the recohere adder's operands brought out of
       ``pcd_cmul`` and ``pcd_notch_stream`` to it
   * - ``revb_bench.patch``
     - Testbench change against ``tb/windhoek_pcd_tb.sv``
   * - ``revb.mk``
     - Make targets, included from the top ``Makefile``
   * - ``design_revb.json``
     - Design description for sign-off, naming the patched copies
   * - ``pcd_notch_word_tb.sv``
     - Unit testbench of the word register
   * - ``revb_unit_faults.sed``
     - Faults that the unit testbench must catch, one ``sed`` expression a line

The sign-off configuration is ``signoff/windhoek_pcd_revb.toml``.

Rounding logic
--------------

The recohere's last adder (``in_re = shared - term_re + carry``, ``in_im =
shared + term_im + carry``, with a carry of -1 to 2 from the rounded-off bits)
is a ripple adder in revision A's layout, so its upper sum bits arrive too late
for an increment and a clamp behind them. Revision B therefore reads only the
sum's bits below ``SELECT`` (15), which arrive early, and adds the bits from
``SELECT`` up again from the operand registers (``shared_3``, ``re_3`` and
``im_3`` of ``u_recohere``), once for each carry into ``SELECT``:

- The low bits 14 to 5 are rounded with their own increment, which carries
  into bit 15 only where they are all 1. The run of ones is taken from bit 5
  up, in the order in which the ripple delivers the bits, two bits a step (the
  odd steps branch off the chain), so that the chain has five gates for ten
  bits and keeps up with the ripple; one gate a bit lagged behind it. The
  rounding joins each bit last, because an increment that starts from the
  rounding waits for every sum bit in turn.
- The generate of bit 14 is added into the upper copies, so that the carry
  left to select with is that of a two-operand sum, 0 or 1. That carry is the
  kept sum bit 15 XOR the operands' bit 15 XOR that generate. It is never 1
  together with the rounding's carry.
- The select takes the copy with a carry of 1 where either carry is 1. The
  clamp flags come from the two copies' bits 23 to 20, selected by the same
  carry, so no flag waits for a sum bit above 15.

The carry is kept sum bit 15 XOR an early term. In the layout, sum bit 15 is
itself an XOR of the ripple's carry into bit 15 and an early term, so the cone
planner (``scripts/eco_cones.py --reassociate``) joins the two early terms
first and lets the ripple's carry into the last XOR: the select then waits
for one XOR after the ripple in place of two. The equivalence check proves
the result like any other cone.

``(* keep *)`` holds the select's inputs (``carry``, ``below_carry`` and the
clamp flags). Without it, synthesis folds the selected upper bits back into the
kept sum bits, which the ECO would then take from the layout's slow ripple. It
also holds the run of ones, which synthesis would otherwise start from the
rounding again.

``SELECT`` trades cells against timing: a higher one builds fewer upper bits
twice but waits longer for the ripple. It must lie between 7 and 19. On the
routed layout of run ``route_l1_r29``, 15 balances the ripple against the
upper copies' own carry chains (``runs/eco_revb.rst``).

Building and testing
--------------------

Run the targets from the repository root. ``REVB_BUILD`` is ``$(BUILD)_revb``
(``build/windhoek_pcd_revb``) unless you give it.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make revb-rtl``
     - Copies ``rtl/`` to ``$(REVB_BUILD)/rtl``, applies ``revb.patch`` and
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

The RTL patch is made with ``diff -u`` against ``rtl/``. When a file that it
touches changes in revision A, make the patched copy again by hand and write
the patch anew, for example::

   diff -u --label a/rtl/pcd_regs.sv --label b/rtl/pcd_regs.sv rtl/pcd_regs.sv NEW/pcd_regs.sv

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

``pcd_notch_word_tb`` drives the recohere sums of I and Q, with the adder's
operands split from each sum in four ways (all in one operand; a random shared
term and carry; the low bits of both operands set, up to bit 6 to 20, with the
largest carry, so that the carry out of those bits is 2; the shared term all
ones with the smallest carry), and checks the word register after each edge
against values given in the testbench: ties from even and odd values, just
above and below a tie, each dropped bit alone, negative values and ties, the
carry into bit 14, sums at and beyond +32,767 and -32,768, and the largest and
smallest sums, each with ``round`` clear and set and with each split, on I and
on Q against another case, into either half of the word while the other half
holds. Then 20,000 random pairs, each with a random split, half of them near a
tie or the 16-bit limits, are checked against the rule of the interface
specification.
