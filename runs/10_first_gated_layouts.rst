First layouts of release 1.2
============================

Two layouts of the gated RTL with the constructed clock tree of run 09 were routed to GDS and put
through sign-off's power, clocks, slack and electrical checks (``signoff run signoff/rsc.toml
--only power,clocks,slack,electrical``), with the project's skew, drop, utilization and
cell-origin checks. Each layout takes about a minute and a half from synthesis to GDS.

The first, at commit 6820b82, sized the tree's leaves and branch cells towards the mean arrival
with a sink slew limit of 0.30 ns at ss in the placement-based estimate. It met setup (+0.702 ns)
and hold (+0.089 ns), drew 99.10 mW, and failed sign-off's clock slew at tt:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 214 s
           fail slew/func/tt_025C_1v80: 205.44 ps (at most 150), u_window.sample_mask[8]$_DFF_P_/CLK;
                699 of 7363 pins over
   figures: power_mw=99.095 period_ns=12.5 setup_slack_ns=0.70212 hold_slack_ns=0.08948

The estimate had 653 sinks over 0.25 ns at ss, about as many as the 699 pins over 150 ps that
sign-off found on the routed wires at tt. A limit of 0.22 ns in the sizing, which also forces a
stronger cell where a leaf or branch cell already passes it, leaves no estimated sink over
0.25 ns. The second layout, at commit 216c68d, passes all four checks:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        45 of 45 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 219 s
   PASS  power        4 of 4 items passed
   figures: power_mw=99.19 period_ns=12.5 setup_slack_ns=0.85567 hold_slack_ns=0.097998

The stronger leaves cost 0.09 mW in all and gave setup slack back, as the registers' clock edges
are sharper.

==================================  ===============  ===============  ===============
figure                              release 1.1      6820b82          216c68d
==================================  ===============  ===============  ===============
power, workload at tt               124.09 mW        99.10 mW         99.19 mW
SRAM, fixed and clock pins          86.19 mW         62.56 mW         62.56 mW
clock tree                          14.83 mW         13.63 mW         13.64 mW
registers and gates                 14.21 mW         14.36 mW         14.35 mW
other logic                         8.80 mW          8.55 mW          8.63 mW
setup slack, ss                     +0.656 ns        +0.702 ns        +0.856 ns
hold slack, ff                      +0.111 ns        +0.089 ns        +0.098 ns
clk arrival, ss, mean               4.13 ns          2.87 ns          2.86 ns
clock skew (sign-off)               0.307 ns         0.633 ns         0.626 ns
clock slew, tt                      104 ps           205 ps           137 ps
port register skew                  0.131 ns         0.195 ns         0.234 ns
own skew check, ss                  0.412 ns         0.647 ns         0.646 ns
placed cells                        37,508           35,005           35,064
==================================  ===============  ===============  ===============

The worst setup path of the second layout runs between two CORDIC stages of the mapper
(``u_mapper.g_cordic[5].u_stage.y_out[16]`` to ``g_cordic[6]``, +0.856 ns at ss). The worst hold
path at ff runs from the mapper into the walker's FIFO on a scan input (+0.121 ns), and the worst
at an SRAM input at ss is a read address of bank 1 (+0.506 ns). The clock skew is now twice
release 1.1's, within the 0.7 ns limit: the registers in the channels and the north band, whose
branch wires run up to 700 um from the trunk line, arrive last.

A trial of ``repair_timing -recover_power`` after the tree, with a setup margin of 0.05 ns, changed
no cell, because the estimate at the tree has only 0.27 ns of setup slack left. Placement's own
rebuffering is the repair that was recovered (run 09).
