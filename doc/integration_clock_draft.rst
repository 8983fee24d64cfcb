Clock insertion
---------------

Each clock has its own tree inside the block, from its pin to the clock pins
of the registers and, for ``clk``, of the 18 SRAMs. The SRAMs are clocked
ahead of their bank registers, so the earliest ``clk`` sink is an SRAM. The table gives the insertion delay from the pin to the sinks on the
routed wires of run ``route_l1_r33``, for a rising edge with no transition
at the pin and no on-chip variation derate. The parasitics are those of the
hand-off SPEF of each corner.

.. list-table::
   :header-rows: 1

   * - Clock and sinks
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``, least, at an SRAM clock pin
     - 1.777
     - 1.117
     - 0.756
   * - ``clk``, least at a register (21,417 registers)
     - 2.519
     - 1.588
     - 1.066
   * - ``clk``, mean of the registers
     - 2.648
     - 1.676
     - 1.134
   * - ``clk``, greatest, at a register
     - 3.057
     - 1.941
     - 1.339
   * - ``pclk``, least (84 registers)
     - 0.409
     - 0.263
     - 0.183
   * - ``pclk``, mean
     - 0.416
     - 0.268
     - 0.186
   * - ``pclk``, greatest
     - 0.422
     - 0.271
     - 0.189

Your own driver adds its delay into the pin's load (43 fF on ``clk``, 66 fF
on ``pclk``) to every figure. The block's constraints assume a
``sg13g2_buf_4``, which adds 0.102, 0.058 and 0.032 ns on ``clk`` and 0.140,
0.078 and 0.041 ns on ``pclk`` at the slow, typical and fast corners. The
block's own clock report (``make clock-report-routed``) includes that driver,
which is why it gives ``clk`` as 2.621 to 3.160 ns at the slow corner. Sign-off's
own extraction holds less capacitance, so its arrivals read about 15 ps
earlier at the slow corner (a mean ``clk`` arrival of 2.734 ns with the
driver, against 2.750 ns in the clock report).

Clock in the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views contain the tree. Every setup, hold and clock-to-output arc
is measured from the ``clk`` or ``pclk`` pin, so you must not add the block's
insertion to its clock pins again as a latency. Each clock pin also carries
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, whose values at
zero transition are exactly the least and greatest insertion in the table
above (for example 1.777 and 3.057 ns for ``clk`` at slow). Your clock tree
tool can take the pin's insertion from them.

Inside the arcs the capture clock is derated by 5%, early for setup and late
for hold, as the block's sign-off does, and no clock uncertainty is
included, so you add your own. If you derate cell delays at the top, that
derate also lands on the clock-to-output arcs, which already hold the
block's own, so those paths come out slightly pessimistic.

This was checked by timing the hand-off netlist and SPEF of each corner with
the functional constraints less their driving cells, and comparing the
``in_valid`` arcs of each view at zero transition with the flat path. The
arc equals the flat data delay from the pin, less the capture register's
clock arrival, plus its library setup or hold time.

.. list-table::
   :header-rows: 1

   * - ``in_valid`` arc
     - Corner
     - Capture clock arrival (ns)
     - Flat path (ns)
     - View (ns)
   * - Setup, rising data
     - slow
     - 2.626
     - 0.063
     - 0.064
   * - Setup, rising data
     - typical
     - 1.646
     - -0.045
     - -0.045
   * - Setup, rising data
     - fast
     - 1.100
     - -0.083
     - -0.083
   * - Hold, falling data
     - slow
     - 3.110
     - 2.014
     - 2.013
   * - Hold, falling data
     - typical
     - 1.971
     - 1.308
     - 1.307
   * - Hold, falling data
     - fast
     - 1.325
     - 0.907
     - 0.906

The clock-to-output arcs hold the tree in the same way. ``in_ready`` leaves
3.87 ns after the ``clk`` edge at the slow corner and the lightest load, of
which 3.09 ns is the late-derated clock arrival at its register.
