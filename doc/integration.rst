=================
Integration notes
=================

The radar scan converter ``rsc`` is delivered as a routed sky130hd block of 5,171.78 x 927.52 um,
5.58:1, with nine SRAM macros in one row along its length. Its long edges face the two neighbours,
the spoke source to the north and the frame buffer to the south. The APB bus, scan and test pins are
at the west end. The block uses met1 to met4 for signals and met4 and met5 for its power grid, so
nothing of the chip may route over it. Its function, ports and registers, the video threshold
(THRESHOLD at 0x024 and STATUS bit 4) among them, are specified in the Radar scan converter plan and
the Radar scan converter interface. The block runs ``clk`` at 100 MHz. These notes describe release
1.4, a base for changes in metal alone, which keeps release 1.3's function, clock, cycle behaviour,
outline, pins and pin order and adds spare cells and a metal revision (see Metal-only changes).
Release 1.4 is signed off (run 17, see Release history). Release 1.5 changes it in metal alone
and is signed off by the release run of both (run 20, see Release 1.5). Release 1.6 lays the
block out again from the patched sources in the same outline and pins, with the mend of the first
walks' window (run 25, see Release 1.6), and adds a second layout of the same function for a
smaller slot (see Compact derivative). Figures below name the layout run that made them, as
numbered in the run records.


Views
=====

``make final`` writes the routed layout, and ``make handoff`` writes the views for chip integration
from it and checks each one against the layout and the sign-off run, for the corners ss 1.60 V
100 C, tt 1.80 V 25 C and ff 1.95 V -40 C. ``make handoff`` runs after the block's sign-off run
and writes everything to ``build/rsc/handoff/``, with the check results in ``checks.log``.

=================================  =================================================  ==========================================
View                               Content                                            Checked against
=================================  =================================================  ==========================================
``rsc.gds``                        full layout with the SRAM macros merged in         checksum of the GDS that passed sign-off
                                                                                      DRC and LVS
``rsc.lef``                        outline, pins, supply straps, and one obstruction  routed DEF: outline, every pin's name,
                                   on each routing layer: the die less an opening at  direction, use, layer and rectangle, the
                                   each pin                                           supply feed points, obstructions on
                                                                                      routing layers only, filling the die with
                                                                                      the openings, every routed point on li1
                                                                                      to met5 covered
``rsc_CORNER.lib``                 timing model of the functional mode                the block's own timing from its netlist
                                                                                      and SPEF: every port arc within 20 ps or 2%
``rsc_CORNER.spef``                extracted parasitics                               every connected net annotated at every pin
``rsc.v``                          routed netlist with the scan chains connected      the netlist that sign-off's LVS compared,
                                                                                      eight chains traced from ``scan_in`` to
                                                                                      ``scan_out``
``rsc_MODE_CORNER.sdc``            stand-alone constraints of ``func`` and ``shift``  the project's constraints: equal worst
                                                                                      setup and hold slack, port by port
=================================  =================================================  ==========================================

The sign-off DRC of each release's GDS found no markers, and its report notes that density was not
checked. The block's fill is the flow's own, so chip integration must still check the density rules
over the block.

The hand-off constraints and timing models are written from the functional constraints with
``clk`` at 10 ns. Those of release 1.2 carry ``clk`` at 12.5 ns and do not apply to the 100 MHz
grade.

The constraints in ``constraints/`` count the port budgets from the mean clock arrival at the port
registers through a helper of the sign-off tool. The hand-off constraints resolve those arrivals on
the routed layout for each corner and hold plain delays, so they read in any timer with the netlist
and the SPEF alone. Each file names the registers and arrivals that its delays include.

The timing models carry the block's own 5% on-chip variation on their clock-to-output arcs, so the
chip must not derate the ``rsc`` cell again (cell derate 1.0 on it). The models leave out the
exceptions below, which the chip must keep in its own constraints:

- ``rst_n`` and ``presetn``: ``set_max_delay -ignore_clock_latency`` of 10 ns and 40 ns from the
  port, and no hold check.
- The crossings between ``clk`` and ``pclk`` inside the block: the two clocks stay asynchronous at
  the block's pins, each direction bounded by ``set_max_delay -ignore_clock_latency`` 10 ns with
  no hold check.
- ``scan_in[0]``: its first flops are ``pclk`` flops. It is budgeted against ``clk`` in the
  functional constraints and needs the ``clk`` to ``pclk`` bound above. In functional operation
  ``scan_en`` is 0 and the pin carries nothing.

The hand-off SPEF comes from the project's own extraction with the kit's extraction rules. On the
routed block of run 05 it read the worst functional setup slack at ss as 0.507 ns, against 0.660 ns
from the sign-off extraction, so it is the more pessimistic of the two. Timing through the SRAMs
rests on their typical-only Liberty with a 10% derate, and is marked as an estimate wherever it is
reported.

The IHP SG13G2 reference is handed off by ``make handoff-reference`` in ``build/rsc_ihp/handoff/``:
the delivered netlist, its constraints (``clk`` at 12.5 ns, since the reference keeps its 80 MHz
limits), the setup report at slow, the hold reports at fast (every SRAM input pin listed), the
design-rule report, its equivalence proof against the RTL and the stream-check result, with the
checksums of each file. The port record is in the Radar scan converter plan, section IHP reference
and port record. An IHP layout must add hold buffers at the SRAM inputs (Design review, finding R8):
483 SRAM input pins miss hold at fast by up to 0.263 ns after synthesis in release 1.4, and 46
other endpoints miss by less, since the minimum input delay is 0. The tie cell of the reference's
flops without reset drives about 7,200 reset pins, which an IHP layout splits as it does for the
sky130hd block.


Pins
====

==============  =======================================================================  =====
Edge            Pins                                                                     Layer
==============  =======================================================================  =====
north, centre   ``spk_valid``, ``spk_ready``, ``spk_header``, ``spk_data[63:0]``         met2
south, centre   ``pix_data[31:0]``, ``pix_valid``, ``clk``, ``rst_n``, ``pix_ready``,    met2
                ``pix_data[63:32]``, in that order from west to east
west, centre    ``pclk``, ``presetn``, ``apb_*``, ``scan_en``, ``scan_in[7:0]``,         met3
                ``scan_out[7:0]``, ``test_mode``
==============  =======================================================================  =====

Pins are spaced four routing tracks apart, 1.84 um on met2 and 2.72 um on met3, centred on their
edge. The LEF gives the exact positions.


Clocks and budgets
==================

=========  ===============  =================  ================================================
Clock      Functional       Shift              Entry
=========  ===============  =================  ================================================
``clk``    100 MHz          20 MHz             centre of the south edge
``pclk``   25 MHz, async    20 MHz             west end
=========  ===============  =================  ================================================

In shift mode both clocks come from one source, and paths between them are timed as ordinary paths.
The block balances its ``pclk`` tree against the core tree for this, so the chip must bring both
clocks to the block's pins with matched arrival in shift. Setup uncertainty is 375 ps and hold
uncertainty 50 ps on both clocks. The core clock skew must stay within 0.7 ns.

The table gives the clock arrivals at the core registers and the SRAM clock pins of release 1.4
(run 17), with the latest and earliest arrival at each corner. The tree is the same in both modes,
and so are the figures. The 68 spare flops on ``clk`` are counted in shift, while in the
functional mode their gates are shut and they have no arrival. Sign-off's own clock check gives
0.580 ns of skew and 0.219 ns at the port registers, and a mean ``clk`` arrival of 2.95 ns at ss
(2.89 ns in release 1.3, 2.86 ns in release 1.2).

===============  ===================  ===================  ==========
Corner           Earliest arrival     Latest arrival       Skew
===============  ===================  ===================  ==========
ss 1.60 V 100 C  2.847 ns             3.411 ns             0.564 ns
tt 1.80 V 25 C   1.538 ns             1.863 ns             0.325 ns
ff 1.95 V -40 C  1.019 ns             1.225 ns             0.205 ns
===============  ===================  ===================  ==========

Every SRAM port is clocked through its own clock gate inside the block, so the macro clock pins see
an edge only in the cycles in which the port is selected, and ``test_mode`` holds every gate open.
The 100 MHz grade gates them in the same way. A chip-level tool that traces the clock to the macros
finds a gate and a leaf buffer between the tree and each ``clk0`` and ``clk1`` pin. The pins arrive
with the registers (2.76 to 2.95 ns at ss in the placement-based estimate of release 1.2), which the
hold checks at the SRAM inputs take into account: at ff the worst SRAM input pin had 0.163 ns of
hold slack on the layout of run 10, and 0.17 ns on release 1.4's (run 17, ``addr1[0]`` of B2,
timed with the functional constraints on the parasitics of the project's skew check).

Port budgets count from the mean clock arrival at the block's port registers. The chip's logic on
the other side of each port has the external delay below, and the block has the rest of the period.
The external delays are those of release 1.2 in nanoseconds, so at 100 MHz the chip keeps its
share and the block's share of each ``clk`` port path is 2.5 ns shorter. The scan ports take a
fifth of the period in the functional mode.

=================================  =========  =========  ==========  =====================================
Ports                              Clock      Input      Output      Minimum, both directions
=================================  =========  =========  ==========  =====================================
``spk_*``                          ``clk``    5.0 ns     5.0 ns      0 ns
``pix_*``                          ``clk``    5.6 ns     5.6 ns      0 ns
``apb_*``                          ``pclk``   16 ns      16 ns       0 ns
``scan_in``, ``scan_out`` (func)   ``clk``    2.0 ns     2.0 ns      0 ns
``scan_in``, ``scan_out`` (shift)  shift      10 ns      10 ns       0 ns
=================================  =========  =========  ==========  =====================================

Each input is modelled as driven by ``sky130_fd_sc_hd__buf_4`` and each output as loaded with
10 fF. The release of ``rst_n`` must reach the block within 10 ns, and that of ``presetn`` within
40 ns. Their assertion is asynchronous and needs no timing. No divided or forwarded clock crosses
the boundary.


Resets
======

Both resets are active low, assert asynchronously and are synchronized inside the block, so the
chip may release them at any time and in either order.

=============  ==============================================  ======================================
Reset          Minimum low time                                Effect alone
=============  ==============================================  ======================================
``rst_n``      4 ``pclk`` cycles (160 ns)                      core, registers and streams reset.
                                                               APB accesses end with an error
``presetn``    2 ``pclk`` cycles and 3 ``clk`` cycles          APB bridge idle. The core and its
                                                               registers keep running
=============  ==============================================  ======================================

While the core is in reset ``spk_ready`` and ``pix_valid`` are low, so the neighbours see no
transfer. After a core reset the spoke source starts again with a header, and software sets
CTRL.enable before spokes are taken. The Radar scan converter interface, section Resets, gives the
outcome in each cycle around a reset. ``test_mode`` bypasses both synchronizers, so in test mode the
reset pins drive the flops directly.


Scan
====

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of 931 and 932 flops in
release 1.4 (7,455 in all, 72 of them spare flops). Chain 0 holds the 92 ``pclk`` flops first,
four of them spares, then one lockup latch, then ``clk`` flops, and the other chains hold ``clk``
flops only. The latch covers the one
place where a chain changes clock, so the chip needs none at the block's boundary. For shift,
``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 20 MHz from one source.
``test_mode`` also forces the clock gates on. ``scan_en`` and ``test_mode`` each drive one buffer at
the pin, and the block's own trees take them to the flops and gates. In functional operation
``scan_en`` and ``test_mode`` must be 0.


Power
=====

The supply pins are ``VDD`` and ``VSS`` at 1.8 V nominal. They are the ends of the block's straps on
its edge, 1.6 um wide and about 27 um apart for each net: met4 on the north and south edges and met5
on the west and east edges, 444 points for VDD and 446 for VSS. The chip's grid must connect to them
there. Sign-off takes its power sources at these feed points. At 100 MHz the goal on the sustained
workload is at most 130 mW at the typical corner, with the specification's SRAM figures scaled to
7.5 mW for each 256x32 macro and 11.25 mW for the 512x32 (71.25 mW in all). Release 1.4 draws 125.59
mW there (run 17) and release 1.3 125.69 mW, where release 1.2 drew 99.2 mW at 80 MHz (run 10; 124.1
mW in release 1.1). Every figure includes SRAM power taken from the specification, so it is an
estimate. The block draws far less while idle, since the pixel pipeline and every SRAM port are
clock-gated.

The static IR drop limit is 3% per rail, 48 mV at the slow corner's 1.60 V. The block's own drop is
measured from its feed points, and the chip's drop up to those pins adds to it. The block's share
is its drop at sign-off, 7.40 mV (0.41%) on the worse rail in release 1.4 (run 17), which leaves
the chip 40.6 mV to the feed points.


Metal-only changes
==================

From release 1.4 on, the block is a base for changes made in metal alone. Such a change alters
only the signal wires and vias on met1 to met4, the contacts from li1 up to met1 and the metal
fill of met1 to met4. Every cell, the macros, the pins, the outline, the power grid and met5 with
its fill stay those of the base, so a chip built with the base needs new masks only for met1 to
met4, their vias and the contacts to met1, and none below. The abstract keeps its outline, pins
and obstructions, and the chip's floorplan and routing around the block stay as they are. The
netlist, parasitics, timing models and GDS of the changed block are new, and the chip's timing is
redone with them.

Metal revision
--------------

ID (0x000) bits 7:0 hold the metal revision, 0x01 in release 1.4, and ID reads 0x52534301. Each
metal-only release sets a new revision, so software tells the masks apart by reading ID. Each bit
comes from a tie cell of its own in the register file, and a change moves one input of the read
path from one output of that tie to the other.

Spare cells
-----------

The block holds 36 spare clusters, ``spare_00`` at the west end to ``spare_35`` at the east end.
Each holds 19 cells:

=========================================================  ======================================
Cells (``sky130_fd_sc_hd__``)                              Use
=========================================================  ======================================
2 ``sdfrtp_1``                                             scan flops with reset
2 ``nand2_2``, 2 ``nor2_2``, 2 ``inv_2``, ``and2_1``,      logic
``or2_1``, ``xor2_1``, ``mux2_1``, ``a21oi_1``,
``o21ai_1``
``buf_4``, ``dlygate4sd3_1``                               repeater, hold delay
``diode_2``                                                antenna repair
``conb_1``                                                 ties: every unused input is on its low
                                                           output, RESET_B on its high output
``sdlclkp_1``                                              clock gate of the cluster's two flops
=========================================================  ======================================

=============================  ===========  ================================================
Place                          Clusters     Clock of the spare flops
=============================  ===========  ================================================
south band, middle height      17           ``clk``, ``pclk`` for ``spare_01`` beside the bridge
north band, middle height      9            ``clk``
channels between the macros    8            ``clk``
ends of the macro row          2            ``pclk`` at the west end, ``clk`` at the east end
=============================  ===========  ================================================

Every standard cell lies within 350 um (Manhattan) of a cluster. The spare flops are in the scan
chains like any flop and shift in test, and the ``pclk`` flops lie in chain 0's ``pclk`` section
ahead of its lockup latch. In the functional mode each spare gate is shut, so the spare flops hold
still and draw no clock power beyond their gate's.

A change that uses a spare flop makes three connections:

* D to the new logic.
* RESET_B from the cluster tie's high output to the reset net of its clock domain after that
  domain's synchronizer, the core reset for ``clk`` and the APB reset for ``pclk``, so that the
  flop leaves reset with the logic around it.
* The gate's GATE from ``test_mode`` to the enable that the function needs, or to the tie's high
  output for a flop clocked in every cycle.

Its SCD, SCE and Q stay in the chain, so the chains and their lengths do not change, and the
tree's cells stay as they are. A spare logic cell, buffer or delay cell is used by moving its inputs
from the tie to the signals that it needs.

Cost of a change
----------------

A metal-only change costs the masks named above and a new sign-off of the changed block, on its
own level ``rsc_metal`` with the block's limits and a frozen check against the base. The trial
change (Radar scan converter plan, section Metal-only trial) and release 1.5 give two examples on
release 1.4's layout.

=====================================  ==================================  ==================================
Figure                                 Trial change (run 16)               Release 1.5 (run 18)
=====================================  ==================================  ==================================
function                               revision 0x02 and a sticky output   revision 0x02, COUNTER_CLEAR of
                                       stall flag in STATUS bit 5          every statistic and STATUS bit 5,
                                                                           header_held
cells reconnected                      18, of them 15 spares in seven      35, of them 30 spares in 12
                                       clusters                            clusters
nets routed again                      31, with 2,892 um more wire         59, with 9,876 um more wire
fill                                   2,916 shapes removed and 2,118      11,930 shapes removed and 10,279
                                       added on met2 to met4, met5         added on met2 and met3, met4 and
                                       unchanged                           met5 unchanged
cells added, removed, resized, moved   0                                   0
setup slack at ss, hold slack at ff    +0.430 ns and +0.116 ns             +0.431 ns and +0.116 ns
time                                   2 minutes for the change, 30        52 s for the change on eight
                                       minutes for its sign-off            threads
=====================================  ==================================  ==================================

Release 1.4 itself has +0.431 ns and +0.116 ns. For both changes the frozen check found the
ports, pins, outline, met5 and the grid's vias to it unchanged, so a chip keeps its floorplan and
takes the changed block's netlist, parasitics, timing models and GDS.


Release 1.5
===========

Release 1.5 is release 1.4 changed in metal alone, with metal revision 0x02. Its change was made
and measured on release 1.4's routed layout (run 18), and its level ``rsc_metal`` passed sign-off
in full on that layout (run 19). The release run (run 20), ``make signoff`` on a clean checkout of
commit 725f21f, rebuilt both layouts to the bit of runs 17 and 18, and both levels passed sign-off
and ``--release`` there. The figures below are those of runs 18 and 19, which run 20 repeated.
Release 1.5 keeps a fault of every earlier release in the first walks after a core reset, which
release 1.6 mends (release notes, Release 1.5, section Known fault).

Registers
---------

Nothing changes at the ``spk_`` and ``pix_`` ports: cycle behaviour, throughput and the record
stream are those of release 1.4. Software sees three differences, which the Radar scan converter
interface, section Registers, gives in full.

===========================  ===============================================  ==========================
Register                     Release 1.5                                      Release 1.4
===========================  ===============================================  ==========================
ID (0x000)                   0x52534302                                       0x52534301
COUNTER_CLEAR (0x020) write  clears BUSY_CYCLES, PIXEL_COUNT, SPOKE_ERRORS,   clears BUSY_CYCLES and
                             SHORT_SPOKES and STATUS.header_held              PIXEL_COUNT
STATUS bit 5, header_held    sticky, set when the writer refuses a header     reads 0
                             because its bank is still being walked while
                             CTRL.enable is 1
===========================  ===============================================  ==========================

When the flag is set, the converter has fallen behind the radar. A header arrived for a bank
that was still being walked, and the spoke source was held. A header held while CTRL.enable is 0, as
after a core reset, does not set it. The flag is cleared by a COUNTER_CLEAR write and by the core
reset, and an APB reset alone leaves it as it is. A refusal that falls in the cycle of a clear
leaves the flag at 1, in the same way as a counted event in the cycle of a clear is counted after
it. Writes to SPOKE_ERRORS and SHORT_SPOKES still clear their own count alone. One COUNTER_CLEAR
write therefore starts a common interval for every statistic.

Software tells the releases apart by ID's low byte, 0x01 for release 1.4 and 0x02 for release
1.5. Software that must run on both can clear SPOKE_ERRORS and SHORT_SPOKES with their own writes
after COUNTER_CLEAR, which gives the same result on either release, and reads STATUS bit 5 as
valid only on revision 0x02.

Masks to order
--------------

``make mask-list`` compares release 1.5's GDS with release 1.4's layer by layer, at commit
6e43fc6. Eight masks change:

==============  ===========  ============  ==============
Mask            GDS layer    Shapes added  Shapes removed
==============  ===========  ============  ==============
mcon            67/44        60            34
met1            68/20        276           184
via             68/44        109           38
met2            69/20        480           99
via2            69/44        158           12
met3            70/20        288           22
met2 fill       41/28        2,629         2,908
met3 fill       34/28        7,650         9,022
==============  ===========  ============  ==============

Every other layer is release 1.4's, the layers below mcon, met4, via3, met5, via4 and the fill of
met4 and met5 among them. The li1 layer of the stream gains the contacts' pads inside existing
pins, and its merged drawing is unchanged, so li1 is no new mask. No net of the change runs on
met4.

Ports and views
---------------

The change adds no pin to any port's net, and none of the 59 nets that it routes again carries a
port. Its inputs from the spoke interface (``spk_valid`` and ``spk_header``) are taken behind the
ports' input buffers, because the change's search for copies of a value passes over every net
with a port. The routed DEFs of both releases show the same connections on all 236 signal port
nets. The timing models still read a little more input capacitance on 37 ports, up to 1.4 fF on
``spk_data[57]`` at ss (25.7 fF against 24.3 fF) and at most 0.4 fF on the others. Since those
nets keep their wires, the difference is their coupling to the change's new wires and fill
nearby.

The abstract is release 1.4's, byte for byte, so the chip keeps its floorplan and routing around
the block. The GDS, netlist, parasitics, timing models and constraints are new, and the chip's
timing is redone with them. ``make metal-checks`` writes them to ``build/rsc_metal/handoff/``
and checks them as the block's views are checked, 33 checks passed and 0 failed.

==================================  ===============  ===============
Figure                              Release 1.4      Release 1.5
==================================  ===============  ===============
setup slack, ss, func               +0.431 ns        +0.431 ns
hold slack, ff                      +0.116 ns        +0.116 ns
clock skew at ss, own check         0.564 ns         0.563 ns
port register skew                  0.219 ns         0.219 ns
power, workload at tt               125.59 mW        125.62 mW
IR drop, sign-off                   7.40 mV          7.40 mV
==================================  ===============  ===============

Opening a spare cluster's gate for a used flop clocks the cluster's other flop in every cycle.
In release 1.5 these are ``spare_02_flop_1`` and ``spare_18_flop_1``, which a later change must
not plan as gated registers.


Release 1.6
===========

Release 1.6 is the block laid out again from the patched sources by the block's flow, floorplan and
hooks, and signed off as level ``rsc_metal`` (run 25). It keeps release 1.5's function and
registers, mends the first walks' window, and reads ID 0x52534303 (Radar scan converter interface,
section Registers, Earlier releases). Its outline, pin shapes and pin order are release 1.4's,
which its sign-off holds against release 1.4's routed DEF, so a chip floorplanned with release 1.4
or 1.5 takes it without change to the floorplan. Every cell is placed again, so every mask is new,
and the chip's timing is redone with its views.

Registers
---------

================================  ============================  ============================
Item                              Release 1.6                   Release 1.5
================================  ============================  ============================
ID (0x000)                        0x52534303                    0x52534302
far-zone records of walks 4 and   samples of spokes k-7 to k    may also take a spoke that
5 after a core reset              only                          completes during the walk
================================  ============================  ============================

Software that must tell the three releases apart reads ID's low byte, 0x01 to 0x03. The registers
are otherwise release 1.5's.

Views and clocks
----------------

``make metal-checks`` writes the views to ``build/rsc_metal/handoff/`` under the block's names and
checks them as the block's (see Views), against the level's own sign-off run, with the results in
``checks.log``, 33 checks passed. The abstract has release 1.4's outline and pin shapes, which the
frozen check holds, so the chip's routing around the block stays as it is.

The clock tree has the block's structure but is built again, so the arrivals of release 1.4 do not
apply. The project's skew check reads these arrivals at the core registers and the SRAM clock pins
of run 25 in the functional mode. Sign-off's clock check gives 0.422 ns of skew and 0.181 ns at
the port registers, and a mean ``clk`` arrival of 2.89 ns at ss, as in release 1.4 (2.95 ns).

===============  ===================  ===================  ==========
Corner           Earliest arrival     Latest arrival       Skew
===============  ===================  ===================  ==========
ss 1.60 V 100 C  2.851 ns             3.267 ns             0.416 ns
tt 1.80 V 25 C   1.540 ns             1.789 ns             0.250 ns
ff 1.95 V -40 C  1.020 ns             1.185 ns             0.165 ns
===============  ===================  ===================  ==========

==================================  ===============  ===============
Figure                              Release 1.5      Release 1.6
==================================  ===============  ===============
setup slack, ss, func               +0.431 ns        +0.448 ns
hold slack, ff                      +0.116 ns        +0.111 ns
clock skew at ss, own check         0.563 ns         0.416 ns
port register skew                  0.219 ns         0.181 ns
power, workload at tt               125.64 mW        125.85 mW
IR drop, sign-off                   7.40 mV          7.36 mV
own drop, VDD and VSS               8.53, 9.90 mV    8.50, 9.87 mV
==================================  ===============  ===============

Sign-off's hold check at ff covers the SRAM inputs within the block's worst hold slack of
+0.111 ns. Unlike release 1.4's, they were not probed on their own.

Its 36 spare clusters stand where release 1.4's do, none of them used, and the layout is a base
for metal-only changes as release 1.4 is. A change on it takes the next metal revision, 0x04.
Release 1.5's change in metal is made on release 1.4's layout and does not apply to this one.


Compact derivative
==================

Release 1.6 adds level ``rsc_compact``, a second layout of its function for a console that offers
a slot of at most 2,400 um east to west by 1,600 um north to south. Its function, registers,
ports, clocks, modes, resets and budgets are those of release 1.6's block, and the sections above
hold except where this section differs. Its outline, pin positions, grid, macro places and clock
tree are new, so a chip takes it in place of the block, whose top module ``rsc`` it shares, with
its own abstract and views. The floorplan comes from run 21, and the other figures from the layout
of run 23, which its sign-off passed, unless run 25, its layout with revision 0x03, is named.

Slot, die and pins
------------------

The die is 2,299.54 x 1,591.20 um (3.659 mm2, 1.45:1) with its origin at the lower-left corner,
23.7% less than release 1.5's 4.797 mm2 and within the level's goal of 3.80 mm2. The core is inset
10.12 um from the west and east edges and 10.88 um from the north and south edges. The die leaves
100.46 um of the slot east to west and 8.80 um north to south. The spoke source lies along the
north edge, the frame buffer along the south edge, and the APB bus comes from the west. The east
edge has no pins. The eight spoke banks stand in two rows facing a middle band, with the hold bank
at its east end (Radar scan converter plan, section Compact derivative, Macros, for places and
orientations).

Each edge keeps release 1.4's pins in their order (see Pins), centred on the edge, and the long
edges space them eight met2 tracks apart. The table, read from the routed DEF, gives pin centres,
and every pin reaches 1 um into the die. ``clk`` lies at x 1,147.93 um, beside the die's centre
line at 1,149.77 um, and ``pclk`` at y 879.58 um.

=====  ====  =====  =========  ==============================  ==============================  =========
Edge   Pins  Layer  Pitch, um  First pin, um                   Last pin, um                    Width, um
=====  ====  =====  =========  ==============================  ==============================  =========
north  67    met2   3.68       ``spk_data[0]`` at x 1,028.33   ``spk_valid`` at x 1,271.21     0.28
south  68    met2   3.68       ``pix_data[0]`` at x 1,026.49   ``pix_data[63]`` at x 1,273.05  0.28
west   101   met3   2.72       ``apb_paddr[0]`` at y 659.26    ``test_mode`` at y 931.26       0.30
=====  ====  =====  =========  ==============================  ==============================  =========

Power feed
----------

The straps are the block's, 1.6 um wide, met4 from north to south and met5 from west to east. The
supply pins are their ends on the die edge, 280 feed points for VDD and 284 for VSS at the strap
centre lines below, as listed in ``signoff/rsc_compact_power.toml``.

====  ============  =====  =========  =========  =========  ==========
Net   Edges         Layer  Each edge  Pitch, um  First, um  Last, um
====  ============  =====  =========  =========  =========  ==========
VDD   north, south  met4   83         27.14      x 37.26    x 2,262.74
VSS   north, south  met4   84         27.14      x 23.69    x 2,276.31
VDD   west, east    met5   57         27.2       y 38.08    y 1,561.28
VSS   west, east    met5   58         27.2       y 24.48    y 1,574.88
====  ============  =====  =========  =========  =========  ==========

Sign-off takes an ideal source at every feed point, so the chip must join every strap end, on met4
north and south and on met5 west and east, within the slot's margins. The project's drop check
reads 8.54 mV on VDD and 8.35 mV on VSS (run 23), which leaves the chip about 39.4 mV up to the feed
points.

Mask set
--------

The derivative is a new layout, so every mask that its GDS draws is ordered. The table is generated
from the final GDS by ``scripts/gds_layers.py`` with the PDK's KLayout layer properties
(``sky130A.lyp``), which also lists each layer with what draws it.

===============  =====  ===================================================================
Kind             Count  Layers (kit name, GDS layer)
===============  =====  ===================================================================
mask             21     dnwell.drawing 64/18, nwell.drawing 64/20, diff.drawing 65/20,
                        tap.drawing 65/44, poly.drawing 66/20, licon1.drawing 66/44,
                        li1.drawing 67/20, mcon.drawing 67/44, met1.drawing 68/20,
                        via.drawing 68/44, met2.drawing 69/20, via2.drawing 69/44,
                        met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20,
                        via4.drawing 71/44, met5.drawing 72/20, hvtp.drawing 78/44,
                        nsdm.drawing 93/44, psdm.drawing 94/20, npc.drawing 95/20
mask fill        5      cmm3.fill 34/28, cmm1.fill 36/28, cmm2.fill 41/28, cmm4.fill 51/28,
                        cmm5.fill 59/28
mask adjustment  4      cfom.maskAdd 22/21, cfom.maskDrop 22/22, cp1m.maskDrop 33/42,
                        cp1m.maskAdd 33/43
no kit layer     1      14/0
===============  =====  ===================================================================

The other 27 layers (pins, labels, boundaries, area identifiers, text and two poly markers) are
markers. Layer 14/0, which the kit does not name, holds the floorplan's 31 soft placement blockages
from the DEF. Neither makes a mask. Only the SRAM macros draw dnwell and the mask adjustments.

Views, revision and clocks
--------------------------

``make compact-checks`` writes the views to ``build/rsc_compact/handoff/`` under the block's names
(``rsc.gds``, ``rsc.lef``, ``rsc_CORNER.lib``, ``rsc_CORNER.spef``, ``rsc.v``,
``rsc_MODE_CORNER.sdc``) and checks them as the block's (see Views), against the level's own
sign-off run and feed points, with the results in ``checks.log``. No view of the block applies.

The layout carries metal revision 0x03, as release 1.6's block does, and its 31 spare clusters
make it a base for metal-only changes. A later metal change on it takes the block's next free
revision number.

The port budgets and reset bounds are the block's. ``clk`` still enters at the centre of the south
edge, and its root climbs a channel of its own to a trunk along the middle band. ``pclk`` serves
only the APB bridge and the two spare clusters beside it. The tree is new, so the arrivals tabled
for release 1.4 do not apply and the chip is timed with the derivative's views. The project's skew
check reads 0.571 ns at ss, 0.305 ns at tt and 0.213 ns at ff (run 25), against 0.650 ns, the
0.7 ns target less 50 ps of margin.


Rebuilding
==========

The Makefile rebuilds the block from a clean checkout with the installed tools. ``KIT`` selects the
kit, ``sky130hd`` by default or ``ihp_sg13g2`` for the reference.

===============================  ========================================================================
Target                           Result
===============================  ========================================================================
``make synth``                   synthesized netlist of the selected kit
``make floorplan``               floorplan with the outline, macro row, pins and power grid
``make place``                   global placement with the scan chains stitched
``make check-floorplan``         floorplan and scan targets checked on the placed block
``make final``                   routed DEF and GDS in ``build/rsc/final/``
``make check-layout``            own checks on the final layout: skew at every corner and mode, drop
                                 per rail in mV, utilization
``make handoff``                 hand-off views in ``build/rsc/handoff/``
``make equivalence``             synthesized netlist proved equal to the RTL
``make equivalence-placed``      placed netlist with its scan chains proved equal to the RTL
``make scan-check``              shift through every chain of the stitched netlist
``make xcheck``                  four-state simulation of the control outputs
``make reference-netlist``       the delivered IHP reference, buffered to the library's limits
``make reference-timing``        the reference's timing, setup at slow and hold at fast
``make reference-timing-10ns``   the reference timed with ``clk`` at 10 ns, for information
``make reference-equivalence``   the delivered reference proved equal to the RTL
``make stream-check``            the workload on the sky130hd netlist and the delivered reference,
                                 pixel streams compared
``make handoff-reference``       the reference's hand-off in ``build/rsc_ihp/handoff/``
``make bench-long``              the shared hold slot run, the workload at 13 and 18 iterations, and
                                 every bench run with ``clk`` at 12.5 ns for the clock crossings
``make stream-release``          the record stream of every bench run on the head's netlist and on
                                 an earlier release's (``EARLIER_NETLIST``), compared in order
``make cell-origins``            routed cells by origin
``make spare-report``            the spare clusters, their tie map, reach, flops per chain and clock,
                                 and the metal revision's tie cells on the final layout
``make metal-final``             release 1.6's routed DEF and GDS in ``build/rsc_metal/final/``, from
                                 the patched sources by the block's flow
``make metal-checks``            own checks on release 1.6's layout and its hand-off views in
                                 ``build/rsc_metal/handoff/``
``make metal-eco``               release 1.5's change in metal on a copy of the routed block, with
                                 its gate-level runs (``make metal-signoff`` signs it off) and its
                                 changed-mask list (``make mask-list``), as released at commit
                                 6e43fc6
``make signoff``                 the final layout, the own checks, the block's sign-off run, the
                                 hand-off views with their checks, the reference's sign-off,
                                 release 1.6's layout, sign-off and own checks, and the compact
                                 derivative's layout, sign-off and own checks
``make ci``                      the checks of continuous integration: lock, model checks, bench,
                                 layout through global placement with the floorplan and scan check,
                                 equivalence of the placed netlist, and early sign-off of the block,
                                 of both patched levels and of the reference
===============================  ========================================================================

A released block is rebuilt by checking out its commit, 6012e56 for release 1.0, f9431af for
release 1.1, ebfb12b for release 1.2, 6064e61 for release 1.3, 904380d for release 1.4 or 725f21f
for release 1.5, and running ``make signoff`` with the build folder empty. Release 1.6 is built by
``make signoff`` at commit 1a2119f, its release run (run 26), or at the head.


Release history
===============

Release 1.1 first added the video threshold to the routed block of release 1.0 by an ECO. It kept
the outline, pins, pin order, supply straps and the place of every release 1.0 cell, so a chip
floorplanned with release 1.0 took it without change there. The 247 cells that the ECO added, with
scan chains of 918 to 927 flops, and the abstract written from the ECO layout belong to release
1.1, whose figures and views are in the release notes and are rebuilt from commit f9431af. Release
1.0 answers 0x024 with an error and reads STATUS bit 4 as 0. The sources now hold the threshold.

Release 1.2 gated each SRAM port's clock and rebuilt the clock tree, with release 1.1's function,
outline, pins and pin order, and ran ``clk`` at 80 MHz. Release 1.3 keeps all of these and runs
``clk`` at 100 MHz, so a chip floorplanned with release 1.2 takes it without change to the
floorplan, while its timing is redone at 100 MHz with the views of release 1.3. Release 1.3 was
signed off at commit 6064e61 (run 14).

Release 1.4 keeps release 1.3's function, clock, outline, pins and pin order and is laid out
again with 36 spare clusters, and ID's low byte becomes the metal revision, 0x01, so ID reads as
before. A chip floorplanned with release 1.3 takes it without change to the floorplan, and its
timing is redone with the views of release 1.4. Release 1.4 was signed off at commit 904380d
(run 17).
