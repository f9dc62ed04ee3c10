=================
Integration notes
=================

The radar scan converter ``rsc`` is delivered as a routed sky130hd block of 5,171.78 x 927.52 um,
5.58:1, with nine SRAM macros in one row along its length. Its long edges face the two neighbours,
the spoke source to the north and the frame buffer to the south. The APB bus, scan and test pins
are at the west end. The block uses met1 to met4 for signals and met4 and met5 for its power grid,
so nothing of the chip may route over it. Its function, ports and registers are specified in the
Radar scan converter plan and the Radar scan converter interface. Figures below name the layout
run that made them, as numbered in the run records.


Views
=====

``make final`` writes the routed layout, and ``make handoff`` writes the views for chip integration
from it, for the corners ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C.

=========  ==================  ====================================================  ================
View       Written by          Content                                               Status
=========  ==================  ====================================================  ================
GDS        ``make final``      full layout with the SRAM macros merged in            DRC and LVS
                                                                                     clean (run 05)
DEF        ``make final``      routed block with fill                                read by
                                                                                     sign-off
SDC        ``constraints/``    constraints for the functional and shift modes        read by
                                                                                     sign-off
LEF        ``make handoff``    abstract with the outline, pins and obstructions      open
Liberty    ``make handoff``    timing model for each corner, functional mode only    open
SPEF       ``make handoff``    extracted parasitics for each corner                  open
netlist    ``make handoff``    routed Verilog netlist with the scan chains            open
                               connected
=========  ==================  ====================================================  ================

``make final`` writes its views to ``build/rsc/final/`` and ``make handoff`` to
``build/rsc/handoff/``, together with copies of the GDS and the SDC.

The LEF, Liberty, SPEF and netlist are open until a check on their content has run, since no
sign-off or chip-level flow has read them yet. The timing model is written from the functional
constraints without their driving cells. It leaves out the exceptions that name ``-to`` or
``-through`` points, the crossing bounds between ``clk`` and ``pclk`` among them, so it may be
tighter than the block's constraints on those paths.

Timing through the SRAMs rests on their typical-only Liberty with a 10% derate, and is marked as an
estimate wherever it is reported. The IHP SG13G2 reference is handed off as a synthesized netlist
with the port record (Radar scan converter plan, section IHP reference and port record).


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
``clk``    80 MHz           20 MHz             centre of the south edge
``pclk``   25 MHz, async    20 MHz             west end
=========  ===============  =================  ================================================

In shift mode both clocks come from one source, and paths between them are timed as ordinary paths.
The block balances its ``pclk`` tree against the core tree for this (4.21 against 4.18 ns, run 02),
so the chip must bring both clocks to the block's pins with matched arrival in shift. Setup
uncertainty is 375 ps and hold uncertainty 50 ps on both clocks. The core clock skew must stay
within 0.7 ns. On the layout of run 05 it is 0.305 ns, the clock latency is 4.31 ns at ss, and the
skew at the port registers is 0.136 ns.

Port budgets count from the mean clock arrival at the block's port registers. The chip's logic on
the other side of each port has the external delay below, and the block has the rest of the period.

=================================  =========  =========  ==========  =====================================
Ports                              Clock      Input      Output      Minimum, both directions
=================================  =========  =========  ==========  =====================================
``spk_*``                          ``clk``    5.0 ns     5.0 ns      0 ns
``pix_*``                          ``clk``    5.6 ns     5.6 ns      0 ns
``apb_*``                          ``pclk``   16 ns      16 ns       0 ns
``scan_in``, ``scan_out`` (func)   ``clk``    2.5 ns     2.5 ns      0 ns
``scan_in``, ``scan_out`` (shift)  shift      10 ns      10 ns       0 ns
=================================  =========  =========  ==========  =====================================

Each input is modelled as driven by ``sky130_fd_sc_hd__buf_4`` and each output as loaded with
10 fF. The release of ``rst_n`` must reach the block within 12.5 ns, and that of ``presetn`` within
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

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of 918 and 919 flops on
the layout of run 03 (7,345 in all). Chain 0 holds the 88 ``pclk`` flops first, then one lockup
latch, then ``clk`` flops, and the other chains hold ``clk`` flops only. The latch covers the one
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
there. Sign-off takes its power sources at these feed points. At the sustained workload the block
draws 124.0 mW at the typical corner (run 05), which includes 57 mW of SRAM power taken from the
specification, so the figure is an estimate. It draws far less while idle, since the pixel pipeline
is clock-gated.

The static IR drop limit is 3% per rail, 48 mV at the slow corner's 1.60 V. The block's own drop is
measured from its feed points, and the chip's drop up to those pins adds to it. The block's share
is its drop at sign-off, 8.10 mV (0.45%) on the worse rail on the layout of run 05. The chip must
keep its own drop to the feed points within the remaining 39.7 mV.


Rebuilding
==========

The Makefile rebuilds the block from a clean checkout with the installed tools. ``KIT`` selects the
kit, ``sky130hd`` by default or ``ihp_sg13g2`` for the reference.

=============================  ========================================================================
Target                         Result
=============================  ========================================================================
``make synth``                 synthesized netlist of the selected kit
``make floorplan``             floorplan with the outline, macro row, pins and power grid
``make place``                 global placement with the scan chains stitched
``make check-floorplan``       floorplan and scan targets checked on the placed block
``make final``                 routed DEF and GDS in ``build/rsc/final/``
``make check-layout``          own checks on the final layout: skew at every corner and mode, drop
                               per rail in mV, utilization
``make handoff``               hand-off views in ``build/rsc/handoff/``
``make equivalence``           synthesized netlist proved equal to the RTL
``make equivalence-placed``    placed netlist with its scan chains proved equal to the RTL
``make scan-check``            shift through every chain of the stitched netlist
``make xcheck``                four-state simulation of the control outputs
``make reference-timing``      IHP reference timing after synthesis, setup at slow and hold at fast
``make stream-check``          the workload on both synthesized netlists, pixel streams compared
``make signoff``               the final layout, the own layout checks, the scan, four-state,
                               reference timing and stream checks, then the sign-off runs of both
                               levels
``make ci``                    the checks of continuous integration: lock, model checks, bench,
                               layout through global placement with the floorplan and scan check,
                               equivalence of the placed netlist, early sign-off of both levels
=============================  ========================================================================
