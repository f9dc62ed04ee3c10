===========
Release 1.6
===========

Release 1.6 of ``rsc`` lays the block out again from the patched sources, in release 1.4's outline
with its pins and pin order, as level ``rsc_metal``. It keeps release 1.5's registers and mends
the first walks' window, a fault of every earlier release (Release 1.5, section Known fault): each
walk's context carries the banks of spokes k-7 to k, spokes 0 to k before spoke 7, and the window
ANDs them into the spoke mask. ``ID`` reads 0x52534303 (Radar scan converter interface, section
Registers). The same sources are laid out as the compact derivative, level ``rsc_compact``, for a
slot of 2,400 x 1,600 um (Radar scan converter plan, section Compact derivative). Every figure below
comes from run 25, the layouts of commit 1a2119f. The release run (run 26),
``make signoff RECORD=--record`` on a clean checkout of that commit, rebuilt both layouts to the
bit and signed off every level, and ``--release`` runs of both levels passed. Release 1.6 is
rebuilt by checking out that commit and running ``make signoff`` with the build folder empty; the
same run rebuilds release 1.4 to the bit.

What changes for the chip
=========================

======================  ==========================================  ==========================================
Item                    Release 1.5                                 Release 1.6
======================  ==========================================  ==========================================
function, registers     ``ID`` 0x52534302; walks 4 and 5 after a    ``ID`` 0x52534303; every walk reads only
                        core reset may read a spoke that completes  the banks of its window; the record stream
                        during the walk outside their window        of the twelve locked bench runs equal to
                                                                    release 1.4's netlist
cells, pins, outline    release 1.4's cells; pins and outline of    every cell placed again; pins, pin order
                        release 1.4                                 and outline of release 1.4
masks                   eight new against release 1.4               every mask new
spare cells             30 used in 12 clusters, 654 left            684 in 36 clusters, none used
setup, ss               +0.431 ns                                   +0.448 ns
hold, ff                +0.116 ns                                   +0.111 ns
power, workload, tt     125.64 mW                                   125.85 mW
clock skew, ss          0.579 ns (sign-off), 0.563 ns own           0.422 ns (sign-off), 0.416 ns own
IR drop, sign-off       7.40 mV                                     7.36 mV
======================  ==========================================  ==========================================

Software tells the releases apart by ``ID`` bits 7:0 (Integration notes, section Release 1.6). A
chip floorplanned with release 1.4 or 1.5 takes release 1.6 without change to its floorplan and
redoes its timing with the new views. The IHP reference is synthesized from the patched RTL, meets
80 MHz at slow with +3.495 ns, is proved equal to it and gives the same stream as release 1.6's
routed netlist.

The compact derivative of run 25 gives +0.686 ns of setup, +0.110 ns of hold, 128.67 mW, 0.596 ns
of skew at sign-off and 5.28 mV of drop, in a die of 3.659 mm2.

Sign-off verdicts
=================

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``make metal-signoff``, level             SIGNOFF PASS, 31 checks; frozen against release 1.4's routed
``rsc_metal``                             DEF with ports, pins, pin order and outline kept; 17 faults
``make compact-signoff``, level           SIGNOFF PASS, 30 checks; die-area goal; 17 faults
``rsc_compact``
own checks                                both layouts: skew, drop, utilization, scan shift, four-state
                                          check, spare report, floorplan checks, hand-off views, record
                                          stream against release 1.4; the gate-level runs of the
                                          patched testbench on release 1.6: passed
IHP reference                             from the patched RTL: +3.495 ns at slow, EQUIVALENT, stream
                                          check PASS against release 1.6's routed netlist
release run (run 26)                      all levels and own checks passed; both layouts to the bit of
                                          run 25, block ``rsc`` to the bit of run 17
``signoff run signoff/rsc_metal.toml``    SIGNOFF PASS, 32 checks; control mutants 19 of 20, mutant
``--release``                             107 left as ``gate_watch_scope`` says
``signoff run signoff/rsc_compact.toml``  SIGNOFF PASS, 31 checks; mutant 107 left as on every level
``--release``
========================================  =============================================================

===========
Release 1.5
===========

Release 1.5 of ``rsc`` is metal revision 0x02 of release 1.4, made in metal alone on its routed
layout. A COUNTER_CLEAR write also clears SPOKE_ERRORS, SHORT_SPOKES and the new sticky STATUS bit
5, ``header_held``, which is set when the spoke writer refuses a header because its bank is still
being walked while CTRL.enable is 1; ``ID`` reads 0x52534302 (Radar scan converter interface,
sections Registers and Header held). Every figure below comes from run 20: ``make signoff
RECORD=--record`` on a clean checkout of commit 725f21f, followed by ``--release`` runs of
``rsc`` and ``rsc_metal`` on the same build. Release 1.5 is rebuilt by checking out that commit and
running ``make signoff`` with the build folder empty; the same run rebuilds release 1.4 to the bit.

What changes for the chip
=========================

======================  ==========================================  ==========================================
Item                    Release 1.4                                 Release 1.5
======================  ==========================================  ==========================================
function, registers     as specified; ``ID`` 0x52534301             COUNTER_CLEAR clears every statistic and
                                                                    STATUS bit 5; ``header_held`` in STATUS
                                                                    bit 5; ``ID`` 0x52534302; the record
                                                                    stream of the twelve locked bench runs
                                                                    equal to release 1.4's netlist
cells, pins, outline    as released                                 every cell in its place, no cell added,
                                                                    removed, resized or moved; pins and
                                                                    outline equal
masks                   \-                                          new: mcon, met1, via, met2, via2, met3,
                                                                    met2 fill, met3 fill; every other mask
                                                                    of release 1.4 stays
spare cells             684 in 36 clusters, none used               30 used in 12 clusters, 654 left
setup, ss               +0.431 ns                                   +0.431 ns
hold, ff                +0.116 ns                                   +0.116 ns
power, workload, tt     125.59 mW                                   125.64 mW
clock skew, ss          0.580 ns (sign-off), 0.564 ns own           0.579 ns (sign-off), 0.563 ns own
======================  ==========================================  ==========================================

Software tells the releases apart by ``ID`` bits 7:0 and reads STATUS bit 5 as valid only on
revision 0x02 (Integration notes, section Release 1.5, Registers). The hand-off views of release 1.5
read up to 1.4 fF more input capacitance on 37 ports from coupling to the change's wires and fill;
no port net changed. The IHP reference is synthesized from the patched RTL and keeps its 80 MHz
constraints and limits.

Known fault
===========

Release 1.5, and releases 1.0 to 1.4, whose spoke mask and bank hold are the same, let the first
walks after a core reset read banks outside their window. Before
spoke 7 only the bank after spoke k is held off during walk k, and banks k+2 to 7, free since the
reset, may take later spokes while walk k runs. A spoke that completes there enters walk k's spoke
mask, so walks 4 and 5 can take samples of spokes 6 and 7, or of late spokes among the first
eight, into far-zone pixels whose span holds their azimuth. The records then depend on the cycle in
which those spokes complete. It takes a first wedge wide enough to outlast the writing of later
spokes and a late, repeated or close azimuth among the first eight spokes. Release 1.6 mends
it (section Release 1.6); no metal revision of release 1.5 carries the mend.

Sign-off verdicts
=================

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``make signoff``, block ``rsc``           SIGNOFF PASS, 29 checks; lock passed alone on the same
                                          checkout; release 1.4's layout to the bit
``make signoff``, level ``rsc_metal``     SIGNOFF PASS, 31 checks; frozen against release 1.4's routed
                                          DEF with met4, via3, met5 and via4 held; 14 faults
own checks                                both layouts: skew, drop, scan shift, four-state check,
                                          spare report; the change's mask list and record stream
                                          against release 1.4; long bench runs: passed
hand-off views                            33 of 33 checks passed on each release's views
IHP reference                             release 1.5's from the patched RTL: +3.287 ns at slow,
                                          EQUIVALENT, stream check PASS
``signoff run signoff/rsc.toml``          SIGNOFF PASS, 31 checks; control mutants 19 of 20, mutant
``--release``                             107 left as ``gate_watch_scope`` says
``signoff run signoff/rsc_metal.toml``    SIGNOFF PASS, 32 checks; control mutants 19 of 20, mutant
``--release``                             107 left as on the base
========================================  =============================================================

===========
Release 1.4
===========

Release 1.4 of ``rsc`` is release 1.3 laid out anew as a base for metal-only changes. It keeps
release 1.3's function, cycle behaviour, 10 ns clock, outline, pins, pin order and modes, and adds
spare cell clusters and a metal revision in ``ID``. Every figure below comes from run 17:
``make signoff RECORD=--record`` on a clean checkout of commit 904380d, followed by
``signoff run signoff/rsc.toml --release`` on the same build. Release 1.4 is rebuilt by checking
out that commit and running ``make signoff`` with the build folder empty.

What changes for the chip
=========================

======================  ==========================================  ==========================================
Item                    Release 1.3                                 Release 1.4
======================  ==========================================  ==========================================
function, registers     as specified                                unchanged; ``ID`` bits 7:0 are the metal
                                                                    revision, 0x01, so ``ID`` still reads
                                                                    0x52534301; the record stream of every
                                                                    bench run equal to release 1.3's netlist
ports, pins, outline    equal to release 1.2's DEF                  equal to release 1.3's DEF
spare cells             none                                        36 clusters, 684 cells, every standard
                                                                    cell within 350 um of one (342.4 um
                                                                    farthest)
scan chains             922 and 923 flops                           931 and 932 flops, 72 spare flops among
                                                                    them (68 on ``clk``, 4 on ``pclk``)
clock skew, ss          0.668 ns (sign-off)                         0.580 ns (sign-off), 0.564 ns own
setup, ss               +0.387 ns                                   +0.431 ns
power, workload, tt     125.7 mW                                    125.6 mW, spares included
placed cells            39,665                                      40,776
======================  ==========================================  ==========================================

A metal-only change of this base may change signal wires and vias on met1 to met4, the contacts
to met1 and the met1 to met4 fill where its wires run. It adds, removes, resizes and moves no cell.
The hand-off views of release 1.4 replace release 1.3's. The IHP reference keeps its 80 MHz
constraints and limits and reads the same revision.

Sign-off verdicts
=================

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``make signoff``, block ``rsc``           SIGNOFF PASS, 30 checks; frozen, rebuilt, levels, record not
                                          applicable; power goal 125.59 mW against 130; 21 faults
own checks                                skew, drop, utilization, spare report, cell origins, scan
                                          shift through all eight chains, four-state check, long bench
                                          runs: passed
hand-off views                            33 of 33 checks passed
IHP reference                             11 and 4 checks passed (partial by design)
``signoff run signoff/rsc.toml``          SIGNOFF PASS, 31 checks; control mutants 19 of 20, mutant
``--release``                             107 left as ``gate_watch_scope`` says
========================================  =============================================================

Metal-only trial
================

A trial change on a copy of the release layout (run 16, not released) set the revision to 0x02
and added a sticky output-stall flag as STATUS bit 5, from a spare flop on the core clock and reset
and spare gates, inverters, buffers and a delay cell. It reconnected 18 cells and routed 31 nets
again on met1 to met4, with no cell added, removed, resized or moved and met5, its fill, the rails,
straps and grid vias held. Level ``rsc_metal`` passed frozen, equivalence to the resynthesized
patched RTL, routing, antenna, DRC, LVS and timing in both modes; setup went from +0.431 to
+0.430 ns and hold stayed at +0.116 ns. The patched testbench passes on the trial's routed netlist.

===========
Release 1.3
===========

Release 1.3 of ``rsc`` is a 100 MHz speed grade of release 1.2: ``clk`` runs at 10.0 ns at ss
1.60 V 100 C with release 1.2's function, cycle behaviour, outline, pins and pin order. Every
figure below comes from run 14: ``make signoff RECORD=--record`` on a clean checkout of commit
6064e61, followed by ``signoff run signoff/rsc.toml --release`` on the same build. Release 1.3 is
rebuilt by checking out that commit and running ``make signoff`` with the build folder empty.

What changes for the chip
=========================

======================  ==========================================  ==========================================
Item                    Release 1.2                                 Release 1.3
======================  ==========================================  ==========================================
``clk``                 80 MHz (12.5 ns)                            100 MHz (10.0 ns)
function, registers     as specified                                unchanged at the ports; the record stream
                                                                    of every bench run equal to release 1.2's
                                                                    netlist (``make stream-release``)
cycle behaviour         L = N + 36, five-cycle window rule          unchanged
ports, pins, outline    equal to release 1.1's DEF                  equal to release 1.2's DEF
port budgets            5.0, 5.6 and 16 ns from the mean arrival    unchanged, in nanoseconds
reset and crossings     bounded by 12.5 ns                          bounded by 10.0 ns
``clk`` arrival, ss     2.86 ns mean, 3.29 ns latest                2.89 ns mean, 3.42 ns latest
clock skew              0.626 ns (sign-off)                         0.668 ns (sign-off), within 0.7 ns
power, workload, tt     99.2 mW at 80 MHz                           125.7 mW at 100 MHz
scan chains             920 and 921 flops                           922 and 923 flops
placed cells            35,064                                      39,665
======================  ==========================================  ==========================================

The hand-off views of release 1.3 replace release 1.2's; their constraints give ``clk`` at 10 ns.
The IHP reference keeps its 80 MHz constraints and limits.

Sign-off verdicts
=================

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``rsc``, whole run, ``--record``          SIGNOFF PASS, 30 checks passed (the power goal of 130 mW and
                                          the 21 faults among them); frozen, rebuilt, levels and record
                                          not applicable
``rsc``, ``--release``                    SIGNOFF PASS, 31 checks passed, record among them; frozen, rebuilt and levels not
                                          applicable; control mutants 19 of 20 (bar 14), mutant 107 left
``rsc_ihp``, reference checks             11 checks of the RTL, the bench and the netlist passed; a
                                          netlist without a layout has no layout checks
========================================  =============================================================

The project's own checks passed in the same run: the scan shift through eight chains of 922 and
923 flops, the four-state check, the skew (0.669 ns at ss, 0.392 ns at tt, 0.248 ns at ff), the
drop (8.49 mV on VDD, 9.84 mV on VSS with the SRAMs at 7.5 and 11.25 mW), the starting utilization
(45.27%), the outline and pins against release 1.2's DEF, the long bench runs with every bench run
at 12.5 ns, the IHP reference's timing (+3.250 ns at slow at 80 MHz), proof and stream check, and
33 of 33 hand-off checks on release 1.3's views. The stream comparison with release 1.2's netlist
ran on the release's own synthesized netlist (SHA-256 55368f3a..., the same file in runs 13 and 14). The figures are in the README and in the record of run 14.

Open in release 1.3: the margins are thin where its targets bind (skew 0.031 ns under its limit at
ss, power 4.3 mW under its goal), the interpolator's moved register and the packer's added ones
rest on simulation rather than a proof, and the pending rows of release 1.2 stay.

===========
Release 1.2
===========

Release 1.2 of ``rsc`` keeps release 1.1's function, outline, pins and pin order, and lowers the
block's power on the workload from 124.1 to 99.2 mW. Each SRAM port's clock is gated by that
port's own chip select, the core clock tree is rebuilt with six cells from the port to every
register and macro clock pin, and placement no longer keeps its timing-driven buffers. Every figure
below comes from run 11: ``make signoff RECORD=--record`` on a clean checkout of commit ebfb12b,
followed by ``signoff run signoff/rsc.toml --release`` on the same build. Release 1.2 is rebuilt
by checking out that commit and running ``make signoff`` with the build folder empty.

What changes for the chip
=========================

======================  ==========================================  ==========================================
Item                    Release 1.1                                 Release 1.2
======================  ==========================================  ==========================================
function, registers     as specified                                unchanged, the record stream of every
                                                                    case equal
ports, pins, outline    as in the LEF                               equal to release 1.1's DEF
                                                                    (``make compare-pins``)
SRAM clock pins         clocked in every cycle                      clocked only when the port is selected
``clk`` arrival, ss     4.13 ns mean, 4.53 ns latest                2.86 ns mean, 3.29 ns latest
clock skew              0.307 ns (sign-off)                         0.626 ns (sign-off), within 0.7 ns
power, workload, tt     124.1 mW                                    99.2 mW
scan chains             918 to 927 flops                            920 and 921 flops
placed cells            37,508                                      35,064
======================  ==========================================  ==========================================

The shorter tree moves every clock arrival earlier, and the chip's timing of the ports follows
from the hand-off constraints, which resolve the new arrivals. The hand-off views of release 1.2
replace release 1.1's.

Sign-off verdicts
=================

========================================  =============================================================
Run                                       Verdict
========================================  =============================================================
``rsc``, whole run, ``--record``          SIGNOFF PASS, 30 checks passed (the power goal and the 21
                                          faults among them); frozen, rebuilt, levels and record not
                                          applicable
``rsc``, ``--release``                    SIGNOFF PASS, 31 checks passed, record among them; frozen, rebuilt and levels not
                                          applicable; control mutants 19 of 20 (bar 14), mutant 107 left
``rsc_ihp``, reference checks             11 checks of the RTL, the bench and the netlist passed; a
                                          netlist without a layout has no layout checks
========================================  =============================================================

The project's own checks passed in the same run: the scan shift through eight chains of 920 and
921 flops, the four-state check, the skew (0.646 ns at ss, 0.340 ns at tt, 0.217 ns at ff), the
drop (6.75 mV on VDD, 7.83 mV on VSS), the starting utilization (45.01%), the outline and pins
against release 1.1's DEF, the long bench runs, the IHP reference's timing (+3.046 ns at slow),
proof and stream check, and 33 of 33 hand-off checks on release 1.2's views. The figures are in
the README and in the record of run 11.

Open in release 1.2: the margins are thin where its own targets bind (power 0.81 mW under the goal,
skew 0.054 ns under its limit at ss), and an SRAM port gate held on, which only the testbench's
idle watch in its second bench catches, has no sign-off fault, since sign-off names no item of
that bench. The pending rows of release 1.1 stay, and ``trunk_drift`` closes.

===========
Release 1.1
===========

Release 1.1 of ``rsc`` adds the video threshold of the Radar scan converter interface (section
Video threshold) to the routed release 1.0 block by a functional ECO. The outline, pins, pin order
and every cell of release 1.0 stay where they are, and 247 cells are added. Every figure below comes
from run 08: ``make signoff`` on a clean checkout of commit f9431af, which builds and signs
off release 1.0 and then release 1.1, followed by ``signoff run signoff/rsc_threshold.toml
--release`` on the same build. At that commit the release 1.1 RTL is release 1.0's RTL, frozen at
commit 90dfc5f, with the patch ``eco/rtl.patch`` applied to a copy, and the ECO is its own sign-off
level, ``rsc_threshold``. Release 1.1 is rebuilt by checking out commit f9431af and running ``make
signoff`` with the build folder empty. A later commit folded the patches into the main sources,
which hold the threshold from then on and no longer have the ECO level.

.. image:: layout_threshold.png
   :alt: layout of release 1.1 with the cells of the ECO highlighted

The picture shows the ECO layout of run 08 with only the added cells highlighted, labelled where 20
or more lie in a 500 um column.

What changes for the chip
=========================

=====================  ===========================================  ===========================================
Item                   Release 1.0                                  Release 1.1
=====================  ===========================================  ===========================================
offset 0x024           ends with ``apb_pslverr``                    THRESHOLD, read and write, reset 0
STATUS bit 4           reads 0                                      THRESHOLD pending
record amplitude       as computed                                  0 where below the active threshold
activation             only for a pending SCALE value               for a pending SCALE or THRESHOLD
                                                                    value, or both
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
hand (see Expected and added cells), and the 247 cells that run 08 added met both. The earlier text of this note, the plan and the README stated the sign-off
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
hand-off views, ``make handoff``              33 checks passed, 0 failed, on release 1.1's views
============================================  ==========================================================

The hand-off views of release 1.1 are written to ``build/rsc_threshold/handoff/`` with the same
checks as release 1.0's, and the IHP reference's to ``build/rsc_ihp_threshold/handoff/``. The
abstract of both releases now carries one obstruction per routing layer, the die less an opening at
each pin, in place of the rows' well shapes: 0.25 MB against 15.8 MB.

ECO build
=========

No tool computes a functional patch, so the patch was a table of kit cells in the ECO stage
script (``flow/eco_threshold.tcl`` at commit f9431af). It found its inputs by query: a register's
output or its D net by the register's RTL name, and the head bits as the inputs that the eight
upper amplitude gates do not share with each other. The stage read the routed database of release
1.0 and saved a database after each of these steps:

1. Add the 122 gates and 17 registers of the patch and connect them. 28 start registers (the
   three state bits of the sequencer, nine response bits and 16 beat bits) take their D input from
   the patch, whose logic takes over the old D net.
2. Swap each new register for its scan twin and stitch each unit's new registers, in a
   nearest-neighbour walk, into the chain that is shortest at that moment, before its register of
   the core clock nearest to them.
3. Take the fillers out, lock every start cell, and legalize the new cells near their first places.
   Each new cell starts at a register of its unit or at the middle of the start cells that it
   connects. Each new register takes its reset from the nearest register of its unit, and its
   clock from the nearest leaf of the free-running core clock whose driver has a strength of 8 or
   more, at most three to a leaf. The register moves next to that driver, so that the leaf's slew
   and delay barely change, and repair buffers the longer data nets instead.
4. Route every net whose pins changed again, from the incremental global route, and repair
   antennas on them.
5. Repair on the extracted wires with every start cell and every unchanged net set dont_touch and
   every start cell locked, so that repair adds buffers only on changed nets and sizes only new
   cells. Route the changed nets again, up to three rounds.
6. Put the fillers back, and let the flow's fill, report and stream stages write the DEF, GDS and
   netlist.

The stage failed if a start cell moved or was removed, if the router left a violation, or if a
design rule miss, setup miss or hold miss was left after three rounds. Sign-off's frozen check then
held the ECO's layout to the routed database of release 1.0. No start cell was removed, because the
patch only adds function and takes over D nets.

Expected and added cells
------------------------

The patch adds these cells. The repair was expected to add buffers on the long new nets between the
register file at the west end (x about 50 um), the sequencer (x about 1,200 to 1,900 um) and the
output packer (x about 3,820 um).

=====================================================  =====  =========================================
Function                                               Cells  Cells used
=====================================================  =====  =========================================
address decode, write strobe, read selects             9      ``nor4``, ``and3b``, ``and4b``, ``and2b``,
                                                              ``and3``
THRESHOLD, pending bit and their next-state logic      18     ``sdfrtp_1``, ``mux2``, ``a21o``
read data and error of 0x024 and STATUS bit 4          9      ``a21o``, ``a221o``, ``and2b``
drain wait and activation                              17     ``nor4``, ``nor3b``, ``nor2``, ``and3``,
                                                              ``and4``, ``nand2``, ``and4bb``,
                                                              ``and2b``, ``or2``
active threshold                                       16     ``sdfrtp_1``, ``mux2``
two 8-bit compares and zeroing                         70     ``and2b``, ``xnor2``, ``nand2b``,
                                                              ``nand2`` to ``nand4``, ``and4``,
                                                              ``a221oi``
total of the patch                                     139
=====================================================  =====  =========================================

About 100 repair buffers were expected on top: eight 3.8 mm nets from THRESHOLD to the active
register, the pending bit's nets to the sequencer and the packer, the activation strobe to the
eight muxes of the packer, and the request data to the register file. With about a quarter in hand
that made the plan's estimate of about 300 added cells, against the sign-off goal of at most 400.

The stage of run 08 added 251 cells and moved, removed or resized none of release 1.0's. Sign-off
counts 247 of them as added cells, leaving out four antenna diodes. They are the patch's 122 gates
(13 of them sized up by the repair) and 17 registers and 108 repair buffers. The run record of run
08 lists them with the nets that were routed again and the scan chains that took the new registers.

Port record of release 1.1
--------------------------

The IHP reference of release 1.1 was synthesized from the patched RTL with the same settings and
buffered as release 1.0's. Its delivered netlist meets 80 MHz at slow as written (+3.276 ns), is
proved equal to the patched RTL, and runs the patched workload, which writes THRESHOLD 0x20 before
the first spoke, record for record like the sky130hd ECO netlist (38,607 records in 41,147 cycles).
At fast 495 of its SRAM input pins miss hold, as in release 1.0 (Design review, finding R8). Areas
include the nine macros. The other rows of the port record (Radar scan converter plan, section IHP
reference and port record) hold for release 1.1 as well.

==============================================  ======  ==============
Netlist, release 1.1                            Cells   Area, um2
==============================================  ======  ==============
sky130hd, patched RTL synthesized               25,473  2,098,728.0
sky130hd, ECO layout, without taps and fill     37,508  2,247,243
IHP SG13G2, patched RTL synthesized             34,327  1,535,710.7
IHP SG13G2, delivered reference                 34,614  1,537,810.0
==============================================  ======  ==============

The fresh synthesis of the patched RTL has 65 cells fewer than release 1.0's, because synthesis
restructures the whole netlist. It served as the reference of the ECO's proof only. The layout kept
release 1.0's cells and added the patch and its buffers.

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
