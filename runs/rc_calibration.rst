Wire RC calibrated to sign-off (route_l1_r8)
============================================

On run ``route_l1_r8`` the flow's final timing read the read-back path
``u_whiten_weak.u_coef.memory[11][10]`` to ``u_regs.rdata[10]`` at +0.420 ns,
and sign-off read it at -0.044 ns. This record gives the cause, the change to
the flow's extraction and wire estimates, and the timing of the same routed
database (``6_final.odb`` of ``route_l1_r8``) before and after the change.

Cause
-----

Sign-off extracts the layout once, with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``, one nominal model), and then scales the
capacitance to each corner by the ``*C_UNIT`` line of its SPEF files: 1.12 at
the slow corner, 1.00 at typical and 0.88 at the fast corner. Resistance is not
scaled. The flow extracted the same nominal model and timed both corners with
it. Note that the platform's ``rcx_patterns.rules`` is a link to a
byte-identical copy of the kit's file, so changing the rules file alone
changes nothing.

The platform's ``setRC.tcl`` also sets the cut layers to 2 ohms
(``-resistance 2.0E-3``, in kohm), a tenth of the technology LEF's 20 ohms. The
router writes these values into the database's cut layers, and the flow's
extraction read them back. Sign-off sets the cut resistances again before it
extracts (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohms).

The flow's extraction of ``6_final.odb``, compared with sign-off's slow SPEF
(ratio of total capacitance and of summed resistance per net):

=======================================  =======  ========  =========  ===========  ========
Flow extraction                          Nets     C, total  C, median  C, 1-99%     R, total
=======================================  =======  ========  =========  ===========  ========
Before: nominal, 2-ohm cuts              3,737    0.903     0.900      0.877-0.968  0.443
After: kit rules, LEF cuts, times 1.12   3,737    1.012     1.008      0.982-1.084  0.994
After, all nets                          123,809  1.030     1.068      0.929-1.524  0.994
=======================================  =======  ========  =========  ===========  ========

The first two rows count the nets of over 100 fF, of which 51.5% agree with
sign-off within 1% after the change. The flow's extraction gives about 1% more
capacitance than sign-off's on long nets and up to 7% more on short ones. Both
read the same rules and cut resistances, so that residue comes from the two
extraction engines. The fast corner (times 0.88) gives the same ratios.

Change
------

- ``flow/windhoek_pcd/final.tcl`` sets the LEF's cut resistances and the kit's
  rules before the repair round.
- ``flow/lib/final.tcl`` extracts once, writes the nominal SPEF, scales its
  capacitance by 1.12 and 0.88 and reads each file for its corner, as
  sign-off does.
- ``scripts/rc_calibrate.py`` fits the capacitance and resistance per um of
  each layer to sign-off's slow SPEF by least squares on each net's routed
  length per layer, and writes ``flow/windhoek_pcd/wire_rc.tcl``.
  ``read_constraints`` now sources that file in place of the platform's
  ``setRC.tcl``. Its via lines carry the LEF's cut resistances.

The fit used 46,957 nets of 20 um or more and held back 15,786 nets for the
check::

    python3 scripts/rc_calibrate.py 6_final.def slow_1p08V_125C.spef \
        --run route_l1_r8 --out flow/windhoek_pcd/wire_rc.tcl

======  ========  ===========  =========  ===========  =========
Layer   Routed    C, platform  C, fitted  R, platform  R, fitted
        (mm)      (fF/um)      (fF/um)    (ohm/um)     (ohm/um)
======  ========  ===========  =========  ===========  =========
Metal1  159       0.000        0.138      8.55         0.740
Metal2  1,236     0.169        0.204      2.54         0.438
Metal3  2,078     0.183        0.210      1.54         0.418
Metal4  1,483     0.166        0.193      0.631        0.432
Metal5  1,523     0.086        0.149      0.684        0.434
Signal            0.173        0.189      2.07         0.437
Clock             0.145        0.182      2.49         0.431
======  ========  ===========  =========  ===========  =========

The fitted cut resistances were 16.8, 20.6, 20.2 and 20.4 ohms on Via1 to
Via4, in line with the LEF. On the held-out nets of 200 um or more the
predicted capacitance totals 0.994 of sign-off's (median 0.996), with a 5 to
95% spread of 0.73 to 1.42, because a value per um cannot see the neighbours
that a net couples to. Their resistance totals 1.001, with a spread of 0.98 to
1.03.

Timing before and after
-----------------------

Both flow columns time the same ``6_final.odb`` in the router's timer with the
kit's Liberty, one corner per session, the functional constraints as sign-off
reads them and their 5% derates. The read-back path reads -0.179 ns after the
change. A session with both corners that runs the new code of
``flow/lib/final.tcl`` gives the same path, setup WNS -0.234 ns and hold WNS
+0.028 ns.

Sign-off's 20 worst setup endpoints at the slow corner (ns):

======================================  ========  ===========  =========  ==========  =========
Endpoint                                Sign-off  Flow before  Diff (ps)  Flow after  Diff (ps)
======================================  ========  ===========  =========  ==========  =========
``u_regs.rdata[10]$_DFFE_PP_/D``        -0.044    0.420        +464       -0.179      -135
``u_egress.memory[0][47]$_DFFE_PP_/D``  0.022     0.195        +174       -0.234      -256
``u_egress.memory[0][4]$_DFFE_PP_/D``   0.042     0.207        +165       -0.219      -261
``u_regs.rdata[5]$_DFFE_PP_/D``         0.057     0.523        +466       -0.077      -134
``u_egress.memory[0][1]$_DFFE_PP_/D``   0.072     0.243        +171       -0.178      -250
``u_egress.memory[1][1]$_DFFE_PP_/D``   0.089     0.259        +171       -0.180      -269
``u_egress.memory[0][46]$_DFFE_PP_/D``  0.098     0.255        +158       -0.162      -260
``u_egress.memory[0][80]$_DFFE_PP_/D``  0.163     0.373        +210       -0.084      -247
``u_egress.memory[1][4]$_DFFE_PP_/D``   0.163     0.300        +136       -0.114      -277
``u_egress.memory[1][83]$_DFFE_PP_/D``  0.180     0.362        +182       -0.074      -253
``u_egress.memory[0][14]$_DFFE_PP_/D``  0.191     0.338        +147       -0.081      -273
``u_regs.rdata[0]$_DFFE_PP_/D``         0.208     0.424        +216       -0.063      -271
``u_egress.memory[0][3]$_DFFE_PP_/D``   0.221     0.421        +200       -0.015      -236
``u_egress.memory[0][50]$_DFFE_PP_/D``  0.230     0.409        +180       -0.017      -247
``u_egress.memory[0][52]$_DFFE_PP_/D``  0.237     0.434        +197       -0.009      -246
``u_egress.memory[1][72]$_DFFE_PP_/D``  0.242     0.413        +171       -0.013      -256
``u_egress.memory[1][52]$_DFFE_PP_/D``  0.252     0.393        +141       -0.017      -269
``u_egress.memory[0][49]$_DFFE_PP_/D``  0.254     0.437        +183       0.019       -235
``u_egress.memory[0][43]$_DFFE_PP_/D``  0.259     0.411        +152       0.005       -255
``u_egress.memory[0][59]$_DFFE_PP_/D``  0.261     0.395        +134       -0.016      -278
======================================  ========  ===========  =========  ==========  =========

Sign-off's 20 worst hold endpoints at the fast corner (ns):

=======================================================================  ========  ===========  =========  ==========  =========
Endpoint                                                                 Sign-off  Flow before  Diff (ps)  Flow after  Diff (ps)
=======================================================================  ========  ===========  =========  ==========  =========
``u_ingress.u_scode.memory[11][3]$_DFFE_PP0P_/SCD``                      0.052     0.082        +30        0.028       -24
``u_notch.g_stream[0].u_stream.u_twiddle1.out_re[4]$_DFF_P_/SCD``        0.074     0.054        -20        0.044       -30
``u_notch.g_stream[0].u_stream.u_inverse2.line_re[15][16]$_DFF_P_/SCD``  0.082     0.054        -29        0.048       -35
``u_cube_strong.g_bank[7].u_sram.u_macro/A_DIN[38]``                     0.083     0.083        +0         0.083       -0
``u_lag_weak.re_low[5]$_DFFE_PP_/SCD``                                   0.089     0.073        -15        0.068       -21
``u_egress.u_leak.memory[0][8]$_DFF_PP0_/SCD``                           0.089     0.161        +72        0.066       -23
``u_notch.g_stream[0].u_stream.u_forward1.line_im[5][7]$_DFF_P_/SCD``    0.090     0.079        -10        0.076       -14
``u_notch.g_stream[0].u_stream.u_forward1.line_im[6][7]$_DFF_P_/SCD``    0.091     0.081        -10        0.077       -14
``u_notch.g_stream[0].u_stream.u_forward1.line_im[11][6]$_DFF_P_/D``     0.094     0.083        -10        0.080       -14
``u_notch.g_stream[0].u_stream.u_inverse4.line_re[44][6]$_DFF_P_/SCD``   0.094     0.088        -7         0.082       -12
``u_notch.g_stream[0].u_stream.u_inverse4.line_im[11][11]$_DFF_P_/SCD``  0.095     0.087        -8         0.082       -13
``u_notch.g_stream[0].u_stream.u_forward0.line_re[48][6]$_DFF_P_/D``     0.096     0.089        -6         0.079       -17
``u_notch.g_stream[0].u_stream.u_forward1.line_im[17][8]$_DFF_P_/SCD``   0.096     0.081        -15        0.082       -14
``u_notch.g_stream[0].u_stream.u_forward1.line_im[9][7]$_DFF_P_/D``      0.096     0.085        -11        0.082       -14
``u_egress.rec_data[8]$_DFFE_PP_/SCD``                                   0.096     0.083        -13        0.065       -31
``u_cube_strong.g_bank[4].u_sram.u_macro/A_DIN[37]``                     0.096     0.110        +14        0.095       -1
``u_notch.g_stream[0].u_stream.u_inverse4.line_im[16][5]$_DFF_P_/D``     0.097     0.090        -7         0.085       -12
``u_lag_weak.history[1][21]$_DFFE_PP_/SCD``                              0.097     0.095        -2         0.082       -16
``u_cube_strong.g_bank[0].u_sram.u_macro/A_DIN[36]``                     0.097     0.116        +19        0.098       +0
``u_cube_weak.g_bank[5].u_sram.u_macro/A_DIN[54]``                       0.098     0.109        +11        0.099       +1
=======================================================================  ========  ===========  =========  ==========  =========

Over every endpoint, the flow is now at most 15 ps more optimistic than
sign-off in setup (median 19 ps more pessimistic) and at most 23 ps in hold.
Before the change it was up to 858 ps and 160 ps more optimistic.

The flow is now the pessimistic one on the worst setup paths, by 134 to 278 ps,
and most of that is not wire RC. On the same 20 endpoints, the flow's timer
reads 80 to 209 ps below sign-off with sign-off's own SPEF, and 44 to 124 ps
below with sign-off's Liberty and the flow's SPEF. The flow reads the kit's
standard-cell Liberty (``libs.ref``), and sign-off reads the platform's copy,
which differs from it (pin capacitance ranges, among others). The flow has
read the platform's copies since commit ``1e88a68``, as sign-off does.

Clock report on routed wires
----------------------------

The clock report now extracts a routed DEF as above, at the capacitance of
each corner, and judges clock-pin slew at typical. ``make clock-report`` on
the ``6_final.def`` of ``route_l1_r8`` passes:

========  =====  ==============  ====================  =========
Corner    Clock  Clock-pin slew  Insertion delay (ns)  Skew (ns)
                 (ps)            min, max, mean
========  =====  ==============  ====================  =========
typical   clk    139.3           2.505, 3.199, 2.636   0.694
typical   pclk   45.2            0.338, 0.348, 0.342   0.009
slow      clk    201.3           3.985, 5.225, 4.206   1.241
slow      pclk   70.1            0.542, 0.555, 0.549   0.013
fast      clk    111.1           1.700, 2.101, 1.779   0.401
fast      pclk   30.3            0.222, 0.232, 0.227   0.010
========  =====  ==============  ====================  =========

The 168 ps read before came from wires estimated from placement. Sign-off's
clocks check read 135.3 ps. With the limit set to 130 ps as a test, the report
failed and named the two leaves over it: ``clknet_leaf_2586_clk``
(``sg13g2_buf_4``, fanout 6, 377 um of wire, 139.3 ps) and
``clknet_leaf_1799_clk`` (``sg13g2_buf_4``, fanout 4, 467 um, 130.3 ps).

Not checked
-----------

- No new run of the flow was made. The new wire values have not been through
  placement, the tree and global routing, and the final stage was replayed on
  the database of ``route_l1_r8`` without its repair round.
- The repair round extracts inside the router's own repair command at nominal
  capacitance, so it still does not see the factor of 1.12 at the slow corner.
  Its setup margin was raised from 0.08 to 0.12 ns for that.
- ``wire_rc.tcl`` holds slow-corner values for every corner. At the fast
  corner the estimates are therefore about 27% heavy, which is optimistic for
  hold before routing.
- TopVia1 carries 119 vias in this layout, too few to fit its resistance.
