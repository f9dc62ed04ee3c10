Run 23: the spoke window mend in the compact derivative
=======================================================

Run 23 lays the compact derivative out again from the patched sources, which now hold off every
bank outside a walk's window in the first walks after a core reset, and signs off level
``rsc_compact`` on the result. It is the only layout of the patched sources that the head builds.

Cause and mend
--------------

Before spoke 7 the sequencer held off only the bank after spoke k for walk k. Banks k+2 to 7 are
free from the core reset on, so the writer takes later spokes into them while walk k runs, and a
spoke that completed there entered walk k's spoke mask. After a core reset, walks 4 and 5 could
then take samples of spokes 6 and 7, or of late spokes among the first eight, into far-zone
pixels whose span held their azimuth, and the record stream depended on the cycle in which those
spokes completed. The reference model already kept to the window. The spoke mask and the hold of
the bank after spoke k are unchanged since the window unit and the sequencer were written, so
releases 1.0 to 1.4 have the same fault; the case was run on release 1.5's RTL only.

The patched sources (``eco/metal/rtl.patch``) add ``window_banks`` to each walk's context: banks 0
to k before spoke 7, when spoke k lies in bank k, and all eight after. The window's stage 2 ANDs it
into the spoke mask, which also drops the reads of those banks. Nothing else at the ports changes.

The case ``first_spokes`` plays spokes 0 to 4 at azimuths 640 and 645 to 648 with every cell 0,
then late spokes at 642 and 643 with every cell 255, after the power-on reset. It runs under the
``late_spoke`` test ahead of the ``azimuth`` case (``+test=late_spoke,azimuth +case=first_spokes``),
which keeps the bench at twelve runs and within its time. On release 1.5's RTL the run fails, and
on the patched RTL it passes with 22,872 records:

.. code-block:: text

   release 1.5's RTL
   first mismatch at record 448 of the case (segment 0, 449 records accepted in this run)
     expected         9c646f00 (x 908, y 1135, amplitude 0)
     received         9c646fff (x 908, y 1135, amplitude 255)
   patched RTL
   BENCH PASS

An input with a first wedge of [573, 645) fails the same way (record 444 of the case counted from
0, pixel (995, 1062), 0x9F1C26FF for 0x9F1C2600), at 13 iterations as well, but it runs 240,204
cycles, which the bench's 40 seconds cannot hold. The other cases regenerate byte for byte, and
``make metal-cases`` leaves ``eco/metal/cases.patch`` as it was. The three new faults of the level
were each seen on the RTL bench before sign-off: the window term left out and the window taken as
all eight banks fail the ``first_spokes`` run, and a window one bank short, without spoke k,
passes it but fails the backpressure, rim and reset_core runs.

Layout and sign-off
-------------------

``make compact-final THREADS=8`` at commit b32df6e (the flow, hooks and floorplan values of run 21)
synthesized the patched RTL to 28,680 cells, 419 more than before, with 33 more flops (the 32 bits
of ``window_banks``) and 217 more inverters and buffers, and laid it out in 1 minute 31 seconds
with no global-route overflow and no router violations. The routed DEF has SHA-256 476a8fb2...,
the GDS c0825cbb... and the synthesis 6ffb4260....

``make compact-signoff THREADS=8 RECORD=--record`` gave **SIGNOFF PASS** in 24 minutes and wrote the
level's 17 figures into ``runs/signoff.csv``. ``signoff run signoff/rsc_compact.toml --release``
with a folder of its own on seven threads then gave **SIGNOFF PASS** on the same build in 24
minutes, 31 checks with the record (19 of 19 figures within their bounds) and mutant 107 left, as
on the other levels (``gate_watch_scope``). Its inputs carry the same DEF, GDS and synthesis.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  routing      6 of 6 items passed, 439 s
   PASS  bench        16 of 16 items passed, 480 s
   PASS  lvs          11 of 11 items passed, 501 s
   PASS  power        4 of 4 items passed, 503 s
   PASS  gatesim      24 of 24 items passed, 590 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  drc          3 of 3 items passed, 761 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       17 of 17 items passed, 655 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

=======================================  ======================  ======================
Figure                                   Run 22                  Run 23
=======================================  ======================  ======================
synthesized cells                        28,261                  28,680
placed cells                             39,604                  39,572
placed utilization                       64.0%                   64.0%
wire length                              2.466 m                 2.530 m
setup at ss, functional mode             +0.387 ns               +0.338 ns
hold at ff                               +0.121 ns               +0.116 ns
shift mode setup at ss                   +21.55 ns               +21.62 ns
clock skew, clock slew at tt             0.636 ns, 135 ps        0.636 ns, 131 ps
power on the workload                    127.71 mW               128.32 mW
clock tree power                         21.33 mW                21.68 mW
IR drop                                  5.20 mV                 5.35 mV
faults                                   14 of 14                17 of 17
=======================================  ======================  ======================

The worst setup path is now inside the walker, from ``u_walker.u_setup.step[0]`` to
``u_walker.u_setup.sine[13]`` through 28 cells of the sine lookup, the path that run 21 found
worst at placement with ideal clocks. The ``pix_ready`` paths that set run 22's slack start at
+1.12 ns, since hold repair put no delay cell on that input this time. The window's own paths
start at +0.80 ns (``u_window.any_sample``). Setup stays below the plan's aim of release 1.5's
+0.431 ns, and power above its 125.64 mW, within the 130 mW goal.

Own checks
----------

``make compact-checks THREADS=4`` on the same build passed its 17 targets:

.. code-block:: text

   skew ss_100C_1v60 func max: 0.648 ns (limit 0.650)
   ir VDD: 8.54 mV, VSS: 8.35 mV (limit 48.0 mV)
   utilization: start 59.14% (target 60.0 +/- 1.0%)
   scan: 8 passed, 0 failed
   spares reach: largest 336.7 um, 95th percentile 272.8 um, 0 of 38952 cells over 350 um
   check-floorplan, check-slot, unit-places and their bad copies: pass
   handoff-check pass, 33 of 33
   STREAM RELEASE PASS: 12 runs, 519094 records equal in order

The record stream compares the derivative's routed netlist under release 1.5's testbench with
release 1.4's routed netlist under the locked one, on the twelve locked bench runs, none of which
reaches the fault. The own skew at ss is 0.648 ns, 2 ps inside the derivative's limit of 0.65 ns and 52 ps inside the
block's 0.7 ns, against 0.620 ns in run 22. The latest sinks are the walker's sine registers, the
capture end of the worst setup path.

The IHP reference of the patched RTL (``make metal-reference``) meets setup at slow by +3.495 ns
with 35,251 cells, is proved equal to the patched RTL, and its workload stream equals that of the
derivative's routed netlist (38,607 records in 41,147 cycles from both starts). It misses hold at
fast on 489 of its 500 timed SRAM input pins and 46 other endpoints, as the ``ihp_sram_hold`` row
says.

Release 1.5's layout does not carry the mend. Its change in metal, ``flow/metal_eco.tcl``, and the
level's sign-off and own checks stay in the tree but are out of ``make signoff`` and CI; at commit
6e43fc6 they rebuild release 1.5 to the bit of run 18 (routed DEF d057c379..., GDS b0d25d75...,
checked at the start of this run, with the block's 6f02bebf... and 74f8f8fe...).

CI (``.ci/run`` with an empty HOME) passed its 13 steps on a clean clone of commit 00245f2 in 8
minutes 42 seconds, with the derivative's bench, the ``first_spokes`` run among them, in place of
the metal level's.

``runs/23_excerpts.txt`` holds both sign-off runs' check lines with their notes and the own
checks' summary lines.

Not run in this record: the release run of ``make signoff`` from a clean checkout (run 24), the
bench runs at 12.5 ns on the patched sources but for ``first_spokes``, and a probe of the SRAM
input hold slack.
