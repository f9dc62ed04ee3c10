Placement of the walker, mapper, sequencer and output
=====================================================

Regions guide the read slices, the writer, the hold, the peak engine and the interpolator. The
walker, sequencer, mapper and output FIFO are placed freely. In run 05 the placer put the output
FIFO's registers about 1.5 mm east of the pixel pins (mean x 4,103 um against pins at 2,523 to
2,649 um) and the walker east of the centre with the mapper west of it. Two layouts that guide
these units into the order of the data flow were taken to global route from the flow of commit
151d7d2 with only ``flow/regions.tcl`` and ``flow/config.mk`` changed, and compared with run 05's
layout, which the same flow gives. ``make unit-paths`` reads the register positions and the worst
setup path between each pair of units on the database with the clock tree, with parasitics
estimated from placement.

Layout A placed the output FIFO in a 140 um strip along the south edge over the pixel pins (x 2,216
to 3,299 um), the peak engine and interpolator above it under the hold, the mapper in the 660 um
west of the datapath and the walker and sequencer in the 550 um west of that. Layout B followed the
plan's order: the datapath under the hold bank as before, the output FIFO in the 500 um east of it,
the mapper in the 800 um west of it and the walker and sequencer in the 700 um west of that. All
regions reach from the south edge of the core to the read slices.

==========================================  ==============  ==============  ==============
figure at global route (ss)                 placer's order  layout A        layout B
==========================================  ==============  ==============  ==============
routed wire                                 3,653,082 um    4,161,592 um    4,243,171 um
overflow after global route and repair      0               7 (47)          2 (2)
die above 100% of routable tracks           0.6%            3.5%            2.6%
worst setup slack                           +0.67 ns        not kept        -0.28 ns
worst slack, walker to walker (tree)        0.269 ns        0.372 ns        0.246 ns
worst slack, mapper to mapper (tree)        0.268 ns        0.292 ns        0.208 ns
worst slack, walker to mapper (tree)        0.688 ns        0.807 ns        0.962 ns
worst slack, mapper to window (tree)        0.438 ns        0.443 ns        0.260 ns
worst slack, pix_ready to output (tree)     2.170 ns        1.207 ns        0.989 ns
worst slack, output to registers (tree)     0.790 ns        0.582 ns        0.382 ns
==========================================  ==============  ==============  ==============

Both guided layouts route 14 to 16% more wire and overflow. The cause is the units' traffic with
logic that no region can bring close. The window broadcasts the read addresses to all eight slices,
the sequencer reads the banks' azimuths and word counts from every slice and the writer, and
pix_ready and the FIFO's pointers reach the registers of the APB counters. Packing the walker,
sequencer and mapper into one end of the band lengthens all of these. In layout A the output strip,
the datapath and the clock entry meet in one column at the south centre, which holds most of the
overflow (the tightest gcell at 139%). The paths between the units were never critical. In the
placer's order the worst path from one of these units to another has 0.44 ns of slack, the worst
paths of the block stay inside the walker and the mapper (0.27 ns at this estimate), and the output
FIFO's 3.45 ns of slack to the pixel pins leaves the 1.5 mm from the pins harmless.

The placer's order is kept and routed. The regions stay as they are, and these units stay free.
