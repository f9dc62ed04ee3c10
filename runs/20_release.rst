Release run of release 1.5
==========================

Run 20 is ``make signoff THREADS=8 RECORD=--record`` on a clean checkout of commit 725f21f with an
empty build folder, followed by ``signoff run signoff/rsc.toml --release`` and ``signoff run
signoff/rsc_metal.toml -D build=... --release`` on the same build, each with a folder of its own.
The make run rebuilt release 1.4's layout to the bit (routed DEF SHA-256 6f02bebf..., GDS
74f8f8fe..., as run 17), signed off block ``rsc`` with the project's own checks and the hand-off
views, ran the IHP reference's checks, made release 1.5's change on that layout (routed DEF
d057c379..., GDS b0d25d75..., routed netlist cdb5eef7..., patched synthesis 5e1cf37a..., as run
18), built the IHP reference of the patched RTL, signed off level ``rsc_metal`` and ran the own
checks on the change's layout. It took 174 minutes on eight threads. The ``--release`` run
of ``rsc`` started once the block's record was written, while the make run went on (48 minutes on
six threads), and that of ``rsc_metal`` once the level's record was written (49 minutes on
six threads).

In the make run, the block's lock check found no locked copy beside the clean checkout and was not
applicable; ``signoff run signoff/rsc.toml --only lock`` on the same checkout, with the lock in
place, passed (3 of 3) before the level's sign-off and both ``--release`` runs, which compared it
as well.

Sign-off verdicts:

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``rsc``, whole run, ``--record``          SIGNOFF PASS, 29 checks passed; lock (see above), frozen,
                                          rebuilt, levels and record not applicable
``rsc``, ``--release``                    SIGNOFF PASS, 31 checks passed, lock and record among them;
                                          frozen, rebuilt and levels not applicable; control mutants
                                          19 of 20 (bar 14), mutant 107 left
``rsc_ihp``, reference checks and early   SIGNOFF PARTIAL by design: 11 checks of the RTL, bench and
                                          netlist passed, and 4 of the early run; the layout checks
                                          need a layout, which the reference has not
``rsc_metal``, whole run, ``--record``    SIGNOFF PASS, 31 checks passed, frozen against release 1.4's
                                          routed DEF and the 14 faults among them; rebuilt, levels
                                          and record not applicable
``rsc_metal``, ``--release``              SIGNOFF PASS, 32 checks passed, lock and record among them;
                                          rebuilt and levels not applicable; control mutants 19 of 20,
                                          mutant 107 left as on the base
========================================  =============================================================

The project's own checks in the same run:

============================================  ==========================================================
Check                                         Result
============================================  ==========================================================
release 1.4 layout: skew, drop, utilization   0.564/0.325/0.205 ns at ss/tt/ff; 8.52 mV VDD, 9.90 mV
                                              VSS; start 45.28%, placed 49.5%
release 1.4 layout: spare report, scan,       36 clusters, 684 cells, reach 342.4 um; eight chains of
four-state check                              931 and 932 flops; no unknown bit in 11,102 ``clk`` and
                                              3,469 ``pclk`` cycles
long bench runs, ``make bench-long``          shared hold slot, throughput 0.97352 at 13 iterations
                                              and 0.97291 at 18, all twelve runs at 12.5 ns
hand-off views of release 1.4                 33 passed, 0 failed
IHP reference of release 1.4                  35,313 cells, +3.456 ns at slow at 80 MHz, EQUIVALENT,
                                              stream check PASS
change, ``make metal-eco``                    35 cells reconnected, 59 nets routed again, 0 cells
                                              added, moved, resized or removed; patched testbench
                                              passes at gate level (four runs)
IHP reference of release 1.5                  35,307 cells, +3.287 ns at slow at 80 MHz, EQUIVALENT to
                                              the patched RTL, stream check PASS against release 1.5's
                                              routed netlist
release 1.5 layout: skew, drop                0.563/0.324/0.205 ns at ss/tt/ff; 8.53 mV VDD, 9.90 mV
                                              VSS
release 1.5 layout: scan, four-state check    eight chains, every bit shifted out; no unknown bit
                                              (patched RTL, STATUS bit 5 known after reset)
release 1.5 layout: spare report              30 cells used in 12 clusters, 654 on the tie map,
                                              spare_02_flop_1 and spare_18_flop_1 clocked every
                                              cycle, revision 0x02; the bad copy fails
changed-mask list, ``make mask-list``         PASS, 8 masks (mcon, met1, via, met2, via2, met3, met2
                                              and met3 fill); li1 drawing equal; the bad copy fails
record stream against release 1.4             12 locked runs, 519,094 records equal in order to
                                              release 1.4's netlist
hand-off views of release 1.5                 33 passed, 0 failed
============================================  ==========================================================

Every figure of both levels equals the runs that made it first: release 1.4's in run 17 (setup
+0.431 ns, hold +0.116 ns, shift +21.73 ns, power 125.59 mW, sign-off skew 0.580 ns, IR drop 7.40
mV) and release 1.5's in runs 18 and 19 (power 125.64 mW, sign-off skew 0.579 ns, wire 2.950 m,
the other figures as release 1.4's). The recorded rows of ``runs/signoff.csv`` for ``rsc`` and
``rsc_metal`` are those of this run, and they equal the rows before it value for value.

The workload activity of both levels now comes from one recipe with the bench's quiet SRAM models
(commit 725f21f); before the run, both rules gave SAIF files byte-equal to those of runs 17 and 18
on the same layouts.

Not run in this record: the trial change (run 16, rebuilt from commit ff9cd04), a layout of the
IHP reference, and a ``--release`` run of the IHP reference, which has no layout to sign off.
Excerpts of the reports are in ``20_excerpts.txt``.
