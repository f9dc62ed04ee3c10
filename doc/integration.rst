=================
Integration notes
=================

The radar scan converter ``rsc`` is delivered as a routed sky130hd block of about 5.17 x 0.98 mm,
about 5:1, with nine SRAM macros in one row along its length. Its long edges face the two
neighbours, the spoke source to the north and the frame buffer to the south. The APB bus, scan and
test pins are at the west end. The block uses met1 to met4 for signals and met4 and met5
for its power grid, so nothing of the chip may route over it. Its function, ports and registers are
specified in the Radar scan converter plan and the Radar scan converter interface.


Views
=====

==================  ======================================================================
View                Content and use
==================  ======================================================================
GDS                 full layout, with the SRAM macros merged in
LEF                 abstract with the outline, pins and obstructions on met1 to met5
Liberty             timing model of the block at each sign-off corner, ss 1.60 V 100 C and
                    ff 1.95 V -40 C, with the clock insertion delay in its arcs
Verilog netlist     routed netlist with the scan chains connected, for chip simulation,
                    equivalence and LVS
SPEF                extracted parasitics of the routed block, for flat timing of the chip
SDC                 block constraints for the functional and shift modes
==================  ======================================================================

Timing through the SRAMs rests on their typical-only Liberty with a 10% derate, and is marked as an
estimate wherever it is reported. The IHP SG13G2 reference is handed off as a synthesized netlist with the port
record (Radar scan converter plan, section IHP reference and port record).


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
Setup uncertainty is 375 ps and hold uncertainty 50 ps on both clocks. The block's core clock skew
is within 0.7 ns, and its insertion delay to the port registers is in the Liberty model.

Port budgets count from the mean clock arrival at the block's port registers. The chip's logic on
the other side of each port has the external delay below, and the block has the rest of the period.

=================================  =========  =========  ==========  =====================================
Ports                              Clock      Input      Output      Minimum, both directions
=================================  =========  =========  ==========  =====================================
``spk_*``                          ``clk``    5.0 ns     5.0 ns      0 ns
``pix_*``                          ``clk``    5.6 ns     5.6 ns      0 ns
``apb_*``                          ``pclk``   16 ns      16 ns       0 ns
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

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of about 750 flops each
and within 10% of each other. The lengths measured on the routed block are recorded with its runs.
For shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks run at 20 MHz from one
source. ``test_mode`` also forces the clock gates on. Lockup latches inside the block cover the
places where a chain changes clock, so the chip needs none at the block's boundary. In functional
operation ``scan_en`` and ``test_mode`` must be 0.


Power
=====

The supply pins are ``VDD`` and ``VSS`` at 1.8 V nominal. They are the ends of the block's met4 and
met5 straps at its edges, and the chip's grid must connect to them there. The block is signed off
with its power sources at these feed points. At the sustained workload it draws about 80 mW, of
which about 57 mW is in the SRAMs, and far less while idle, since the pixel pipeline is clock-gated.

The static IR drop limit is 3% per rail, 48 mV at the slow corner's 1.60 V. The block's own drop is
measured from its feed points, and the chip's drop up to those pins adds to it. The block's share
is its measured drop, which the plan estimates at about 10.5 mV at the worst point and which is
recorded with the sign-off figures. The chip must keep its own drop to the feed points within its
budget less that share.


Rebuilding
==========

The Makefile rebuilds the block from a clean checkout with the installed tools. ``KIT`` selects the
kit, ``sky130hd`` by default or ``ihp_sg13g2`` for the reference.

================================  =====================================================================
Target                            Result
================================  =====================================================================
``make synth``                    synthesized netlist of the selected kit
``make floorplan``                floorplan with the outline, macro row, pins and power grid
``make place``                    global placement
``make check-floorplan``          floorplan and scan targets checked on the placed block
``make signoff``                  every level from a clean checkout to GDS, and the sign-off checks
================================  =====================================================================

The targets that write the hand-off views are added to this table as the flow reaches them.
