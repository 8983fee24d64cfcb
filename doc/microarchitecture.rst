Windhoek-PCD microarchitecture
==============================

This document fixes how the units of ``windhoek_pcd`` meet: the shared time
base, the cube access slots, and the ports of the units that are written
apart from their neighbours. The function of every unit is given bit-exactly
in ``interface.rst``.

Time base
---------

The datapath handles ``LANES`` samples a cycle at every stage, so its size
follows ``LANES``. The derived constants are:

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - At two lanes
     - Meaning
   * - ``FRAME``
     - 8 / LANES
     - 4
     - cycles between four-bank reads of one pass
   * - ``SLOT``
     - 16 x FRAME
     - 64
     - cycles of one gate in a pass
   * - ``PERIOD``
     - 32 x SLOT
     - 2,048
     - cycles of one segment in a pass

``u_sched`` owns a free-running counter ``phase`` that counts 0 to
``SLOT - 1`` and resets to 0. Every other unit that needs the time base takes
``phase`` from it. Gate slots of the strong pass begin where ``phase`` is 0.

Strong pass
-----------

The strong pass of a segment reads strong half ``h`` gate by gate. A gate slot
of gate ``g`` issues read ``f`` (0 to 15) where ``phase == FRAME*f``, to all
four banks of the half at address ``16g + f``. The cube returns the four words
four cycles later, so the strong read data is valid ``FRAME*f + 4`` cycles
after the slot start (at two lanes, read 15 arrives in the first cycle of the
next slot). Each bank's read data goes straight into a capture register in
front of its pins. Banks ``k`` and ``k + 4`` share channel ``k``, and the word
of the half that was read is registered once more in that channel
(``g_pair[k].half_word``), so only 64 bits of each pair leave the channel at
its east mouth. A slot in which no gate can start (no segment, or no
record FIFO entry free) carries no reads, and the pipelines behind it see no
valid data for that slot. They never stall.

``u_sched`` starts a gate slot only after reserving one record FIFO entry
for that gate's strong record. It hands strong half ``h`` back to the ingress
during the last gate slot, early enough that the ingress's first writes land
after the pass's last read of the half and late enough that they never meet a
read of the pass. This keeps the segment period at exactly ``PERIOD`` with
beats offered back to back.

The strong whitening takes each gate's tag from the ingress's tag register of
the half with the gate's first read data, at ``phase == 4``. The release
comes at ``phase == 15*FRAME - 4`` of the last gate slot, and the next
segment's first beat can replace that tag one cycle later, so the last gate
takes its tag 113 cycles before it can change at one lane (53 at two lanes).
The strong record of that gate leaves later than the next segment's first
beat, so the tag must never be read back from the ingress after the gate's
first read. An assertion in ``u_sched`` holds the release after the last
gate's first read data.

Word and bank order
~~~~~~~~~~~~~~~~~~~

A 64-bit cube word holds two adjacent sub-gates ``2k`` and ``2k+1`` of one
gate and pulse: bits 15:0 I and 31:16 Q of sub-gate ``2k``, bits 47:32 I and
63:48 Q of sub-gate ``2k+1``. Bank ``{p[0], k}`` of a half (0 to 3) holds
pulse ``p`` at address ``16g + p[4:1]``. Half 0 is banks 0 to 3 of a cube,
half 1 is banks 4 to 7.

The four words of a read are passed on as one 256-bit bus, bank 0 in bits
63:0: pulse ``2f`` sub-gates 0 and 1, pulse ``2f`` sub-gates 2 and 3, pulse
``2f+1`` sub-gates 0 and 1, pulse ``2f+1`` sub-gates 2 and 3.

Weak pass and weak-cube slots
-----------------------------

The recohere forms each of its three 25 x 16 real products in two stages:
partial products over the coefficient's unsigned low byte and signed high
byte, registered, then their sum. Its last addition ends at two 24-bit sum
registers in the word register unit (``u_word.sum_re`` and ``u_word.sum_im``),
and the word register takes bits 20:5 of them, so its input is only the
truncation. Bits 4:0 and 23:21 of the sums are read by nothing in revision A,
but revision B rounds and saturates from them, so the sum registers carry a
keep attribute and stay whole in the netlist.

The notch pipeline is timed by the constants below, in ``pcd_notch``. The
alignment delay holds the kernel's first decision on a gate's centre at
``SLOT + 34`` cycles after the slot start, plus one cycle where needed so that
every weak word completes on an even phase.

.. list-table::
   :header-rows: 1

   * - Constant
     - Meaning
     - One lane
     - Two lanes
   * - ``SHORT``
     - Complex multiply of the forward stages 0 and 1
     - 3
     - 3
   * - ``WIDE``
     - Split complex multiply of the inverse stages 3 and 4
     - 4
     - 4
   * - ``OCTANT``
     - Octant rotation
     - 3
     - 3
   * - ``RECOHERE``
     - Recohere input to the word register's input (two product stages,
       the carry split, the sum registers)
     - 5
     - 5
   * - ``ALIGN``
     - Alignment delay ahead of the forward transform
     - 34
     - 28
   * - ``TO_KERNEL``
     - Forward transform input to the kernel
     - 121
     - 65
   * - ``TO_WORD``
     - Kernel to the word register's input
     - 141
     - 79
   * -
     - Strong read 0 of a gate to its first weak-cube write
     - 298
     - 174

``u_notch`` writes the weak half of the segment's parity gate by gate and
pulses ``gate_done`` when the last word of a gate has been presented to the
cube. The weak pass may read gate ``g`` from the next cycle on, once it has
reserved a record FIFO entry for the gate's weak record. It reads the 16
addresses of the gate in 16 consecutive frames, one read where
``phase % FRAME == 1``. ``u_notch`` presents writes only where ``phase`` is
even, so reads and writes never meet on a bank.

Moment store
------------

``u_moment`` takes the strong result of each gate from ``u_centre`` and
writes it to the moment bank of the segment's parity, four 32-bit words at
address ``8g`` to ``8g + 3``: ``r0``, ``r1_re`` and ``r1_im`` (each
sign- or zero-extended) and ``{11'b0, centre, tag}``. Writes happen only
where ``phase`` is even and reads only where it is odd. The weak pass reads
the four words of gate ``g`` back for the weak record.

Record FIFO
-----------

``u_egress`` holds eight record entries. An entry is reserved before the
reads of its gate are issued, and filled when the record completes. A
reserved entry is filled within ``SLOT + 64`` cycles whatever the other pass
and ``rec_ready`` do, so no reservation waits on another and the passes
cannot deadlock.

Configuration tables
--------------------

Each configuration table is held beside the logic that reads it. The
register block sits in the middle strip, and a table bus of 192 bits from
there to a unit beyond an SRAM column would fill the column's channels,
whose two mouths are the only way through. Only a narrow write bus (one
strobe per table, a 5-bit index and the 32-bit write data) and a narrow
read-back value from each table cross the columns.

.. list-table::
   :header-rows: 1

   * - Register
     - Held in
     - Strip
     - Read by
   * - ``SCODE``
     - ``u_regs.u_scode``, copy in ``u_ingress.u_scode``
     - middle, west
     - ``u_notch``, ``u_ingress``
   * - ``WCODE``
     - ``u_regs.u_wcode``
     - middle
     - ``u_notch``
   * - ``SWHITE``
     - ``u_whiten_strong.u_coef``
     - middle
     - ``u_whiten_strong``
   * - ``WWHITE``
     - ``u_whiten_weak.u_coef``
     - east
     - ``u_whiten_weak``
   * - ``LEAK``
     - ``u_egress.u_leak``
     - east
     - ``u_egress``

``SCODE`` is read both by the notch path in the middle strip and by the
ingress in the west strip, behind the strong column. The ingress therefore
holds its own copy, which takes every ``SCODE`` write and has the same reset
as the copy in ``u_regs``, so the two are always equal. Reads of ``SCODE``
return the copy in ``u_regs``.

A write lands in the table in the cycle in which ``pcd_regs`` starts the
request. For a read, the table loads the entry named by the index into its
read-back register in that cycle (strobe ``table_read``), and ``pcd_regs``
takes the answer from that register one cycle later. The index is the
request's word address, which ``pcd_apb`` holds from before the request until
its end. The read-back register is clocked by ``clk``, not by the table's
gated clock, so every read-back path that crosses a column starts at a flop
beside its table.

Every table is a ``pcd_table #(ENTRIES, WIDTH, RESET)``. Its clock is gated
by ``pcd_clock_gate`` and ticks only for a write and in reset, and the
table resets asynchronously to ``RESET``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - Opens the clock gate during scan shift
   * - ``write``
     - in
     - 1
     - One-cycle strobe, already decoded from the address
   * - ``index``, ``data``
     - in
     - log2(ENTRIES), WIDTH
     - Entry written and its value
   * - ``values``
     - out
     - ENTRIES x WIDTH
     - All entries, entry 0 in the low bits
   * - ``read``
     - in
     - 1
     - Loads ``read_data`` from entry ``read_index``
   * - ``read_index``
     - in
     - log2(ENTRIES)
     - Entry read back (1 bit when ``ENTRIES`` is 1)
   * - ``read_data``
     - out
     - WIDTH
     - Entry ``read_index`` as it was in the last cycle with ``read`` high

Unit ports
----------

All units take ``clk`` and ``rst_n`` (the unit's own core reset, active
low, asynchronous assertion). Each unit's reset comes from its own
``pcd_reset_stage`` (``u_reset_<unit>``, for example ``u_reset_notch``): one
flop beside the unit, cleared by the ``rst_n`` port and loaded from the core
reset synchronizer, so every unit leaves reset on the same edge, one after the
synchronizer, and the only path across the die is a one-cycle data path into
each stage. In test mode the stage passes the port through. ``pcd_apb``
synchronizes the reset of ``u_regs`` as its ``core_rst_n``.

Units that hold a configuration table also take ``scan_en``. Buses below are
packed, element 0 in the low bits. ``INFO_W`` is a parameter carried through a
unit unchanged.

``pcd_whiten #(LANES, INFO_W)``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``in_valid``
     - in
     - 1
     - Four words of one read, at most one every ``FRAME`` cycles
   * - ``in_first``, ``in_last``
     - in
     - 1
     - Read 0 and read 15 of a gate
   * - ``in_words``
     - in
     - 256
     - The read, bank order above, held until the next read
   * - ``in_info``
     - in
     - INFO_W
     - Held with ``in_first``
   * - ``coef_write``
     - in
     - 1
     - Write strobe of the trip's matrix
   * - ``coef_index``, ``coef_data``
     - in
     - 4, 12
     - Entry ``4r+c`` and the value of ``W[r][c]``
   * - ``coef_read``
     - in
     - 1
     - Loads ``coef_read_data`` from entry ``coef_read_index``
   * - ``coef_read_index``
     - in
     - 4
     - Entry ``4r+c`` read back
   * - ``coef_read_data``
     - out
     - 12
     - ``W[r][c]`` of ``coef_read_index``, registered one cycle after
       ``coef_read``
   * - ``out_valid``
     - out
     - 1
     - ``LANES`` whitened samples
   * - ``out_first``, ``out_last``
     - out
     - 1
     - First and last output cycle of the gate
   * - ``out_pulse``
     - out
     - 5
     - Pulse of the samples
   * - ``out_sub``
     - out
     - 2
     - Sub-gate of lane 0; lane ``k`` is ``out_sub + k``
   * - ``out_samples``
     - out
     - 32 x LANES
     - ``{Q, I}`` per lane
   * - ``out_sat``
     - out
     - 1
     - Any value of this cycle was clamped
   * - ``out_info``
     - out
     - INFO_W
     - The gate's ``in_info``, valid through the gate

Output order is pulse-major, then sub-gate: eight samples per read in
``8 / LANES`` valid cycles, which need not be consecutive. The first output
of a read follows it within 12 cycles, and a new read can be taken every
``FRAME`` cycles.

``pcd_lag #(LANES, INFO_W)`` takes the whitening outputs (``in_`` in place of
``out_``) and gives one result per gate, at most 8 cycles after the gate's
last input:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``out_valid``
     - out
     - 1
     - One cycle per gate
   * - ``out_r0``
     - out
     - 22
     - ``R0 >> 17``
   * - ``out_r1_re``, ``out_r1_im``
     - out
     - 22
     - ``R1 >> 17``
   * - ``out_sat``
     - out
     - 1
     - OR of ``in_sat`` over the gate
   * - ``out_info``
     - out
     - INFO_W
     - The gate's ``in_info``

``pcd_centre #(INFO_W)`` takes a lag result (``in_valid``, ``in_r0``,
``in_r1_re``, ``in_r1_im``, ``in_sat``, ``in_info``) and gives it back with
``out_centre`` (5 bits) a fixed number of cycles later, at most 4.

``pcd_notch #(LANES)``

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``phase``
     - in
     - log2(SLOT)
     - Time base
   * - ``sr_valid``, ``sr_first``, ``sr_last``
     - in
     - 1
     - Strong read data valid, read 0, read 15, four cycles after the read
   * - ``sr_words``
     - in
     - 256
     - Strong read data
   * - ``sr_gate``, ``sr_half``
     - in
     - 5, 1
     - Gate and segment parity, held with ``sr_first``
   * - ``scode``, ``wcode``
     - in
     - 192 each
     - Code phase of pulse ``p`` in bits ``6p+5 : 6p``
   * - ``centre_valid``, ``centre``
     - in
     - 1, 5
     - Centre of the next gate, in gate order. For a gate slot that
       starts at cycle ``T`` it arrives by ``T + SLOT + 33``.
   * - ``nw_valid``
     - out
     - LANES
     - Weak-cube write, one per port, only where ``phase`` is even
   * - ``nw_bank``
     - out
     - 2 x LANES
     - Bank within the half, ``{p[0], k}``
   * - ``nw_addr``
     - out
     - 9 x LANES
     - ``16g + p[4:1]``
   * - ``nw_data``
     - out
     - 64 x LANES
     - Word
   * - ``nw_half``
     - out
     - 1
     - Weak half of all writes of the cycle
   * - ``gate_done``, ``gate_done_gate``, ``gate_done_half``
     - out
     - 1, 5, 1
     - Last write of a gate presented

``pcd_regs`` (``clk`` domain) and ``pcd_apb`` (``pclk`` domain) meet by a
four-phase handshake. ``pcd_apb`` raises ``req`` with ``addr`` (12),
``wdata`` (32) and ``write`` held in registers without reset, and keeps them
until ``ack`` has been seen high and ``req`` has fallen. ``pcd_regs``
synchronizes ``req``, acts on its rising edge (the edge detector resets to
"seen high", so a request left high across a core reset is ignored), takes
``err`` in the start cycle and ``rdata`` (32) one cycle later, both in
registers without reset, raises ``ack`` together with ``rdata``, and drops it
once ``req`` has fallen. It answers ``err`` without effect to a
table write while ``enable`` or ``busy`` is set. ``pcd_apb`` synchronizes
``ack`` and the reset level of ``u_regs`` (``core_rst_n``); while the latter
is low, it ends every access with ``apb_slverr`` and drops ``req``.

``pcd_regs`` outputs: ``enable``, ``scode``, ``wcode`` (192 each, code
phase of pulse ``p`` in bits ``6p+5 : 6p``), the write strobes
``scode_write``, ``swhite_write``, ``wwhite_write`` and ``leak_write``,
``table_index`` (5, address bits 6:2), ``table_data`` (32, the write
data) and ``table_read`` (the read-back strobe, high in the start cycle of
every access). Inputs: ``swhite_read``, ``wwhite_read`` (12 each, entry
``table_index[3:0]``), ``leak_value`` (32), ``busy``, ``entries`` (4),
``sat_inc`` (2, samples clamped this cycle), ``frame_err`` (1),
``seg_done`` (1).

``pcd_ingress`` takes the ``SCODE`` writes on ``code_write``,
``code_index`` (5) and ``code_data`` (6). ``pcd_egress`` takes ``LEAK``
writes on ``leak_write`` and ``leak_data`` (32), and gives the register
back on ``leak_value`` (32): ``a0`` in bits 15:0, ``a1`` in bits 31:16.
