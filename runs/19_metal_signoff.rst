Run 19: sign-off of rsc_metal on release 1.5's layout
=====================================================

Run 19 is ``make metal-signoff THREADS=8 RECORD=--record`` at commit 0d42219, on the layout of run
18 (routed DEF SHA-256 d057c379..., GDS b0d25d75..., routed netlist cdb5eef7...), whose base is a
copy of run 17's release build of release 1.4. It ran every check of level ``rsc_metal`` with the
patched testbench and cases of commit 4377d88, the 14 faults of the change and the record of the
level's figures, which went into ``runs/signoff.csv``. It took 50 minutes on eight threads. It is
not the release run: the block ``rsc`` was not rebuilt, and no ``--release`` run was made.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  crossings    8 of 8 items passed, 171 s
   PASS  frozen       9 of 9 items passed, 375 s
   PASS  antenna      1 of 1 items passed, 445 s
   PASS  placement    4 of 4 items passed, 648 s
   PASS  power        4 of 4 items passed, 650 s
   PASS  parasitics   3 of 3 items passed, 754 s
   PASS  electrical   19 of 19 items passed, 754 s
   PASS  slack        45 of 45 items passed, 755 s
   PASS  corners      12 of 12 items passed, 756 s
   PASS  coverage     3 of 3 items passed, 760 s
   PASS  equiv        6 of 6 items passed, 761 s
   PASS  grid         7 of 7 items passed, 791 s
   PASS  clocks       16 of 16 items passed, 883 s
   PASS  exceptions   3 of 3 items passed, 883 s
   PASS  sdc          21 of 21 items passed, 884 s
   PASS  constrained  19 of 19 items passed, 884 s
   PASS  macros       11 of 11 items passed, 975 s
   PASS  bench        16 of 16 items passed, 976 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  rtl          7 of 7 items passed, 1087 s
   PASS  gatesim      24 of 24 items passed, 1172 s
   PASS  routing      6 of 6 items passed, 1205 s
   PASS  lvs          11 of 11 items passed, 1299 s
   PASS  mutants      2 of 2 items passed, 1301 s
   PASS  drc          3 of 3 items passed, 2106 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       14 of 14 items passed, 852 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsc_metal: 31 passed; not applicable: rebuilt, levels, record

The frozen check held release 1.4's routed DEF with ports, pins, pin order, outline and the base
layers, and met4, via3, met5 and via4 as held layers; its goals of 0 cells added, removed, resized
and moved passed, and it counted 60 nets rerouted, the 59 of the stage and the changed fill (run
18). Equivalence compared the routed netlist with the synthesis of the patched RTL in functional
mode; ``rtl`` left 91 of 22,785 compare points in the interpolator to its random runs, as on the
base. Mutants of the patched RTL were all caught (control logic 95% by the main bench alone, as on
the base, which ``gate_watch_scope`` covers), and coverage was 99.5% of lines and 98.9% of branches.

==============================  ========================  ========================
figure                          release 1.4               run 19
==============================  ========================  ========================
setup, func, ss                 +0.431 ns                 +0.431 ns
setup, shift, ss                +21.73 ns                 +21.73 ns
hold, ff                        +0.116 ns                 +0.116 ns
power on the workload           125.59 mW                 125.64 mW
clock tree, registers, logic    17.73, 17.87, 11.84 mW    17.77, 17.89, 11.84 mW
skew, clock slew                0.580 ns, 142 ps          0.579 ns, 142 ps
port register skew              0.219 ns                  0.219 ns
IR drop                         7.40 mV                   7.40 mV
wire                            2.940 m                   2.950 m
DRC markers, LVS, antennas      0, clean, 0               0, clean, 0
placed cells                    40,776                    40,776
==============================  ========================  ========================

A clean clone of commit e74fa69 with an empty build folder then rebuilt both layouts (``make
final``, ``make metal-synth`` and the change's final DEF, 3 minutes on eight threads): the block's
routed DEF and GDS equal run 17's (6f02bebf..., 74f8f8fe...) and the change's equal run 18's
(d057c379..., b0d25d75...), so the layout signed off here is the one that the committed sources
give.

``signoff run signoff/rsc_metal.toml -D build=... --release`` on the same build, after this run's
record, gave **SIGNOFF PASS** with 32 checks in 54 minutes on six threads: the 31 above and the
record, whose 19 figures lie within their bounds of ``runs/signoff.csv``. At the release bars
the mutants check counts the main bench alone, which leaves mutant 107 of the control logic
(``u_hold.access[4]`` stuck at 1, the SRAM port gate that only the second bench's watch catches)
as on the base, as the ``gate_watch_scope`` row says.

Not run in this record: the release run itself (``make signoff`` on a clean checkout, with the
block's own checks and sign-off and ``--release`` for ``rsc``). The own checks on
the change's layout, the IHP reference of the patched RTL and the record-stream comparison ran
separately on the same layout (run 18).
