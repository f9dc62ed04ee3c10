Run 12: release 1.2 at 10 ns
=============================

Release 1.3 runs ``clk`` at 10.0 ns. Before any change to the RTL, release 1.2 was laid out at
the new period in two ways, to find which paths fail and why. Both runs use the flow and the 10 ns
constraints of commit 873d0ad, and ``make failing-paths`` lists the failing setup endpoints on the
clock tree database that the flow saves ahead of timing repair, by unit pair and by cause (gate
enable, clock, fanout, wire or logic depth), with the worst path of each class.

* Run 12a took release 1.2's synthesized netlist, built at 12.5 ns (run 11), unchanged:
  ``make cts BUILD=... -o .../synth/rsc.v`` with that netlist in place.
* Run 12b synthesized release 1.2's RTL at 10 ns (commit a5afc10, whose RTL is release 1.2's) and
  took it to GDS with ``make final``. Sign-off's timing checks then ran on that layout:
  ``signoff run signoff/rsc.toml --only slack,clocks,electrical,sdc,constrained,exceptions``.

Failing endpoints before repair
-------------------------------

=====================  ============  ====================  ====================
class (from>to)        cause         12a endpoints, worst  12b endpoints, worst
=====================  ============  ====================  ====================
walker>walker          gate enable   28, -8.984            14, -1.092
walker>walker          depth, clock  286, -4.958           124, -1.053
walker>sequencer       gate, depth   5, -5.844             \-
port>output            gate, depth   5, -5.293             8, -0.859
port>writer            gate enable   19, -5.239            25, -2.698
output>output          depth, clock  14, -3.823            \-
window>interp          depth, clock  9, -2.882             9, -0.980
interp>interp          depth, clock  32, -2.642            19, -0.344
mapper>mapper          depth, clock  190, -2.638           5, -0.342
mapper>window          depth, clock  17, -2.063            \-
walker>mapper          depth, gate   24, -1.956            23, -1.220
output>regs            depth, clock  6, -1.289             \-
sequencer>sequencer    clock         39, -1.140            \-
peak>peak              clock         18, -0.984            \-
hold>hold              clock         21, -0.781            \-
all                                  774, -8.984           242, -2.698
=====================  ============  ====================  ====================

In run 12a every class that the plan's budget table names fails, by 0.8 to 9 ns. Its CORDIC
stage takes 10.4 ns from clock to data (``g_cordic[5]`` to ``[6]``), against the plan's estimate
of 4 ns: the 22-bit add or subtract was built as a chain of ten ``fa_2`` full-adder cells at
0.75 ns each.

::

     1    0.736    5.957 v _30477_/COUT (sky130_fd_sc_hd__fa_2)
     1    0.755    6.713 v _30480_/COUT (sky130_fd_sc_hd__fa_2)
     ...
     1    0.774   13.265 v _30519_/COUT (sky130_fd_sc_hd__fa_2)
                  13.510   data arrival time
                  12.152   data required time

Synthesis sizes each adder's carry network to the clock that it is given. At 12.5 ns the stage
had room, so the narrowest network was built, and the plan's 4 ns is what a network sized for
speed gives. The same holds for the walker's row step and the interpolator's sums. Synthesized at
10 ns (run 12b), the design grows from 289,789 um2 to 298,259 um2 of standard cells (25,554 to
27,942 cells, start utilization 45.19%), and the failing endpoints before repair fall from 774 to
242. The worst of them, the enable of the clock gate of the spoke writer's bank record
(``g_meta[7]``) from ``spk_valid``, fails by 2.698 ns only until the repair sizes its driver, whose
slew stood at 7.8 ns.

Run 12b to sign-off
-------------------

The flow's repair after the tree took run 12b to +0.192 ns (estimated), and the routed database's
ECO round to +0.014 ns. Sign-off's timing checks all passed: setup +0.201 ns, hold +0.113 ns,
clocks, electrical, sdc, constrained and exceptions. The paths that bind at ss:

=========================  ======  =========  ====================================================
unit pair                  slack   endpoints  worst path
=========================  ======  =========  ====================================================
mapper>mapper              +0.201  3,513      ``g_cordic[7].y_out[14]`` to ``g_cordic[8].y_out[13]``
walker>walker              +0.277  2,821      ``u_rows.a_rd[14]`` to ``u_rows.a_r0[29]``
window>interp              +0.294  29         ``pixel_2[1]`` to ``weight_0[0]``
interp>interp              +0.300  318        ``weight_4[2]`` to ``value[7]``
pix_ready>output           +0.426  43         ``pix_ready`` to ``count[5]``
mapper>window              +0.518  138        ``u_span.sideband_e[1]`` to ``azimuth_offset_1[17]``
core_reset>regs            +0.523  6          to ``pixel_count_gate`` enable
walker>mapper              +0.555  80         ``u_issue.pixel_x[11]`` to ``u_entry.sum_q[11]``
spk_valid>writer           +0.728  231        to the ``g_meta[2]`` clock gate enable
=========================  ======  =========  ====================================================

Endpoints are those that sign-off's report lists for the pair. The CORDIC stage at sign-off still
runs through eight ``fa_1`` cells at about 0.9 ns each, with carry-skip gates between them:

::

     1    5.645    0.164    0.905    6.169 v _35509_/COUT (sky130_fd_sc_hd__fa_1)
     ...
     2    7.884    0.186    0.958   11.298 v _35530_/COUT (sky130_fd_sc_hd__fa_1)
                                    11.871   data arrival time
                                    12.073   data required time
                                     0.201   slack (MET)

So release 1.2's RTL meets 10 ns at sign-off once it is synthesized at that period, with 0.2 to
0.6 ns on the classes above. That margin is thin for a release, and the classes are those that the
design review names (rows S1, S3 and S4) plus the CORDIC stage, so the RTL changes of release 1.3
take them in that order. Power, IR drop, the bench at 10 ns and the other checks did not run on
these layouts.
