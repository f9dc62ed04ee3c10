Layout runs
===========

Each row is a run of the flow that decided something, with the commit of its RTL and scripts.
Setup is the worst slack at ss 1.60 V 100 C in the functional mode, hold the worst at ff in
either mode, both with the tree built and, from run 02 on, extracted parasitics. Overflow is the
global router's, DRC the detailed router's count on the final database. Area is that of the
placed standard cells without fill, taps and decap.

===  ===========================  =======  ==================  ========  ========  =========  ========  ===  ===========  ======
run  record                       commit   stage reached       WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  cells        area
===  ===========================  =======  ==================  ========  ========  =========  ========  ===  ===========  ======
01   `01_first_placement.rst`_    a86f144  global placement    -0.21     -0.41     +0.02      \-        \-   24,658 syn.  0.286
02   `02_clock_tree_and_routing`  addca52  GDS, 16 iterations  +0.708    0         +0.112     0         0    35,053       \-
03   `03_first_signoff.rst`_      90dfc5f  GDS and sign-off    +0.796    0         +0.109     0         0    35,876       0.413
04   `04_banded_floorplan.rst`_   b553e77  GDS, banded, ECO    +0.660    0         +0.114     0         0    37,257       0.435
05   `05_signoff_banded.rst`_     3e44e5f  SIGNOFF PASS        +0.660    0         +0.114     0         0    37,257       0.435
06   `06_unit_placement.rst`_     151d7d2  global route, B     -0.28     \-        \-         2         \-   \-           \-
07   `07_release.rst`_            6012e56  SIGNOFF PASS        +0.660    0         +0.114     0         0    37,257       0.435
08   `08_threshold_eco.rst`_      f9431af  SIGNOFF PASS, ECO   +0.656    0         +0.111     0         0    37,508       0.437
09   `09_clock_tree.rst`_         973f156  clock tree trials   \-        \-        \-         \-        \-   35,064       \-
10   `10_first_gated_layouts`     216c68d  GDS, four checks    +0.856    0         +0.098     0         0    35,064       0.430
11   `11_release.rst`_            ebfb12b  SIGNOFF PASS        +0.856    0         +0.098     0         0    35,064       0.430
12   `12_speed_measurement`_      a5afc10  GDS, timing checks  +0.201    0         +0.113     0         0    38,403       0.434
13   `13_speed_rtl.rst`_          6064e61  GDS, timing checks  +0.387    0         +0.116     0         0    39,665       0.449
14   `14_release.rst`_            6064e61  SIGNOFF PASS        +0.387    0         +0.116     0         0    39,665       0.449
15   `15_spare_base.rst`_         904380d  GDS, part sign-off  +0.431    0         +0.116     0         0    40,776       0.455
16   `16_metal_trial.rst`_        15b1c26  metal-only ECO      +0.430    0         +0.116     \-        0    40,776       0.455
17   `17_release.rst`_            904380d  SIGNOFF PASS        +0.431    0         +0.116     0         0    40,776       0.455
18   `18_metal_change.rst`_       5c86a86  metal-only change   +0.431    0         +0.116     \-        0    40,776       0.455
19   `19_metal_signoff.rst`_      0d42219  rsc_metal sign-off  +0.431    0         +0.116     \-        0    40,776       0.455
20   `20_release.rst`_            725f21f  SIGNOFF PASS, both  +0.431    0         +0.116     0         0    40,776       0.455
21   `21_compact_floorplan.rst`_  fccb92a  GDS, own checks     +0.336    0         +0.120     0         0    39,604       0.451
22   `22_compact_signoff.rst`_    9ee951e  SIGNOFF PASS        +0.387    0         +0.121     0         0    39,604       0.451
23   `23_window_mend.rst`_        b32df6e  SIGNOFF PASS        +0.338    0         +0.116     0         0    39,572       0.452
24   `24_release_run.rst`_        6c01629  SIGNOFF PASS, both  +0.338    0         +0.116     0         0    39,572       0.452
25   `25_release16_layouts.rst`_  1a2119f  SIGNOFF PASS, both  +0.448    0         +0.111     0         0    40,874       0.459
26   `26_release_run.rst`_        1a2119f  SIGNOFF PASS, all   +0.448    0         +0.111     0         0    40,874       0.459
===  ===========================  =======  ==================  ========  ========  =========  ========  ===  ===========  ======

Run 01 timed ideal clocks without parasitics. Area is in mm2. Runs 05 and 07 are ``make signoff``
on a clean checkout; run 07's record check held its figures to run 05's. Run 06 compared two guided placements with the placer's order at global route and kept
the placer's order; the row gives layout B, whose slack was kept (layout A overflowed by 7 tracks). Run 07 is the release run
of release 1.0. Run 08 is the release run of release 1.1: it rebuilds release 1.0 with the same
figures as run 07, and its row gives the ECO layout of level ``rsc_threshold``, whose record check
held it to the ``rsc_threshold`` rows of ``signoff.csv``. A later commit folded the threshold into
the main sources and retired that level, so run 08 is repeated from commit f9431af. Run 09
compared clock trees at the tree stage on the gated RTL of commit 973f156 with the flow of the
kept tree, and its cell count is that of the layout it led to. Run 10 routed the first two layouts
of release 1.2 and ran sign-off's power, clocks, slack and electrical checks on them; its row gives
the second, at commit 216c68d (the first, at 6820b82, failed the clock slew at tt). Run 11 is the
release run of release 1.2, ``make signoff`` on a clean checkout, whose layout is run 10's to the
bit; ``signoff.csv`` holds its recorded figures. Run 12 laid out release 1.2 at the 10 ns clock of
release 1.3, once from its 12.5 ns netlist to the tree and once synthesized at 10 ns to GDS with
sign-off's timing checks; its row gives the second, whose slack is sign-off's at 10 ns.
Run 13 laid out the RTL forms and clock tree of release 1.3 at the same period, with sign-off's
timing checks. Run 14 is the release run of release 1.3, ``make signoff`` on a clean checkout,
whose layout is run 13's to the bit; ``signoff.csv`` holds its recorded figures. Run 15 laid out
four bases of release 1.4 with spare clusters and a reworked clock tree, each to GDS with part of
sign-off; its row gives the last, layout C, while the first overflowed by three tracks and failed
the overflow check. Run 16 made the metal-only trial change on a copy of run 17's routed layout,
with part of sign-off on level ``rsc_metal``; its row gives the changed layout, whose cells are
the base's. Run 17 is the release run of release 1.4, ``make signoff`` on a clean checkout,
whose layout is layout C of run 15 to the bit. Run 18 made release 1.5's change in metal on a copy
of run 17's routed layout, with sign-off of level ``rsc_metal`` in parts; its row gives the
changed layout, whose cells are the base's. Run 19 is the sign-off of level ``rsc_metal`` on run 18's
layout, every check with the record, which passed; it is not the release run. Run 20 is the
release run of release 1.5, ``make signoff`` on a clean checkout: it rebuilds release 1.4's layout
(run 17) and release 1.5's change (run 18) to the bit and signs off both levels; its row gives the
block ``rsc``, whose figures the change keeps but for those in its record.
Run 21 laid out the compact derivative, level ``rsc_compact``, in about thirty floorplans judged at
placement and global route; its row gives the taken layout with the flow's own reading of its
routed database, whose cells and area are those that sign-off counted on it.
Run 22 is the sign-off of level ``rsc_compact`` on run 21's layout, every check with the record
and then with ``--release``, both of which passed; it is not the release run.
Run 23 lays the compact derivative out again from the patched sources with the window mend of the
first walks after a core reset, on run 21's floorplan, and signs it off with the record and with
``--release``; it is not the release run.
Run 24 is the release run of commit 6c01629, which rebuilds the block (run 17) and the compact
derivative (run 23) to the bit and signs off both; its row gives the derivative.
Run 25 lays release 1.6 out, the block from the patched sources in release 1.4's outline and pins
as level ``rsc_metal``, and the compact derivative again with revision 0x03, and signs off both
with the record; its row gives the block. It is not the release run.
Run 26 is the release run of release 1.6, commit 1a2119f, which rebuilds block ``rsc`` (run 17) and
both layouts of run 25 to the bit and signs off all three levels; its row gives release 1.6's
block.

.. _01_first_placement.rst: 01_first_placement.rst
.. _02_clock_tree_and_routing: 02_clock_tree_and_routing.rst
.. _03_first_signoff.rst: 03_first_signoff.rst
.. _04_banded_floorplan.rst: 04_banded_floorplan.rst
.. _05_signoff_banded.rst: 05_signoff_banded.rst
.. _06_unit_placement.rst: 06_unit_placement.rst
.. _07_release.rst: 07_release.rst
.. _08_threshold_eco.rst: 08_threshold_eco.rst
.. _09_clock_tree.rst: 09_clock_tree.rst
.. _10_first_gated_layouts: 10_first_gated_layouts.rst
.. _11_release.rst: 11_release.rst
.. _12_speed_measurement: 12_speed_measurement.rst
.. _13_speed_rtl.rst: 13_speed_rtl.rst
.. _14_release.rst: 14_release.rst
.. _15_spare_base.rst: 15_spare_base.rst
.. _16_metal_trial.rst: 16_metal_trial.rst
.. _17_release.rst: 17_release.rst
.. _18_metal_change.rst: 18_metal_change.rst
.. _19_metal_signoff.rst: 19_metal_signoff.rst
.. _20_release.rst: 20_release.rst
.. _21_compact_floorplan.rst: 21_compact_floorplan.rst
.. _22_compact_signoff.rst: 22_compact_signoff.rst
.. _23_window_mend.rst: 23_window_mend.rst
.. _24_release_run.rst: 24_release_run.rst
.. _25_release16_layouts.rst: 25_release16_layouts.rst
.. _26_release_run.rst: 26_release_run.rst
