Windhoek-PCD interface
======================

Windhoek-PCD takes range-oversampled samples of one weather-radar beam, one
32-gate segment at a time, and separates the two overlaid trips of the phase
code. For each gate it returns one record for the strong (first) trip and one
for the weak (second) trip, each holding the lag-0 and lag-1 sums of that trip.
This document gives everything that can be seen at the ports and registers.
You can build a bit-exact model and a testbench from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``clk``
     - Core clock, 130 MHz (7.692 ns). The input stream, the records and all
       configuration registers are on it.
   * - ``rst_n``
     - Core reset, active low.
   * - ``pclk``
     - APB clock, 50 MHz (20 ns), asynchronous to ``clk``.
   * - ``presetn``
     - APB reset, active low.

Either clock may run below its nominal frequency, and ``pclk`` may stop at any
time while ``rst_n`` is high. The core runs on ``clk`` alone, and an APB
access waits while ``pclk`` is stopped. The rules below are given in cycles of
each clock, with their time at the nominal clocks.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. The core reset then passes one more register
for each unit, placed beside the unit and cleared by ``rst_n`` itself, so
every core unit is in reset from the moment ``rst_n`` falls and all of them
leave it together, one ``clk`` edge after the synchronizer. The edges below
are counted from the first rising edge at which the port is seen high. Where
the port rises within the synchronizer's setup window, release can come one
edge later.

.. list-table::
   :header-rows: 1

   * - Logic
     - Reset
     - Reset ends at
     - First edge with effect
   * - ``u_ingress``, ``u_cube_strong``, ``u_cube_weak``, ``u_sched``,
       ``u_whiten_strong``, ``u_whiten_weak``, ``u_lag_strong``,
       ``u_lag_weak``, ``u_centre``, ``u_notch``, ``u_moment``,
       ``u_egress``, ``u_regs``
     - ``rst_n``
     - third ``clk`` edge
     - fourth ``clk`` edge
   * - ``u_apb``
     - ``presetn``
     - second ``pclk`` edge
     - third ``pclk`` edge

While ``rst_n`` is low, ``in_ready`` and ``rec_valid`` are low and every
core register returns to its reset value, including all configuration
registers. Segments in flight and records not yet delivered are lost, and the
ingress then waits for a new segment, as Input stream describes. The APB
side keeps running: an access whose access phase starts while the core is in
reset, or that is waiting on the core when ``rst_n`` falls, ends with
``apb_slverr`` high and has no effect. An access that the core has already
answered when ``rst_n`` falls, while the answer is still crossing to ``pclk``,
can end either way: with ``apb_slverr``, or without it and, for a read, with
the value from before the reset.

The reset state of ``u_regs`` reaches ``pclk`` through a synchronizer, so the
bridge never sees the core out of reset before the registers are. An access
that starts within four ``clk`` periods plus three ``pclk`` periods after
``rst_n`` rises (91 ns at the nominal clocks) may therefore also end with
``apb_slverr``. The registers leave reset at most four ``clk`` periods after
``rst_n`` rises, the edge that the synchronizer may miss included, and the
``pclk`` synchronizer takes up to three ``pclk`` edges more. Such an access
has no effect. Any access that ends without ``apb_slverr`` has had its full
effect.

While ``presetn`` is low, ``apb_ready`` and ``apb_slverr`` are low and the
APB bridge returns to idle. The core keeps processing. A write under way when
``presetn`` falls is either performed whole or not at all, never with a
partial address or data. After ``presetn`` rises, the bridge starts the next
access only once the core has finished the previous one. An access may begin
on any ``pclk`` edge after ``presetn`` rises, since the bridge holds
``apb_ready`` low until it takes the access.

Both resets must stay low for at least 100 ns, five ``pclk`` cycles and
thirteen ``clk`` cycles, with both clocks running (at the nominal clocks the
three are the same time). That is long enough for the core's reset state to
be seen by the ``pclk`` synchronizer, which needs three ``pclk`` edges, and for every
pipeline to be cleared, which is immediate because every valid and state
register has an asynchronous reset. Data registers that only hold a value
across a handshake have no reset. The units' reset registers leave the
minimum unchanged. They are cleared by ``rst_n`` at once, like every other
core register, and they only hold the core's reset state low for one more
``clk`` cycle after ``rst_n`` rises, which gives the ``pclk`` synchronizer
more time to see it, not less. The two resets may be asserted in any order
and overlap in any way.

Ports
-----

``LANES`` is the number of samples per input beat (1 or 2). The
functional outputs are registered.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``in_valid``
     - in
     - 1
     - clk
     - Beat valid
   * - ``in_ready``
     - out
     - 1
     - clk
     - Beat accepted when ``in_valid`` and ``in_ready`` are both high
   * - ``in_data``
     - in
     - 32 x LANES
     - clk
     - Samples, lane ``k`` in bits ``32k+31:32k``, I in the low 16 bits and Q
       in the high 16 bits, two's complement
   * - ``in_first``
     - in
     - 1
     - clk
     - First beat of a segment
   * - ``in_tag``
     - in
     - 16
     - clk
     - Segment tag, taken on the beat that has ``in_first`` high
   * - ``rec_valid``
     - out
     - 1
     - clk
     - Record valid
   * - ``rec_ready``
     - in
     - 1
     - clk
     - Record taken when ``rec_valid`` and ``rec_ready`` are both high
   * - ``rec_data``
     - out
     - 96
     - clk
     - Record
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - pclk
     - APB select, enable and direction
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - Byte address; bits 1:0 are ignored
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - Read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - Ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - Error, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, low in functional use
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode, low in functional use
   * - ``scan_in``
     - in
     - 16
     - 
     - Scan chain inputs; chains 0 to 14 on ``clk``, chain 15 on ``pclk``
   * - ``scan_out``
     - out
     - 16
     - 
     - Scan chain outputs

``in_valid``, ``in_data``, ``in_first`` and ``in_tag`` must hold while
``in_valid`` is high and ``in_ready`` is low. ``rec_valid`` and ``rec_data``
hold until the record is taken.

Input stream
------------

A segment holds 32 pulses ``p``, each of 32 gates ``g``, each of four
sub-gates ``s``, pulse-major: sample number ``n = 128p + 4g + s``. At two
lanes, beat ``b`` carries samples ``2b`` (lane 0) and ``2b+1`` (lane 1), so a
segment is 2,048 beats. At one lane a segment is 4,096 beats.

The beat that has ``in_first`` high is beat 0 of a new segment. Its tag
``in_tag`` is returned in every record of that segment. The block does not
interpret the tag. The other beats must
have ``in_first`` low. Framing faults are handled as follows:

- ``in_first`` high before the current segment is complete (early): the
  partial segment is dropped and the beat starts a new segment. ``FRAMEERR``
  counts one.
- ``in_first`` low on the first beat of a segment (late or missing): the beat
  is accepted and dropped. ``FRAMEERR`` counts one for each such beat, so a
  dropped sample pair counts once at two lanes and twice at one lane.

A dropped partial segment produces no records. Complete segments are never
affected by a framing fault of a later one.

After ``rst_n`` rises the ingress holds no segment and waits for a beat with
``in_first`` high. Beats before it, such as the rest of a segment that the
reset cut, are accepted once ``CTRL.enable`` is set, dropped and counted in
``FRAMEERR`` like any late ``in_first``. The cut segment gives no records.

``in_ready`` is high when the core is out of reset, a strong-cube half is
free, and either ``CTRL.enable`` is set or a segment has begun and is not yet
complete. The core holds two segments that wait for the strong pass, so
``in_ready`` falls only when both are held. Clearing ``CTRL.enable`` stops
the input at the next segment boundary: a segment whose first beat has been
accepted is accepted up to its last beat, and ``in_ready`` then falls. An
early ``in_first`` accepted while ``CTRL.enable`` is 0 drops the partial
segment as above and counts in ``FRAMEERR``, but starts no segment, and
``in_ready`` falls after it. The input therefore always drains once
``CTRL.enable`` is cleared and the source completes or restarts its segment.

Records
-------

Each gate of each complete segment gives two records, one per trip.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 95:80
     - ``tag``
     - The segment's ``in_tag``
   * - 79:75
     - ``gate``
     - Gate number 0 to 31
   * - 74
     - ``trip``
     - 0 strong, 1 weak
   * - 73:69
     - ``centre``
     - Notch centre: the strong trip's velocity bin (same value in both
       records of a gate)
   * - 68
     - ``r1_sat``
     - R1 clamped after leakage subtraction. Weak only; 0 in strong records.
   * - 67
     - ``r0_clip``
     - R0 clipped at zero after leakage subtraction. Weak only; 0 in strong
       records.
   * - 66
     - ``white_sat``
     - A whitening output of this trip and gate was clamped
   * - 65:44
     - ``r0``
     - Lag-0 sum, unsigned
   * - 43:22
     - ``r1_re``
     - Lag-1 sum, real part, signed
   * - 21:0
     - ``r1_im``
     - Lag-1 sum, imaginary part, signed

Records of one trip leave in gate order, and segments leave in input order.
The strong record of a gate leaves before the weak record of that gate. The
two trips are otherwise interleaved in the order their records complete, and
records of the two trips never complete in the same cycle. A testbench
must therefore check each trip's sequence separately, and check only the
order rules above between trips.

``rec_ready`` may stay low for any time. The core then stops starting gates
and holds its inputs: no record is lost or repeated.

Throughput and latency
----------------------

With ``rec_ready`` high and beats offered back to back, the core accepts a
segment every ``4,096 / LANES`` cycles (2,048 at two lanes). A strong pass
starts only at a gate-slot boundary, every ``128 / LANES`` cycles. After a
pause in the input, the strong pass of the first segment after it can
therefore start up to one gate slot after that segment's last beat.
``in_ready`` then falls once, for less than one gate slot, between the second
and the third segment. From then on the input stays aligned to the gate
slots and no cycle is lost.

With pauses between segments, the period is at most the offered period plus
one gate slot. A source that pauses for ``64 / LANES`` cycles or more before
each segment is not held by ``in_ready``.

The last record of a segment leaves at most 2.1 segment periods after the
segment's last beat is accepted (4,300 cycles at two lanes, 8,600 at one
lane). With beats back to back this takes about 4,560 cycles at one lane,
and up to one gate slot more for the first segment after a pause.

Registers
---------

All registers are 32 bits wide and live in the ``clk`` domain. Unused bits
read 0 and ignore writes. An access to an address not listed ends with
``apb_slverr`` and no effect, as does a write to a read-only register.
Reads have no side effects. ``SATCNT`` and ``FRAMEERR`` accept writes,
which clear them, so a write to them is not an error. Events of the cycle in
which the clearing write lands are kept, so the counter then holds their
number.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: accept input beats; bit 1 ``round``: round the weak
       samples (revision B, see Revision B)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy``: a segment is being received, is held, is in a pass,
       or has records not yet taken; bits 7:4 ``entries``: record FIFO
       entries used or reserved, the record at ``rec_data`` included
       (0 to 8)
   * - 0x008
     - ``SATCNT``
     - RO, write clears
     - 0
     - bits 15:0: cohere saturations (samples written to the strong cube,
       a partial segment's included), stops at 0xFFFF
   * - 0x00C
     - ``FRAMEERR``
     - RO, write clears
     - 0
     - bits 15:0: framing faults, stops at 0xFFFF
   * - 0x010
     - ``SEGCNT``
     - RO
     - 0
     - bits 15:0: segments whose last record has entered the record FIFO,
       wraps
   * - 0x014
     - ``LEAK``
     - RW
     - 0
     - bits 15:0 ``a0``, bits 31:16 ``a1``: leakage fractions, unsigned,
       units of 2^-16
   * - 0x100 + 4p
     - ``SCODE[p]``
     - RW
     - 0
     - bits 5:0: strong-trip code phase of pulse ``p``, units of 2 pi / 64
       (``p`` is 0 to 31)
   * - 0x180 + 4p
     - ``WCODE[p]``
     - RW
     - 0
     - bits 5:0: weak-trip code phase of pulse ``p``
   * - 0x200 + 4(4r + c)
     - ``SWHITE[r][c]``
     - RW
     - 1024 if r = c, else 0
     - bits 11:0: strong whitening coefficient, signed, units of 2^-10
   * - 0x240 + 4(4r + c)
     - ``WWHITE[r][c]``
     - RW
     - 1024 if r = c, else 0
     - bits 11:0: weak whitening coefficient, signed, units of 2^-10

A read of ``SWHITE`` or ``WWHITE`` returns the 12-bit field zero-extended.

The configuration registers (``CTRL``, ``LEAK``, the codes and the whitening
matrices) take effect in the cycle after the write. The core reads ``LEAK``,
the codes, the matrices and ``CTRL.round`` while it works, so they can be
changed only while ``CTRL.enable`` is 0 and ``STATUS.busy`` is 0. A write to
``LEAK``, ``SCODE``, ``WCODE``, ``SWHITE`` or ``WWHITE`` at any other time
ends with ``apb_slverr`` and has no effect. The core decides this once for
each access, from ``CTRL.enable`` and ``STATUS.busy`` as they stand in one
``clk`` cycle within three ``clk`` cycles after the first rising ``pclk`` edge
at which ``apb_sel`` and ``apb_enable`` are both high. The write then ends
with ``apb_slverr`` and no effect, or without it and with its full effect,
whatever either bit does later in the access. Reads of them are always
allowed.
``CTRL``, ``SATCNT`` and ``FRAMEERR`` can be written at any time, except that
a write to ``CTRL`` that would change ``round`` follows the rule of the
tables (see Revision B). To change the configuration, clear ``CTRL.enable``,
let the source finish the segment it has begun, wait until ``STATUS.busy``
reads 0, write the new values and set ``CTRL.enable`` again.

An APB access takes up to eight ``pclk`` cycles from its setup phase to the
edge that samples ``apb_ready`` at the nominal clocks, and up to seven when an
idle ``pclk`` cycle comes before its setup phase. Each access crosses into
the ``clk`` domain and back, and the core answers two ``clk`` cycles after the
request reaches it. The bridge starts a request only once the previous
acknowledge has fallen through its two-stage synchronizer, so an access whose
setup phase follows the previous ``apb_ready`` at once can wait one cycle
more. Accesses are handled one at a time, in order.

Arithmetic
----------

Every operation below is exact on integers unless it says ``rnd``, ``sat``
or a shift. The notation is:

- ``rnd(x, n) = floor((x + 2^(n-1)) / 2^n)``, rounding half up.
- ``x >> n = floor(x / 2^n)``.
- ``sat(x, w)`` clamps ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``.
- ``P[k] = (C[k], S[k]) = (round(16384 cos(2 pi k / 64)), round(16384 sin(2 pi k / 64)))``
  for ``k`` = 0 to 63, each rounded to the nearest integer. For example
  ``P[1] = (16305, 1606)`` and ``P[8] = (11585, 11585)``.

Cohere to the strong code
~~~~~~~~~~~~~~~~~~~~~~~~~

A sample ``(I, Q)`` of pulse ``p`` is multiplied by the conjugate of the
strong code phasor. With ``(C, S) = P[SCODE[p]]``::

    Ic = sat(rnd(I*C + Q*S, 14), 16)
    Qc = sat(rnd(Q*C - I*S, 14), 16)

``SATCNT`` counts each sample in which ``Ic`` or ``Qc`` was clamped.

Whitening
~~~~~~~~~

For each trip, pulse and gate the four sub-gate samples ``x[c]`` are
transformed by that trip's matrix ``W`` (``SWHITE`` or ``WWHITE``)::

    yI[r] = sat(rnd(sum_c W[r][c] * xI[c], 10), 16)
    yQ[r] = sat(rnd(sum_c W[r][c] * xQ[c], 10), 16)

``white_sat`` is set in the trip's record when any of the 256 values of the
gate was clamped. The strong trip whitens the cohered samples, the weak trip
the recohered samples.

Lag sums
~~~~~~~~

Over the whitened samples ``y[p][s]`` of one gate and trip::

    R0    = sum over p = 0..31,  s of  yI^2 + yQ^2
    R1re  = sum over p = 1..31,  s of  yI[p]*yI[p-1] + yQ[p]*yQ[p-1]
    R1im  = sum over p = 1..31,  s of  yQ[p]*yI[p-1] - yI[p]*yQ[p-1]
    r0    = R0 >> 17            (22 bits, unsigned)
    r1_re = R1re >> 17          (22 bits, signed)
    r1_im = R1im >> 17          (22 bits, signed)

These fit their fields for every input. The strong record carries ``r0``,
``r1_re`` and ``r1_im`` as computed.

Notch centre
~~~~~~~~~~~~

The centre ``c`` is the 32-point velocity bin nearest to the phase of the
strong trip's ``(x, y) = (r1_re, r1_im)``, computed exactly as follows, with
``T = (6455, 19880, 35030, 53784)``, which are ``round(65536 tan((2i+1) pi / 32))``::

    ax = |x|, ay = |y|
    if ay > ax:  u = ay, v = ax, swap = 1
    else:        u = ax, v = ay, swap = 0
    j = number of i in 0..3 with  v * 65536 > u * T[i]
    a = 8 - j if swap else j
    c = a             if x >= 0 and y >= 0
        16 - a        if x <  0 and y >= 0
        16 + a        if x <  0 and y <  0
        (32 - a) % 32 if x >= 0 and y <  0

A zero sum gives ``c = 0``.

Notch
~~~~~

The notch works on the cohered samples of one gate and sub-gate, a series
``z[p]`` of 32 complex values. Products with a phasor or twiddle ``(wr, wi)``
are ``mul(b, w) = (rnd(br*wr - bi*wi, 14), rnd(br*wi + bi*wr, 14))``.

1. Forward transform, radix-2 decimation in frequency, in place on
   ``A[0..31] = z``. For stage ``t`` = 0 to 4, span ``L = 16 >> t``, every
   block start ``b`` that is a multiple of ``2L`` and ``i`` = 0 to ``L - 1``,
   with ``k = i * 2^t`` and ``w = (C[2k], -S[2k])``::

       u = A[b+i], v = A[b+i+L]
       A[b+i]   = u + v
       A[b+i+L] = mul(u - v, w)

   Afterwards ``A[q]`` holds bin ``X[bitrev5(q)]``.

2. Mask: bins ``(c + 12 + m) % 32`` for ``m`` = 0 to 7 are kept, the other
   24 bins around the centre are set to zero.

3. Inverse transform, radix-2 decimation in time, in place on ``A`` in
   bit-reversed order. For stage ``t`` = 0 to 4, span ``L = 1 << t``, every
   block start ``b`` that is a multiple of ``2L`` and ``i`` = 0 to ``L - 1``,
   with ``k = i * (16 / L)`` and ``w = (C[2k], S[2k])``::

       u = A[b+i], v = mul(A[b+i+L], w)
       A[b+i]   = u + v
       A[b+i+L] = u - v

   Afterwards ``A[p]`` holds 32 times the notched series at pulse ``p``. No
   scaling is applied, and no value wraps: forward values stay within 22-bit
   signed and inverse values within 25-bit signed range.

4. Recohere to the weak code: with ``d = (SCODE[p] - WCODE[p]) % 64``,
   ``Z[p] = mul(A[p], P[d])``.

5. Truncate to 16 bits: ``Iw = Zr[20:5]`` and ``Qw = Zi[20:5]``, that is
   ``floor(Z / 32)`` reduced to 16-bit two's complement. A value outside the
   16-bit range wraps. Revision B adds ``CTRL.round``; see below.

``(Iw, Qw)`` is the weak trip's sample at pulse ``p``, gate ``g`` and
sub-gate ``s``. It goes through weak whitening and lag sums like the strong
samples.

Leakage subtraction
~~~~~~~~~~~~~~~~~~~

With the strong record's ``r0s``, ``r1s_re``, ``r1s_im`` and the weak trip's
own ``r0w``, ``r1w_re``, ``r1w_im`` from the lag sums::

    e0    = r0w - ((a0 * r0s) >> 16)
    r0    = max(e0, 0)                      r0_clip = (e0 < 0)
    e_re  = r1w_re - ((a1 * r1s_re) >> 16)
    e_im  = r1w_im - ((a1 * r1s_im) >> 16)
    r1_re = sat(e_re, 22), r1_im = sat(e_im, 22)
    r1_sat = either was clamped

The weak record carries these with the strong trip's centre. ``a0`` and
``a1`` are the values of ``LEAK`` while the weak pass forms the record.

Revision B
----------

Revision B adds ``CTRL.round`` (bit 1, RW, reset 0). ``rst_n`` clears it
with the other configuration registers.

While ``CTRL.round`` is 0, the design behaves exactly as revision A, and
step 5 of the notch truncates. While it is 1, step 5 rounds ``Z / 32`` to the
nearest integer, ties to even, and clamps the result to ``[-32768, 32767]``,
for ``Iw`` and ``Qw`` alike::

    q  = Z >> 5,  f = Z - 32 q                 (0 <= f <= 31)
    q' = q + 1    if f > 16, or f = 16 and q is odd
         q        otherwise
    Iw = sat(q', 16) for Z = Zr,  Qw = sat(q', 16) for Z = Zi

For example ``Z / 32`` = 2.5 gives 2, 3.5 gives 4, -2.5 gives -2, 2.53
gives 3, 32767.5 gives 32767 and -32768.5 gives -32768. The strong records
are the same in both revisions.

``CTRL.round`` can change only while the core is idle, so every sample of a
segment is cut the same way. A write to ``CTRL`` whose bit 1 differs from
``CTRL.round`` while ``CTRL.enable`` is 1 or ``STATUS.busy`` is 1, as they
stand when the core takes the write, ends with ``apb_slverr`` and has no
effect: neither ``enable`` nor ``round`` changes. A write to ``CTRL`` whose
bit 1 equals ``CTRL.round`` is performed at any time, as in revision A, so
``CTRL.enable`` can be cleared and set while ``round`` is held. While
``CTRL.enable`` and ``STATUS.busy`` are both 0, every write to ``CTRL`` is
performed, and ``round`` and ``enable`` can be set in one write.

To change ``CTRL.round``, clear ``CTRL.enable`` (writing the present
``round``), let the source finish the segment it has begun, wait until
``STATUS.busy`` reads 0, then write ``CTRL`` with the new ``round`` and
``enable`` set.

In revision A, bit 1 of ``CTRL`` reads 0 and ignores writes, and a write to
``CTRL`` never ends with ``apb_slverr``, whatever its bit 1.
