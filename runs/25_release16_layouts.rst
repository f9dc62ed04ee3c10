Run 25: release 1.6, the block laid out from the patched sources
================================================================

Run 25 lays the block out again from the patched sources, in release 1.4's outline, pins and pin
order, as level ``rsc_metal``, and lays the compact derivative out again from the same sources.
Both carry the mend of the first walks' window and metal revision 0x03.

Cause
-----

Release 1.5, the signed-off block, is release 1.4's layout changed in metal, and it keeps the fault
that run 23 mended only in the derivative: before spoke 7 walk k held off only the bank after spoke
k, so a spoke that completed in one of banks k+2 to 7 during the walk entered its spoke mask, and
the records of walks 4 and 5 after a core reset depended on when later spokes completed. The head
no longer built release 1.5's level, and the derivative is a layout for another slot, so no
delivered layout of the block carried the mend.

A change in metal of release 1.5 was weighed and not made. The mend holds eight bank bits in each
of the four walk contexts, 32 flops with their load enables, and a term in each of the eight lanes
of the window's spoke mask. Even a form with one bit a context needs about 40 spare cells near the
sequencer and the window, and that form is not the patched RTL's, so sign-off's equivalence would
need a second RTL. The block's flow lays the patched sources out in about two and a half minutes,
with the block's floorplan, pins, grid, clock structure, spare clusters and revision ties, so a new
layout was made and signed off in full.

Change
------

- ``eco/metal/rtl.patch`` sets ``METAL_REVISION`` to 0x03, and the locked copy of
  ``eco/metal/tb.patch`` expects ID 0x52534303.
- Level ``rsc_metal`` is now the block's flow on the patched sources (``make metal-final``, build
  folder ``build/rsc_metal/``). Its sign-off file keeps a frozen check against release 1.4's
  routed DEF with the ports, pins, pin order and outline, and drops the goals of a metal-only
  change. Its design runs ``first_spokes`` in place of the plain ``azimuth`` run, as the
  derivative's does.
- The faults of both patched levels stand in one shared file, ``signoff/rsc_patched.toml``: the 14
  of release 1.5's change, whose revision fault now plants 0x02, and the 3 of the window mend.
- ``make metal-checks`` runs the block's own checks on the level's layout (skew held to 0.65 ns,
  spare report at revision 0x03, the block's floorplan check, the pins against release 1.4's DEF,
  the hand-off views, the gate-level runs of the patched testbench with ``first_spokes`` added,
  and the record stream against release 1.4's routed netlist).
- ``make signoff`` builds and signs off the level after the block and before the derivative, and
  the IHP reference of the patched RTL compares its stream with this level's routed netlist.
- Release 1.5's change in metal (its stage, mask list and picture rules) leaves the Makefile. Its
  scripts stay in the tree and run as released at commit 6e43fc6.

Layout and sign-off
-------------------

The routed DEF of ``rsc_metal`` has SHA-256 75711fd8..., its GDS fd9d23b6..., and the derivative's
5938ef5e... and da4e7e51...; both levels share the synthesis 43f01060....

``make metal-final THREADS=8`` and ``make compact-final THREADS=8``, side by side, synthesized the
patched RTL to 28,689 cells (659 more than release 1.4's, 38 more registers) and laid out each
level in about 2 minutes 20 seconds, with no global-route overflow and no router violations. The
flow's routed-database check read +0.269 ns of setup on the block and +0.527 ns on the
derivative, both with no slew, capacitance or fanout miss.

``make metal-signoff THREADS=8 RECORD=--record`` gave **SIGNOFF PASS** (31 checks) in 33 minutes,
and ``make compact-signoff THREADS=6 RECORD=--record`` **SIGNOFF PASS** (30 checks) in 37 minutes:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 296 s
   PASS  slack        45 of 45 items passed, 588 s
   PASS  drc          3 of 3 items passed, 1800 s
           note: density was not checked
   PASS  faults       17 of 17 items passed, 948 s
   SIGNOFF PASS rsc_metal: 31 passed; not applicable: rebuilt, levels, record

   PASS  faults       17 of 17 items passed, 947 s
   SIGNOFF PASS rsc_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

The frozen check found 0 changes in ports, pins, pin order and outline against release 1.4's
routed DEF, and counts 26,332 cells moved, as a new layout does.

=======================================  ======================  ======================  ======================  ======================
Figure                                   Release 1.5 (run 20)    ``rsc_metal``, run 25   Derivative, run 23      Derivative, run 25
=======================================  ======================  ======================  ======================  ======================
synthesized cells (sign-off's count)     28,261                  28,680                  28,680                  28,680
placed cells                             40,776                  40,874                  39,572                  40,836
placed utilization                       49.5%                   49.6%                   64.0%                   64.1%
wire length                              2.950 m                 3.132 m                 2.530 m                 2.503 m
setup at ss, functional mode             +0.431 ns               +0.448 ns               +0.338 ns               +0.686 ns
hold at ff                               +0.116 ns               +0.111 ns               +0.116 ns               +0.110 ns
shift mode setup at ss                   +21.73 ns               +21.72 ns               +21.62 ns               +21.63 ns
clock skew (sign-off), clock slew at tt  0.579 ns, 142 ps        0.422 ns, 125 ps        0.636 ns, 131 ps        0.596 ns, 129 ps
port register skew                       0.219 ns                0.181 ns                0.224 ns                0.226 ns
power on the workload                    125.64 mW               125.85 mW               128.32 mW               128.67 mW
clock tree power                         17.77 mW                17.66 mW                21.68 mW                21.91 mW
IR drop (sign-off)                       7.40 mV                 7.36 mV                 5.35 mV                 5.28 mV
=======================================  ======================  ======================  ======================  ======================

The block's worst setup path runs inside the walker, from ``u_walker.u_setup.high_magnitude[4]``
to ``u_walker.u_setup.sine[11]``, the sine lookup that set run 23's slack in the derivative. The
derivative's worst is now the ``spk_header`` input to a writer's clock gate (``u_writer.g_meta[6]``),
at +0.686 ns. The block's setup and skew came out better than release 1.5's, and the derivative's setup better
than run 23's, from the same flow and floorplans with one tie cell moved from one output to the
other. Placement and the clock tree follow the netlist, so the spread of runs 15 and 21 to 23
holds here too.

Own checks
----------

``make metal-checks THREADS=4`` and ``make compact-checks THREADS=4`` passed all their targets:

.. code-block:: text

   rsc_metal
   skew ss_100C_1v60 func max: 0.416 ns (limit 0.650), tt 0.250 ns, ff 0.165 ns
   ir VDD: 8.50 mV, VSS: 9.87 mV (limit 48.0 mV)
   utilization: start 45.34% (target 45.0 +/- 0.5%), placed 49.6%
   scan shift: chain lengths 937 937 937 937 937 936 936 936, 8 passed
   spares reach: largest 343.8 um, 95th percentile 276.0 um, 0 of 40190 cells over 350 um
   spares revision: 0x03 from 8 tie cells, expected 0x03: pass
   check_floorplan: 0 failed
   compare_pins: PASS, outline, pins and pin order equal to build/rsc/final/rsc.def
   metal-bench: pass +test=late_spoke,azimuth +case=first_spokes (and the four runs of release 1.5)
   STREAM RELEASE PASS: 12 runs, 519094 records equal in order

   rsc_compact
   skew ss_100C_1v60 func max: 0.571 ns (limit 0.650), tt 0.305 ns, ff 0.213 ns
   ir VDD: 8.54 mV, VSS: 8.36 mV (limit 48.0 mV)
   utilization: start 59.14% (target 60.0 +/- 1.0%)
   scan shift: chain lengths 936 936 936 935 935 935 935 935, 8 passed
   spares reach: largest 334.0 um, 95th percentile 269.3 um, 0 of 40216 cells over 350 um
   spares revision: 0x03 from 8 tie cells, expected 0x03: pass
   check-floorplan, check-slot, unit-places and their bad copies: pass
   handoff-check pass, 33 of 33
   STREAM RELEASE PASS: 12 runs, 519094 records equal in order
   compact-checks: pass, 17 targets

The gate-level runs of the patched testbench on release 1.5's routed netlist (run 18, rebuilt at
commit 6e43fc6) fail the ``first_spokes`` run on its ID and on the window:

.. code-block:: text

   error at 595.768 ns: ID reads 52534302 after the power-on reset
   error at 20625.000 ns: record mismatch at record 448 of the case
   BENCH FAIL: 2 errors

The IHP reference of the patched RTL (``make metal-reference``) meets setup at slow with +3.495 ns
(35,251 cells once buffered), is proved equal to the patched RTL, and its stream check against
this level's routed netlist passes (38,607 records in 41,147 cycles from both starts). It misses
hold at fast on 489 SRAM input pins and 46 other endpoints, as the ``ihp_sram_hold`` row says.

Not run
-------

``--release`` runs of the two levels and the bench runs of the patched sources at 12.5 ns were not
run on these layouts. While level ``rsc_metal``'s sign-off ran, the own pin comparison made its
final views again from the same database, with the same bits: the GDS that sign-off recorded
(fd9d23b6...) is the one on disk after both, and its DRC check found it equal to the database.
