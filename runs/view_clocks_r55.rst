Clock figures of the release 1.2 views
======================================

``make views`` and ``make views-revb`` rebuilt the hand-off views from
commit ``74411ec`` in an empty build folder: revision A's layout reads
+0.071 ns of setup and +0.042 ns of hold, as run ``route_l1_r55`` did, and
revision B's ECO is ``eco_revb_r55``. ``make view-clocks`` then timed each
view one corner and one part a session, so that no corner's delays leak into
another's model. The flat part reads the written netlist with the SPEF of the
corner and the written functional SDC less its port drivers and clock
uncertainty, and the model part reads the block's Liberty view in a wrapper
with propagated clocks. The slow corner's lines of revision A::

    slow flat: in_valid setup, rise data: capture clock arrival 2.092 ns at u_ingress.in_ready$_DFF_PP0_/CLK, flat path 0.519 ns, derated
    slow flat: in_valid hold, fall data: capture clock arrival 2.312 ns at u_ingress.frame_err$_DFF_PP0_/CLK, flat path 1.502 ns, derated
    slow flat: in_ready clock to output 3.694 ns, launch clock arrival 2.312 ns at u_ingress.in_ready$_DFF_PP0_/CLK, no load, derated
    slow flat: in_valid setup, rise data: capture clock arrival 2.202 ns at u_ingress.in_ready$_DFF_PP0_/CLK, flat path 0.301 ns, not derated
    slow flat: in_valid hold, fall data: capture clock arrival 2.202 ns at u_ingress.frame_err$_DFF_PP0_/CLK, flat path 1.362 ns, not derated
    slow flat: in_ready clock to output 3.518 ns, launch clock arrival 2.202 ns at u_ingress.in_ready$_DFF_PP0_/CLK, no load, not derated
    slow flat: clk insertion: 21665 registers, least 2.060, mean 2.252, greatest 2.476 ns
    slow flat: clk insertion: 18 SRAM clock pins, least 1.745, greatest 2.024 ns
    slow flat: pclk insertion: 84 registers, least 0.878, mean 0.886, greatest 0.892 ns
    slow flat: clk insertion with a buf_4 driver: mean 2.311 ns
    slow flat: pclk insertion with a buf_4 driver: mean 0.962 ns
    slow model: in_valid setup, rise data: view 0.518 ns
    slow model: in_valid hold, fall data: view 1.503 ns
    slow model: in_ready clock to output 3.520 ns, no load

What this decided
-----------------

The setup and hold arcs of ``in_valid`` equal the flat paths with the 5%
derates within 1 ps at every corner, as the integration notes said. The
clock-to-output arcs do not: ``in_ready``'s arc (3.520 ns at slow) equals
the flat path without derates (3.518 ns), while the block's own timing, with
the 5% late derate, gives 3.694 ns. The notes had said that the output arcs
held the block's derate. They now tell the chip to derate them as it derates
its own cells. The same holds at the typical corner (2.185 against 2.185 and
2.294 ns) and the fast corner (1.452 against 1.451 and 1.523 ns).

A first session of the model part, with the wrapper's clocks left ideal,
read the ``in_valid`` setup arc as 2.264 ns and ``in_ready`` as 1.044 ns at
slow: with ideal clocks the timer takes the clock tree path arcs (1.746 and
2.477 ns) out of the others. The script now propagates the wrapper's clocks,
and the notes ask the chip to do the same.

The clock pins' loads are about 21 fF on ``clk`` and 29 fF on ``pclk``, and
a ``sg13g2_buf_4`` adds 0.059 and 0.076 ns to the mean insertion at slow.
The clock report's 2.120 to 2.535 ns on ``route_l1_r55`` equals the views'
2.060 to 2.476 ns with that driver, within 1 ps.

Revision B's views give the same insertion within 1 ps, with 21,666
registers on ``clk``. Their own read-back (``make views-revb``) reads
-0.059 ns of setup at slow on the rounding's paths into
``u_notch.g_stream[0].u_word.word[45]``, where revision A's reads +0.072 ns
and sign-off reads +0.134 and +0.176 ns.

Sign-off's clocks check alone on the rebuilt layout (``signoff run
--only clocks`` in a folder of its own) passed 16 of 16 items, with port
register skew 0.308 ns at slow and clock slew 51.5 ps at typical, as in the
whole sign-off of ``route_l1_r55``. Nothing else of sign-off was run on it.

The scan shift runs on the rebuilt netlists (``make scan``, ``make
eco-scan``) passed with 21,749 and 21,750 flops on the chains. The chains
hold 1,442 to 1,447 flops on ``clk`` and 84 on ``pclk``, and revision B's new
flop lengthens chain 13 from 1,444 to 1,445. The integration notes give every
chain's length.
