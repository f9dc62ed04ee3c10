Run 15: layouts of the spare base
=================================

Release 1.4 lays the block out again from release 1.3's RTL, with the metal revision in ID's low
byte, 36 spare clusters and a clock tree that takes the spares as sinks. Four layouts were routed
to GDS with ``make final THREADS=8``, all from the same synthesized netlist (SHA-256
24e504eb..., 28,030 cells, 302,403 um2 of standard cells). Each was measured with the project's
skew check, its spare report and some of sign-off's checks (``signoff run signoff/rsc.toml
--only ...``). Layout C is the release candidate, and the release run (run 17) rebuilt it to the
bit.

======  ================  ================================================================
Layout  Commit            Change from the layout before
======  ================  ================================================================
A       d88e9c8           spare clusters and revision ties on release 1.3's tree, repair
                          aiming at 0 ns of setup slack, met3 reserve 0.1 in global route
B       b8fccf7, 51dd588  far split cells in the channels, small gated groups kept whole,
                          ``clkbuf_1`` and ``clkbuf_2`` as delay steps, repair aiming at
                          0.25 ns, met3 reserve 0.05
B'      2526a30           each spare gate's enable on ``test_mode``
C       904380d           ``clkdlybuf4s50_1`` left out of the tree's sizing
======  ================  ================================================================

Layout A
--------

The first global route had no track over, but after the repairs three gcell edges at the mouth of
the channel between B3 and the hold bank (x 2,235 to 2,249 um, y 793 to 814 um) were three
tracks over, and the project's overflow check failed. The flow was continued past it once to
measure the layout. The check's verdict stands, and nothing was signed off on this layout.

The project's skew check read 0.801 ns at ss in the functional mode, over the 0.7 ns limit. The
earliest sink was a mapper register under a gate copy over one leaf (2.860 ns) and the latest a
register of the writer (``u_writer.high_word[3]``, 3.661 ns). 74 sinks arrived after 3.45 ns, 43
of them behind the writer's gate and 30 behind the walker's row gate
(``u_walker.u_rows.u_a_gate``), both in the north band. Routed arrivals at ss, by 0.1 ns:

.. code-block:: text

   2.9: 166  3.0: 1217  3.1: 3175  3.2: 1948  3.3: 588  3.4: 211  3.5: 31  3.6: 11  3.7: 32

The clock path to the writer shows the cause. The tap's split cell over that far group stood on
the trunk line in the south band and drove its wire round the hold bank to the north band, and
the gate behind it then switched on a slow edge.

==================================  ==================  ========  =========  =========
cell on the path to the writer      type                load      delay, ss  edge out
==================================  ==================  ========  =========  =========
``clk_trunk_1_1_split4``            ``clkinv_16``       0.178 pF  0.446 ns   0.249 ns
``clk_trunk_0_3_split54``           ``clkbuf_16``       0.265 pF  0.521 ns   0.413 ns
``u_writer.u_write_gate.gate``      ``sdlclkp_4``       0.064 pF  0.650 ns   0.316 ns
``clk_leaf_157``                    ``clkbuf_8``        0.041 pF  0.370 ns   0.133 ns
==================================  ==================  ========  =========  =========

Setup read +0.136 ns in the flow's ECO stage and +0.126 ns on the project's own probe, at
``u_interp.weight_1[5]`` from ``u_interp.azimuth_offset_0[11]`` through 26 levels of logic, with
the mapper's span products at +0.17 ns and the walker's setup at +0.22 ns. Routed slack comes out
about 0.15 ns under the global route's estimate, which repair at 0 ns did not allow for. Hold read
+0.125 ns. The spare report passed, with a reach of 340.6 um at most and 279.3 um at the 95th
percentile. On the same build the synthesized netlist was proved equal to the RTL, the IHP
reference synthesized from the same RTL was proved equal as well, and the workload gave the same
stream on both netlists (38,607 records in 41,147 cycles, ``pixel_rate`` 0.973).

Layout B
--------

Three changes of the tree (commit b8fccf7) address the north band and the early gate copies:

* The split cell over a far group of branches stands in the nearest channel, halfway up to the
  group, so the tap and that cell each drive half of the way round the macros.
* A gated group that fits in one leaf stays whole at the tap nearest its centre. A spare
  cluster's gate is therefore never copied.
* An early branch may take a ``clkbuf_1`` or ``clkbuf_2`` as its delay cell, a finer step than the
  delay cells alone.

The writer's and the row gate's branches moved from 3.66 to 3.44 ns at ss. Repair now aims at
0.25 ns of setup slack (commit 51dd588), and met3 keeps a reserve of 0.05 in global route. At 0.1
the clusters of the south band left met3 one track over under the hold bank (x 2,311 um,
y 234 um).

On the way, the flow's ECO stage failed once on four slew misses at ``pclk`` branch inputs (0.75
to 0.78 ns against 0.75 ns). A north band cluster near the west end (``spare_02``) on ``pclk`` had
stretched the ``pclk`` root's net along the north band. ``pclk`` clusters are now only those west
of the middle of B0 and below the macro row's top, ``spare_00`` at the west end and ``spare_01``
in the south band beside the bridge.

Layout B read 0.540 ns of skew at ss in the functional mode and 0.551 ns in shift on the project's
check, 0.312 ns at tt and 0.204 ns at ff. Sign-off's setup slack was +0.669 ns and hold
+0.127 ns, but its constrained check failed:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 390 s
           fail endpoints/func: 21 endpoints are unconstrained: scan_lockup_0/D, scan_out[7],
                u_bridge.request$_DFF_PP0_/SCD, u_interp.near_weight_3[4]$_DFF_P_/SCD,
                u_mapper.g_cordic[11].u_stage.y_out[9]$_DFF_P_/SCD and 16 more
           fail endpoints/shift: 21 endpoints are unconstrained: scan_lockup_0/D, scan_out[7],
                u_bridge.request$_DFF_PP0_/SCD, u_interp.near_weight_3[4]$_DFF_P_/SCD,
                u_mapper.g_cordic[11].u_stage.y_out[9]$_DFF_P_/SCD and 16 more

The failing endpoints are the scan data pins that follow spare flops in the chains. Sign-off's
timer propagates the constant on the spare gate's GATE pin, tied low, and passes over the test
enable SCE, so it took the spare flops' clock as stopped in shift as well. Commit 2526a30 connects
GATE to ``test_mode``, as SCE is. The gate's output stays CLK and (GATE or SCE), which is CLK and
``test_mode``, shut in the functional mode and open in test, and sign-off now times the spare
flops' shift paths.

``make stream-release`` on this netlist against release 1.3's (55368f3a...) found the 519,094
records of the twelve bench runs equal in order. All four layouts share the netlist.

Layout B'
---------

With GATE on ``test_mode`` the constrained check passed, but the project's skew at ss rose to
0.691 ns. One register set it alone, ``u_window.read_high_enable[1]`` at 3.533 ns, 0.144 ns
after the next sink. Its clock passed ``clk_branch_28``, a ``clkdlybuf4s25_1`` ahead of an early
branch (0.531 ns), and then ``clk_leaf_49``, a ``clkdlybuf4s50_1`` over that one register
(0.802 ns). Sizing had chosen the slowest delay cell as the leaf to bring a lone sink to the mean,
and after routing it came out far later than the placement estimate. Commit 904380d leaves
``clkdlybuf4s50_1`` out of the sizing choices. It remains a delay cell ahead of a branch.

Layout C
--------

Layout C reads 0.564 ns of skew at ss in both modes on the project's check, 136 ps under the
limit, with the earliest sink at port 1 of bank 0 (2.847 ns) and the latest in the writer
(3.411 ns). Sign-off's setup slack is +0.431 ns at ss in the functional mode and hold +0.116 ns
at ff.

.. code-block:: text

   skew ss_100C_1v60 func max: 0.564 ns (limit 0.700) over 7313 sinks, 18 macro clock pins,
     68 spare flops stopped: earliest 2.847 g_slice[0].u_slice.bank.memory/clk1,
     latest 3.411 u_writer.g_meta[6].beats_taken[5]$_DFFE_PP_/CLK: pass
   skew ss_100C_1v60 shift max: 0.564 ns (limit 0.700) over 7381 sinks, 18 macro clock pins,
     0 spare flops stopped: earliest 2.847 g_slice[0].u_slice.bank.memory/clk1,
     latest 3.411 u_writer.g_meta[6].beats_taken[5]$_DFFE_PP_/CLK: pass
   PASS  slack        45 of 45 items passed, 159 s
   figures: period_ns=10 setup_slack_ns=0.43062 hold_slack_ns=0.11596
   spares reach: largest 342.4 um (u_mapper.g_cordic\[7\].u_stage.sideband_q\[15\]$_DFF_P_
     to spare_22), 95th percentile 276.2 um, 0 of 40092 cells over 350 um: pass
   spares flops: 72 spare flops, by chain 0:16 1:0 2:0 3:0 4:24 5:0 6:0 7:32,
     by clock clk 68, pclk 4: pass
   spares total: pass

``make spare-report-bad`` moves ``spare_10_flop_0`` RESET_B onto the cluster tie's low output in a
copy of the DEF, and the report fails on exactly that pin
(``fail map: spare_10_flop_0 RESET_B on spare_10_low, expected on spare_10_high``).

Before and after
----------------

Release 1.3 is its release run (run 14). Skew is the project's check in the functional mode,
setup and hold are sign-off's where it ran and otherwise the flow's ECO stage (marked e), and
power is sign-off's on the workload at tt.

=============================  ==========  ==========  ==========  ==========  ==========
figure                         1.3         A           B           B'          C
=============================  ==========  ==========  ==========  ==========  ==========
skew at ss, own                0.669 ns    0.801 ns    0.540 ns    0.691 ns    0.564 ns
skew at tt, own                0.392 ns    \-          0.312 ns    0.442 ns    0.325 ns
skew at ff, own                0.248 ns    \-          0.204 ns    0.303 ns    0.205 ns
skew, sign-off                 0.668 ns    \-          0.560 ns    0.651 ns    0.580 ns
clock slew at tt               131 ps      \-          130 ps      138 ps      142 ps
setup at ss, func              +0.387 ns   +0.136 e    +0.669 ns   +0.695 ns   +0.431 ns
hold at ff                     +0.116 ns   +0.125 e    +0.127 ns   +0.115 ns   +0.116 ns
power, workload at tt          125.69 mW   \-          126.29 mW   125.66 mW   125.59 mW
global route overflow          0           3 tracks    0           0           0
spare reach, largest           \-          340.6 um    \-          \-          342.4 um
spare reach, 95th percentile   \-          279.3 um    \-          \-          276.2 um
placed cells                   39,665      \-          40,733      40,598      40,776
sign-off constrained check     pass        not run     fail        pass        pass
=============================  ==========  ==========  ==========  ==========  ==========

Layout C's power splits into 78.15 mW for the SRAMs, 17.73 mW for the clock tree, 17.87 mW for
registers and gates and 11.84 mW for other logic, against 78.15, 17.67, 18.08 and 11.79 mW in
release 1.3. The clock tree draws 0.06 mW more than release 1.3's, far less than the plan's
estimate of about 1 mW for the spare gates' clock pins and branches, and within the spread of
layouts B, B' and C (126.29 to 125.59 mW). Setup slack moved by 0.26 ns between layouts B' and C,
which differ in one sizing choice of the tree, the variation from layout to layout that run 13
also saw.

Worst setup paths
-----------------

==========================================  ===============  ===============  ====================
endpoint                                    release 1.3      layout A, own    layout C, own
==========================================  ===============  ===============  ====================
walker setup, ``u_setup.prepared_r0``,      +0.387 ns,       +0.22 ns         not among the 12
``prepared_r1``                             sign-off, worst                   worst, above +0.38 ns
interpolator, ``u_interp.weight_1``         \-               +0.126 ns,       +0.28 ns (bit 8)
                                                             worst (bit 5)
mapper span, ``u_mapper.u_span``            \-               +0.17 ns         +0.22 ns, worst
                                                             (``angle_a``)    (``rc_e[8]``)
``u_window.holds_earlier_1``                \-               \-               +0.33 ns
``u_walker.u_setup.sine[13]``               \-               \-               +0.35 ns
==========================================  ===============  ===============  ====================

The project's probe times the layout on its own extraction and reads about 0.2 ns below sign-off,
which found layout C's worst path at the same endpoint, +0.431 ns from ``u_mapper.scale_k[1]``
to ``u_mapper.u_span.rc_e[8]``. On both layouts of release 1.4 the mapper's span products and the
interpolator's weight lead, with the walker's setup behind them. Release 1.3's worst path was in
the walker's ray step (``u_setup.step`` to ``prepared_r1``).

Tree levels
-----------

The placement estimate at the tree (``make clock-levels``, ss), on release 1.3's tree database
and on layout C's:

===============================  ============================  ============================
level                            release 1.3, mean (range)     layout C, mean (range)
===============================  ============================  ============================
1, roots                         0.72                          0.72
2                                1.30 (1.23 to 1.37)           1.32 (1.32 to 1.33)
3                                1.72 (1.57 to 1.87), 9        1.73 (1.65 to 1.85), 10
4, taps                          2.11 (1.93 to 2.36), 76       2.14 (1.96 to 2.43), 89
5, free branch cells             2.47, 73                      2.39, 160
5, gates                         2.55, 482                     2.58, 415
6, free                          2.89, 127                     2.93, 142
6, gated                         2.91, 1,276                   2.94, 1,195
7, free                          \-                            2.99, 15
7, gated                         3.05, 30                      2.99, 135
sinks                            2.92 (2.70 to 3.24), 7,313    2.98 (2.77 to 3.30), 7,381
===============================  ============================  ============================

The counts after a range are cells or sinks. Layout C splits its taps into 89 cells against 76,
since the far groups have cells of their own in the channels, and has 160 free branch cells at
level 5 against 73. 91 of them are ``clkbuf_1`` and ``clkbuf_2`` used as delay steps ahead of
early branches. Gate copies fell from 354 to 320, since no small gated group is split. 858
registers and 5 SRAM clock pins sit seven cells below the port, against 143 and 6. The
estimate's spread is about the same on both trees (0.54 ns). After routing, layout C's spread at
ss is 105 ps below release 1.3's, because the far groups are now driven from the channels and no
lone sink sits behind the slowest delay cell.

Failed and unchecked
--------------------

* Layout A's overflow check failed, and its layout was finished once past it for measurement
  only. Its skew failed the 0.7 ns limit.
* Layout B's sign-off constrained check failed on the spare flops' shift paths.
* The flow's ECO stage failed once on ``pclk`` slew during layout B.
* Sign-off ran only in part. On layouts B and B' it ran structure, placement, electrical, slack,
  clocks, constrained, power and, on B', antenna and routing. On layout C it ran slack, structure,
  crossings, placement, antenna, electrical, clocks, constrained, power and routing. DRC, LVS,
  IR drop, the grid, the bench, sign-off's equivalence and the other checks did not run on these
  layouts.
* The project's scan check, four-state check, drop check, utilization and pin checks and the cell
  origins did not run on these layouts. The release run covers them.
