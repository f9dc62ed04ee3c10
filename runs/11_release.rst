Release run of release 1.2
==========================

Run 11 is ``make signoff THREADS=8 RECORD=--record`` on a clean checkout of commit ebfb12b with an
empty build folder, followed by ``signoff run signoff/rsc.toml --release`` on the same build. It
rebuilt the layout of run 10 exactly (routed DEF SHA-256 5ff20b11..., GDS f9f7164a...), ran the
project's own checks, then the block's sign-off with the power goal and the 21 faults, the hand-off
views and their checks, and the IHP reference's sign-off. The make run took 85 minutes on eight threads. A first
``--release`` run, started while the make run was still signing off, failed only its record check,
whose figures were still release 1.0's; the make run then wrote ``runs/signoff.csv``, and a second
``--release`` run on the same build held the figures to it.

Sign-off verdicts:

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``rsc``, whole run, ``--record``          SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels and
                                          record not applicable
``rsc``, ``--release`` (first)            SIGNOFF FAIL on record alone (power 99.19 against the
                                          recorded 124.01 mW and four more figures); 30 passed
``rsc``, ``--release`` (second)           SIGNOFF PASS, 31 checks passed, record among them; frozen, rebuilt and levels not
                                          applicable; control mutants 19 of 20 (bar 14), mutant 107 left
``rsc_ihp``, reference checks and early   SIGNOFF PARTIAL by design: 11 checks of the RTL, bench and
                                          netlist passed, and 4 of the early run; the layout checks
                                          need a layout, which the reference has not
========================================  =============================================================

The project's own checks in the same run:

============================================  ==========================================================
Check                                         Result
============================================  ==========================================================
scan shift, ``make scan-check``               eight chains of 920 and 921 flops, every bit shifted out
four-state control outputs, ``make xcheck``   11,102 clk and 3,469 pclk cycles, no unknown bit
skew, ``make check-skew``                     0.646 ns at ss, 0.340 ns at tt, 0.217 ns at ff (limit 0.7)
drop, ``make check-ir``                       6.75 mV on VDD, 7.83 mV on VSS (limit 48 mV)
starting utilization                          45.01% (45 +/- 0.5%), 49.0% placed
outline and pins, ``make compare-pins``       die and 238 pins in order equal to release 1.1's DEF
                                              (run 08, SHA-256 8a263578...)
long bench runs, ``make bench-long``          shared hold slot and throughput at 13 and 18 iterations
IHP reference                                 34,467 cells as delivered, setup +3.046 ns at slow,
                                              proved equal to the RTL
stream check                                  38,607 records in 41,147 cycles with THRESHOLD 0x20, equal
                                              on the sky130hd netlist and the IHP reference
hand-off views, ``make handoff``              33 checks passed, 0 failed, on release 1.2's views
============================================  ==========================================================

Before and after, against release 1.1 (run 08):

==================================  ===============  ===============
figure                              release 1.1      release 1.2
==================================  ===============  ===============
power, workload at tt               124.09 mW        99.19 mW
SRAMs (57.0 mW fixed)               86.19 mW         62.56 mW
clock tree                          14.83 mW         13.64 mW
registers and gates                 14.21 mW         14.35 mW
other logic                         8.80 mW          8.63 mW
setup slack, ss, func               +0.656 ns        +0.856 ns
hold slack, ff                      +0.111 ns        +0.098 ns
clk arrival, ss, mean               4.13 ns          2.86 ns
latest register or macro pin, ss    4.53 ns          3.29 ns
clock skew, sign-off                0.307 ns         0.626 ns
clock slew, tt                      104 ps           137 ps
port register skew                  0.131 ns         0.234 ns
IR drop, sign-off                   8.10 mV          5.84 mV
placed cells                        37,508           35,064
cell area                           0.437 mm2        0.430 mm2
wire                                2.89 m           2.80 m
==================================  ===============  ===============

Power of each SRAM port before and after, from the selected share of the workload's 41,147 cycles
at each macro clock pin (gate-level run of this layout) and the typical Liberty's energy for both
edges of a cycle. This estimate leaves out what the macros' other pins draw, and sign-off's SRAM
part, less the 57.0 mW fixed, falls from 29.2 to 5.6 mW:

===========================  ==========  =============  ============  ===========
Port                         Selected    Before         After         Saved
===========================  ==========  =============  ============  ===========
spoke banks, port 0 (8)      13 to 25%   8 x 1.53 mW    2.34 mW       9.93 mW
spoke banks, port 1 (8)      16 to 32%   8 x 1.53 mW    2.93 mW       9.34 mW
hold bank, port 0            1.5%        2.21 mW        0.03 mW       2.18 mW
hold bank, port 1            1.6%        2.21 mW        0.04 mW       2.17 mW
all 18 ports                             29.0 mW        5.3 mW        23.6 mW
===========================  ==========  =============  ============  ===========

The clock tree per level, the trials that chose it and the first layouts are in runs 09 and 10. The
layout picture is ``doc/layout.png``, and excerpts of the sign-off reports are in
``11_excerpts.txt``.
