Release run of release 1.3
==========================

Run 14 is ``make signoff THREADS=8 RECORD=--record`` on a clean checkout of commit 6064e61 with an
empty build folder, followed by ``signoff run signoff/rsc.toml --release`` on the same build. It
rebuilt the layout of run 13 exactly (routed DEF SHA-256 d344e240..., synthesized netlist
55368f3a...), ran the project's own checks, then the block's sign-off with the power goal of
130 mW and the 21 faults, the hand-off views and their checks, and the IHP reference's sign-off.
The make run took 70 minutes on eight threads and the ``--release`` run 34 minutes.

Sign-off verdicts:

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``rsc``, whole run, ``--record``          SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and
                                          record not applicable
``rsc``, ``--release``                    SIGNOFF PASS, 31 checks passed, record among them; frozen, rebuilt and levels not
                                          applicable; control mutants 19 of 20 (bar 14), mutant 107 left
``rsc_ihp``, reference checks and early   SIGNOFF PARTIAL by design: 11 checks of the RTL, bench and
                                          netlist passed, and 4 of the early run; the layout checks
                                          need a layout, which the reference has not
========================================  =============================================================

The project's own checks in the same run:

============================================  ==========================================================
Check                                         Result
============================================  ==========================================================
scan shift, ``make scan-check``               eight chains of 922 and 923 flops, every bit shifted out
four-state control outputs, ``make xcheck``   11,102 clk and 3,469 pclk cycles, no unknown bit
skew, ``make check-skew``                     0.669 ns at ss, 0.392 ns at tt, 0.248 ns at ff (limit 0.7)
drop, ``make check-ir``                       8.49 mV on VDD, 9.84 mV on VSS (limit 48 mV), SRAMs at
                                              7.5 and 11.25 mW
starting utilization                          45.27% (45 +/- 0.5%), 302,041 um2 synthesized, 49.4%
                                              placed
outline and pins, ``make compare-pins``       die and 238 pins in order equal to release 1.2's DEF
                                              (run 11, SHA-256 5ff20b11...)
long bench runs, ``make bench-long``          shared hold slot, throughput 0.97352 at 13 iterations
                                              and 0.97291 at 18, all twelve bench runs at 12.5 ns
IHP reference                                 35,172 cells as delivered, setup +3.250 ns at slow at
                                              80 MHz, proved equal to the RTL
stream check                                  38,607 records in 41,147 cycles, equal on the sky130hd
                                              netlist and the IHP reference
hand-off views, ``make handoff``              33 checks passed, 0 failed, on release 1.3's views
============================================  ==========================================================

``make stream-release EARLIER_NETLIST=...`` compared this netlist (the same file, run 13) with
release 1.2's on the twelve bench runs at 10 ns: 519,094 records equal in order.

Before and after, against release 1.2 (run 11). Release 1.2's power is also given at 100 MHz, its
energy per cycle on the workload times 1.25:

==================================  ===============  ===============  ===============
figure                              release 1.2      1.2 at 100 MHz   release 1.3
==================================  ===============  ===============  ===============
power, workload at tt               99.19 mW         124.0 mW         125.69 mW
SRAMs                               62.56 mW         78.2 mW          78.15 mW
clock tree                          13.64 mW         17.1 mW          17.67 mW
registers and gates                 14.35 mW         17.9 mW          18.08 mW
other logic                         8.63 mW          10.8 mW          11.79 mW
setup slack, ss, func               +0.856 ns        \-               +0.387 ns
hold slack, ff                      +0.098 ns        \-               +0.116 ns
clk arrival, ss, mean               2.86 ns          \-               2.89 ns
latest register or macro pin, ss    3.29 ns          \-               3.42 ns
clock skew, sign-off                0.626 ns         \-               0.668 ns
clock slew, tt                      137 ps           \-               131 ps
port register skew                  0.234 ns         \-               0.435 ns
IR drop, sign-off                   5.84 mV          \-               7.32 mV
synthesized cells                   25,554           \-               28,173
placed cells                        35,064           \-               39,665
cell area                           0.430 mm2        \-               0.449 mm2
wire                                2.80 m           \-               3.11 m
==================================  ===============  ===============  ===============

Placed cells by origin against release 1.2 (``make cell-origins``):

===============================  ===========  ===========
origin                           release 1.2  release 1.3
===============================  ===========  ===========
synthesized logic                25,139       26,811
timing repair                    4,045        6,837
design-rule repair               2,537        2,667
clock tree                       1,533        1,583
hold buffers                     718          639
scan enable tree                 354          356
clock gate copies                299          354
port buffers                     224          217
antenna diodes and buffers       159          144
tie cells                        55           56
scan lockup latches              1            1
all                              35,064       39,665
===============================  ===========  ===========

The 4,600 more cells are the faster logic that synthesis builds at 10 ns (1,672), the repair after
the tree (2,792 more) and the clock gate copies of branches of four leaves. The estimate of about
37,000 cells is exceeded by 7%.

The clock tree per level at ss (``make clock-levels``, placement estimate at the tree): roots
0.72 ns, level 2 1.30, level 3 1.72, taps 2.11, branch cells 2.47 free and 2.55 gated, sinks 2.89
free and 2.92 gated (2.70 to 3.24). 26 branches of the two clocks carry a delay cell at their clock input, so 143
registers and 6 SRAM clock pins sit seven cells below the port. The SRAM port gate enables have
+3.53 ns at ss against their 8.9 ns budget, and the SRAM inputs +0.164 ns of hold at ff.

The power rises 1.7 mW over release 1.2's energy at 100 MHz, 1.0 mW of it in logic and 0.6 mW in
the tree, from the larger synthesized netlist and its repair. The layout picture is
``doc/layout.png``, and excerpts of the sign-off reports are in ``14_excerpts.txt``.
