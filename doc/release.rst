===========
Release 1.1
===========

Release 1.1 of ``rsc`` adds the video threshold of the Radar scan converter interface (section
Video threshold) to the routed release 1.0 block by a functional ECO. The outline, pins, pin order
and every cell of release 1.0 stay where they are, and 247 cells are added. Every figure below comes
from run 08: ``make signoff`` on a clean checkout of commit f9431af, which builds and signs
off release 1.0 and then release 1.1, followed by ``signoff run signoff/rsc_threshold.toml
--release`` on the same build. The release 1.1 RTL is release 1.0's RTL, frozen at commit 90dfc5f,
with ``eco/rtl.patch`` applied.

What changes for the chip
=========================

=====================  ===========================================  ===========================================
Item                   Release 1.0                                  Release 1.1
=====================  ===========================================  ===========================================
offset 0x024           ends with ``apb_pslverr``                    THRESHOLD, read and write, reset 0
STATUS bit 4           reads 0                                      THRESHOLD pending
record amplitude       as computed                                  0 where below the active threshold
ports, pins, outline   as in the LEF                                unchanged
scan chains            918 and 919 flops                            918 to 927 flops, 17 new flops in chains
                                                                    2 and 3
=====================  ===========================================  ===========================================

At threshold 0 the record stream equals release 1.0's. Each THRESHOLD write during traffic costs one
drain of about N + 36 cycles, and a write before the first spoke costs none.

Sign-off verdicts
=================

=========================================  ===============================================================
Run                                        Verdict
=========================================  ===============================================================
``rsc``, whole run (release 1.0 rebuilt)   SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels
                                           and faults not applicable
``rsc_threshold``, whole run               SIGNOFF PASS, 31 checks passed, frozen, goals and record
                                           among them; rebuilt, levels and faults not applicable
``rsc_threshold``, ``--release``           SIGNOFF PASS, 31 checks passed. The second bench is not
                                           credited, so control mutants read 19 of 20 (bar 14)
=========================================  ===============================================================

``rsc_threshold`` includes the same locked limits as ``rsc``, every mode and check of ``rsc``, and a
frozen table whose start is release 1.0's routed DEF, keeping ports, pins, pin order, outline and
placement. Its goals are ``cells_moved`` at most 0 and ``cells_added`` at most 400. The plan's
estimate was about 300 added cells, the patch's 139 and the repair's buffers with about a quarter in
hand (Radar scan converter plan, section Release 1.1: video threshold ECO), and the 247 cells that
run 08 added met both. The earlier text of this note, the plan and the README stated the sign-off
bar as 300. That figure was the plan's estimate, and sign-off checked at most 400.

The project's own checks on the ECO layout passed in the same run:

============================================  ==========================================================
Check                                         Result
============================================  ==========================================================
scan shift, ``make scan-check``               eight chains of 918 to 927 flops, every bit shifted out
four-state control outputs, ``make xcheck``   no unknown bit on a control output after reset
skew, ``make check-skew``                     0.412 ns at ss, 0.216 ns at tt, 0.154 ns at ff (limit 0.7)
drop, ``make check-ir``                       6.71 mV on VDD, 7.80 mV on VSS (limit 48 mV)
starting utilization                          44.98% (45 +/- 0.5%), 49.2% placed
IHP reference of release 1.1                  34,614 cells as delivered, setup +3.276 ns at slow,
                                              proved equal to the patched RTL
stream check                                  38,607 records in 41,147 cycles with THRESHOLD 0x20, equal
                                              on the ECO netlist and the IHP reference
hand-off views, ``make handoff``              33 checks passed, 0 failed, with ``LEVEL=threshold``
============================================  ==========================================================

The hand-off views of release 1.1 are written to ``build/rsc_threshold/handoff/`` with the same
checks as release 1.0's, and the IHP reference's to ``build/rsc_ihp_threshold/handoff/``. The
abstract of both releases now carries one obstruction per routing layer, the die less an opening at
each pin, in place of the rows' well shapes: 0.25 MB against 15.8 MB.

Known limitations
=================

The rows of ``signoff/pending`` hold for both releases: the clock-gate watch's scope
(``gate_watch_scope``), the plan's aim of 0.98 for ``pixel_rate`` (``pixel_rate_aim``), the IHP
reference's hold at the SRAM inputs and its tie-cell fan-out (``ihp_sram_hold``,
``ihp_tie_fanout``, 495 SRAM pins in release 1.1), and the clock trunk's drift (``trunk_drift``).
The register file's nine new flops join scan chain 2 about 1.1 mm east of them, because that chain
was the shortest, which costs two long scan wires in the shift mode and nothing in function.
Sign-off's ``rtl`` check leaves 96 of 22,698 compare points to random cycles, as release 1.0's
leaves 94.


===========
Release 1.0
===========

Release 1.0 of the radar scan converter ``rsc`` is the routed sky130hd block at 80 MHz, with its
abstract, timing models, parasitics, netlist and constraints, the IHP SG13G2 reference netlist and
the port record. Every figure below comes from the release run (run 07): ``make signoff`` on a
clean checkout of commit 6012e56, followed by ``signoff run signoff/rsc.toml --release`` on the same
build. The RTL is frozen at commit 90dfc5f, and the outline with it.


Sign-off verdicts
=================

=========================================  ===============================================================
Run                                        Verdict
=========================================  ===============================================================
``rsc``, whole run                         SIGNOFF PASS, 30 checks passed; frozen, rebuilt, levels
                                           and faults not applicable
``rsc``, ``--release``                     SIGNOFF PASS, 30 checks passed. The second bench is not
                                           credited, so control mutants read 18 of 20 (bar 14)
``rsc_ihp``, checks without a layout       lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
                                           structure and crossings: 11 passed (SIGNOFF PARTIAL, as every
                                           run with ``--only``)
``rsc_ihp``, early run on the delivered    SIGNOFF PARTIAL, sdc, constrained and exceptions passed, which
reference                                  is the best verdict of an early run
=========================================  ===============================================================

The reference is synthesized only. The checks of placement, macros, grid, routing, antennas, power,
drop, DRC and LVS need a layout, and so do the timing checks of a whole run (corners, parasitics,
slack, clocks and electrical), because sign-off times only the parasitics that it extracts from a
layout. The reference's timing after synthesis is the project's own reference timing check.

The project's own checks passed in the same run:

============================================  ==========================================================
Check                                         Result
============================================  ==========================================================
scan shift, ``make scan-check``               eight chains of 918 and 919 flops, every bit shifted out
four-state control outputs, ``make xcheck``   no unknown bit on a control output after reset
skew, ``make check-skew``                     0.410 ns at ss, 0.217 ns at tt, 0.155 ns at ff (limit 0.7)
drop, ``make check-ir``                       6.71 mV on VDD, 7.80 mV on VSS (limit 48 mV)
starting utilization                          44.97% (45 +/- 0.5%), 49.1% placed
shared hold slot, ``make bench-hold-jumps``   2,303,465 records equal to the model's
throughput, ``make bench-throughput``         0.97352 at 13 CORDIC iterations, 0.97291 at 18
IHP reference timing                          setup +3.288 ns at slow as delivered, hold reported
IHP reference equivalence                     delivered netlist proved equal to the RTL
stream check                                  38,607 records in 41,089 cycles, equal on both netlists
hand-off views, ``make handoff``              32 checks passed, 0 failed
============================================  ==========================================================


Hand-off views
==============

``make handoff`` writes the sky130hd views to ``build/rsc/handoff/`` and checks each one. ``make
handoff-reference`` writes the reference's to ``build/rsc_ihp/handoff/``.

==============================  ===========================================================================
View                            Checked by
==============================  ===========================================================================
``rsc.gds``                     sign-off DRC and LVS; its checksum equals that of the file sign-off read
``rsc.lef``                     outline, 236 signal pins, 444 VDD and 446 VSS feed points on the supply
                                straps, and obstructions over every routed point on li1 to met5, all
                                against the routed DEF
``rsc_CORNER.lib`` (ss, tt,     456 port arcs timed in a wrapper against the block's own netlist and SPEF,
ff)                             worst 26.4 ps apart at ss, none beyond 20 ps or 2%
``rsc_CORNER.spef``             every connected net (38,792) annotated at every pin, at each corner
``rsc.v``                       the netlist that sign-off's LVS compared, with the eight scan chains traced
``rsc_MODE_CORNER.sdc``         stand-alone, and equal worst setup and hold slack to the project's
                                constraints in both modes at each corner
reference ``rsc.v``             equivalence proof against the RTL, reference timing and stream check, all
                                on the delivered file by checksum
==============================  ===========================================================================


Known limitations
=================

These items stay open and stand in ``signoff/pending``:

- Control mutant 108 (the sequencer's tag counter inverted) survives. The sequencer then hands out
  tags 1 and 3 in turn, and no run has more than two jobs in flight, so no record or busy count
  changes. The equivalence checker pairs registers one to one and cannot prove a relabelling of
  the contexts.
- The clock-gate watch of the testbench judges the idle windows between cases, not each stage's
  idle cycles while the block is busy. It stands in a second bench, which the release count does
  not credit, so at ``--release`` mutant 107 (the hold's stage 5 gate always on) survives as well,
  and control mutants read 18 of 20 (bar 14).
- The bench's ``pixel_rate`` is 0.973, which meets the sign-off goal of 0.97. The plan's aim of 0.98
  is not shown, because the busy count also holds the first passes and the final drain.
- The IHP reference misses hold at fast on 491 SRAM input pins (up to 0.263 ns) and 45 APB inputs
  (0.026 ns), and one tie cell drives about 7,200 reset pins. An IHP layout repairs both.
- The tree builder moves the clock trunk's buffers up to 500 um off the south-band line of the plan.
  Skew and clock slew meet their limits.

Figures that pass through the sky130 SRAMs rest on their typical-only Liberty with a 10% derate and
are estimates: the read paths' slack, the SRAMs' share of power (57 mW of 124 mW, taken from the
specification) and the drop. Release 1.0's abstract as
released carried the cell rows' well shapes as obstructions and was about 15 MB. A rebuild at a later
commit writes the merged form of release 1.1.
