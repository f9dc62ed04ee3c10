Release run of release 1.4
==========================

Run 17 is ``make signoff THREADS=8 RECORD=--record`` on a clean checkout of commit 904380d with an
empty build folder, followed by ``signoff run signoff/rsc.toml --release`` on the same build. It
rebuilt layout C of run 15 exactly (routed DEF SHA-256 6f02bebf..., GDS 74f8f8fe...,
synthesized netlist 24e504eb...), ran the project's own checks with the spare report among them,
then the block's sign-off with the power goal of 130 mW and the 21 faults, the hand-off views and
their checks, and the IHP reference's sign-off. The make run took 74 minutes on eight threads and
the ``--release`` run 40 minutes.

Sign-off verdicts:

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``rsc``, whole run, ``--record``          SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and
                                          record not applicable
``rsc``, ``--release``                    SIGNOFF PASS, 31 checks passed, record among them; frozen,
                                          rebuilt and levels not applicable; control mutants 19 of 20
                                          (bar 14), mutant 107 left
``rsc_ihp``, reference checks and early   SIGNOFF PARTIAL by design: 11 checks of the RTL, bench and
                                          netlist passed, and 4 of the early run; the layout checks
                                          need a layout, which the reference has not
========================================  =============================================================

The project's own checks in the same run:

============================================  ==========================================================
Check                                         Result
============================================  ==========================================================
spare report, ``make spare-report``           36 clusters and 684 cells, 2,088 connections of the tie
                                              map as planned, reach 342.4 um at most and 276.2 um at
                                              the 95th percentile, 72 spare flops (68 ``clk``, 4
                                              ``pclk``), revision 0x01 from 8 tie cells
scan shift, ``make scan-check``               eight chains of 931 and 932 flops, spare flops included,
                                              every bit shifted out
four-state control outputs, ``make xcheck``   11,102 ``clk`` and 3,469 ``pclk`` cycles, no unknown bit
skew, ``make check-skew``                     0.564 ns at ss, 0.325 ns at tt, 0.205 ns at ff (limit
                                              0.7), in both modes
drop, ``make check-ir``                       8.52 mV on VDD, 9.90 mV on VSS (limit 48 mV), SRAMs at
                                              7.5 and 11.25 mW
starting utilization                          45.28% (45 +/- 0.5%), 302,403 um2 synthesized, 49.5%
                                              placed
long bench runs, ``make bench-long``          shared hold slot (2,303,465 records), throughput
                                              0.97352 at 13 iterations and 0.97291 at 18, all twelve
                                              bench runs at 12.5 ns
IHP reference                                 35,313 cells as delivered, setup +3.456 ns at slow at
                                              80 MHz, proved equal to the RTL
stream check                                  38,607 records in 41,147 cycles, equal on the sky130hd
                                              netlist and the IHP reference
hand-off views, ``make handoff``              33 checks passed, 0 failed, on release 1.4's views
============================================  ==========================================================

The synthesized netlist is the one of run 15, whose twelve bench runs at 10 ns gave the same
519,094 records in the same order as release 1.3's netlist (``make stream-release``, SHA-256
55368f3a...). After the run, the script of ``make compare-pins`` found the die and the 238 pins,
in order, equal to those of release 1.3's routed DEF (run 14, SHA-256 d344e240...).

Before and after, against release 1.3 (run 14):

==================================  ===============  ===============
figure                              release 1.3      release 1.4
==================================  ===============  ===============
power, workload at tt               125.69 mW        125.59 mW
SRAMs                               78.15 mW         78.15 mW
clock tree                          17.67 mW         17.73 mW
registers and gates                 18.08 mW         17.87 mW
other logic                         11.79 mW         11.84 mW
setup slack, ss, func               +0.387 ns        +0.431 ns
setup slack, ss, shift              +21.88 ns        +21.73 ns
hold slack, ff                      +0.116 ns        +0.116 ns
clk arrival, ss, mean               2.89 ns          2.95 ns
latest register or macro pin, ss    3.42 ns          3.41 ns
clock skew, sign-off                0.668 ns         0.580 ns
clock skew at ss, own check         0.669 ns         0.564 ns
clock slew, tt                      131 ps           142 ps
port register skew                  0.435 ns         0.219 ns
IR drop, sign-off                   7.32 mV          7.40 mV
synthesized cells                   28,173           28,030
start utilization                   45.27%           45.28%
placed cells                        39,665           40,776
cell area                           0.449 mm2        0.455 mm2
wire                                3.11 m           2.94 m
scan chains                         922 and 923      931 and 932
==================================  ===============  ===============

Placed cells by origin against release 1.3 (``make cell-origins``):

===============================  ===========  ===========
origin                           release 1.3  release 1.4
===============================  ===========  ===========
synthesized logic                26,811       26,430
timing repair                    6,837        7,589
design-rule repair               2,667        2,573
clock tree                       1,583        1,686
hold buffers                     639          690
spare cells                      \-           684
scan enable tree                 356          361
clock gate copies                354          323
port buffers                     217          225
antenna diodes and buffers       144          165
tie cells                        56           49
scan lockup latches              1            1
all                              39,665       40,776
===============================  ===========  ===========

The 1,111 more cells are the 684 spares, 752 more timing repair cells, since repair now aims for
0.25 ns of setup slack, and 103 more clock tree cells. Synthesis kept 381 fewer of its own cells
in the layout. The estimate of about 37,000 cells is exceeded by 10%.

The worst setup path at ss in the functional mode runs in the mapper's span products, from
``u_mapper.scale_k[1]`` to ``u_mapper.u_span.rc_e[8]`` (+0.431 ns), and in shift from bank 4's
``dout0[10]`` to its read slice (+21.73 ns). The worst hold path at ff is
``u_window.azimuth_offset_1[16]`` to ``azimuth_offset[16]`` (+0.116 ns). The clock tree is layout
C's, whose levels are in the record of run 15.

The margins that the plan asks of the base hold: the skew at ss is 136 ps under its limit on the
project's check (aim 50 ps), the setup slack +0.431 ns against release 1.3's +0.387 ns, and the
power 4.4 mW under its goal with the spares in it. The clock slew at tt rose to 142 ps, 8 ps under
its limit of 150 ps.

The power falls 0.1 mW against release 1.3. The clock tree draws 0.06 mW more with the 36 spare
gates, registers and gates 0.21 mW less, other logic 0.05 mW more. The plan's estimate of about
1 mW for the spare gates' clock pins and branches was not borne out. Excerpts of the reports are
in ``17_excerpts.txt``.

The IHP reference has no layout, so its placement, routing, power, drop, DRC, LVS and whole-run
timing checks did not run. At fast it misses hold on 529 endpoints by up to 0.263 ns, 483 of them
SRAM input pins, which are left to an IHP layout as in release 1.3. The metal-only trial is not
part of ``make signoff`` and has its own record.
