Run 18: metal change of release 1.5
===================================

Run 18 made release 1.5's change on release 1.4's routed layout with ``make
build/rsc_metal/final/rsc.def THREADS=8`` at commit 5c86a86, in a build whose ``rsc`` folder is a
copy of the release build of run 17 (routed DEF SHA-256 6f02bebf..., GDS 74f8f8fe...). ``make
final`` in that copy streams the GDS again to the same hash. The change was built twice from the
same base and gave the same files both times:

=============================  ======================
file                           SHA-256
=============================  ======================
routed DEF                     d057c37963a1eb0e...
GDS                            b0d25d75a7de9c11...
routed netlist                 cdb5eef72a586f19...
synthesis of the patched RTL   5e1cf37ae6e85821...
=============================  ======================

Sign-off of level ``rsc_metal`` then ran on this layout in four parts with ``--only`` (so3 to
so6) and once more from a changed start (so-fill), and the project's own checks ran through ``make
metal-checks``. The change makes COUNTER_CLEAR clear every statistic, adds the sticky flag
STATUS.header_held in bit 5 and sets the metal revision to 0x02 (Radar scan converter plan,
section Metal revision 0x02).

The change
----------

The stage finds the nets it needs by logic function in the base netlist, not by name:

.. code-block:: text

   metal: counter_clear is the complement of _01203_, driven by _21503_, with 3 copies
   metal: spoke_errors_clear is the complement of _01386_, driven by _21675_, with 5 copies
   metal: short_spokes_clear is _01226_, driven by _21525_, with 1 copies
   metal: header_ok is the complement of _20726_, driven by _41151_, with 1 copies
   metal: STATUS select net45078 beside u_regs.threshold_pending, true on a read of 0x00C
   metal: STATUS select net48600 beside u_sequencer.lead_valid, true on a read of 0x00C

The refusal is formed in ``spare_18``, at the writer's end of the north band and 150 um from the
writer's registers. Its NAND2 takes ``spk_valid`` and ``spk_header`` behind their input buffers,
its NOR2 adds ``u_writer.writing``, its AND2 CTRL.enable, and its OAI21 the bank's busy state as
the complement of the writer's ``header_ok``. The OAI's A2 stays on the tie's low output, so the
cell acts as a NAND2. An inverter gives the next state of ``spare_18_flop_0``, which registers the
refusal. The flag is held in ``spare_02_flop_0`` at the west end of the north band, with its next
state from the cluster's AOI21 and an inverter, and a second inverter there forms
``~COUNTER_CLEAR``. Both flops take the core reset after its synchronizer on RESET_B, and their
clusters' gates take the tie's high output on GATE, with SCE left on ``test_mode``.

``spare_03``, in the south band beside the register file, holds the AND2 that joins
``~COUNTER_CLEAR`` into the spoke-errors clear, an inverter for it and the read select's NOR2 and
NAND2. ``spare_01``, a ``pclk`` cluster beside the read register whose gates alone are used, ORs
COUNTER_CLEAR into the short-spokes clear and buffers it onto that net's 11 loads, and merges the
flag into the D input of ``u_regs.response_data[5]`` with a NAND2 and an inverter. Revision bits
0 and 1 moved to their ties' other outputs.

35 cells were reconnected. Two base drivers moved onto new nets, the ``and3_2`` of the
short-spokes clear (``_21525_``) and the ``or2_1`` of the spoke-errors clear (``_21675_``), so
that the spare gates could drive the clears' roots in their place.

======================================  =====
cells                                   count
======================================  =====
spare cells in 12 clusters              30
base drivers moved onto new nets        2
read register of STATUS bit 5, D pin    1
revision ties, bits 0 and 1             2
======================================  =====

The registered refusal and the flag cross the block through spare buffers. The stage sizes each
hop from the antenna ratio of its layer for the receiving pins and from a slew estimate, and the
hops came out between 200 and 422 um across:

==================  ====================================  ==========  ==========
net                 from, to                              x (um)      y (um)
==================  ====================================  ==========  ==========
refused             ``spare_18`` flop, buffer             14          5
refused_hop_0       ``spare_18``, ``spare_15``            371         261
refused_hop_1       ``spare_15``, ``spare_14``            200         261
refused_hop_2       ``spare_14``, ``spare_11``            340         261
refused_hop_3       ``spare_11``, ``spare_10``            233         261
refused_hop_4       ``spare_10``, ``spare_08``            307         261
refused_hop_5       ``spare_08``, ``spare_06``            264         261
refused_hop_6       ``spare_06``, ``spare_04``            276         261
refused_hop_7       ``spare_04``, ``spare_02`` AOI21 B1   312         256
held                ``spare_02`` flop, buffer             14          5
held_hop_0          ``spare_02``, ``spare_00``            248         261
held_hop_1          ``spare_00``, ``spare_03`` NAND2 B    422         397
held_read_low       ``spare_03``, ``spare_01`` NAND2 A    304         0
==================  ====================================  ==========  ==========

The refusal alternates between north band and channel clusters, with met2 down into each channel
and met3 along the band, and the flag runs down the west end beside B0.

.. code-block:: text

   metal: 59 nets changed, 12 of them only extended, 18 cut back (0 of them losing pins alone on
     held layers, held during the route): mcon 20 met1 9 met2 7 via 6 met3 1 via2 2
   metal: 35 cells reconnected
   metal: 41505 nets held
   metal: route in 10 s
   metal: 35 cells reconnected, 59 nets routed again, their wire from 4304 to 14182 um, 0 spare diodes
   metal: 0 cells added, moved or resized, 0 removed, 0 held nets disturbed, 0 held layers changed
     on the changed nets, 0 nets unrouted, 0 wiring faults, 0 antenna violations, 0 routing violations

The 18 nets that lost a pin kept their wire except for the branch to the lost pin. The pieces cut
lie on mcon to met3, none on met4 or above. Every net that gained a pin was routed again, so no
new load was tapped off a copy with wire on a held layer, and the stage counted the met4 and via3
shapes of every changed net before and after the route with no change. No net of the change
needed met4.

Departures from the plan
------------------------

The flag's flop was to stand beside the register file, with the long net through one channel into
the south band. ``spare_03``, the nearest ``clk`` cluster there, has its gate's GATE and SCE on a
branch of ``test_mode`` that runs on met4. Opening the gate cuts the GATE branch. Held as it is,
so that its met4 stays, the SCE branch then breaks the antenna rule on met2 (partial ratio 519
against 400) because GATE's gate area has left it, and routed again it would change met4. The
stage passes over clusters whose opened gate would leave such a net behind, and ``spare_02`` is
the next. With the flag in the north band, the long net stays along the north band and down the
west end instead of crossing into the south band.

The spoke-errors clear is found as the complement at the root of its copies, so COUNTER_CLEAR
joins it as an AND with ``~COUNTER_CLEAR``, while the short-spokes clear takes an OR at its root
with a spare buffer onto its loads. The only copy of ``~COUNTER_CLEAR`` is a weak ``or2_1``, so
the change inverts the ``buf_12`` copy of the true value (``net45297``) with a spare inverter at
each of the two clusters that need it.

The writer's ``~header_ok`` exists only as a weak ``buf_1`` copy (``net45134``), 200 um from the
cluster, so it enters on the OAI21's light B1 pin:

.. code-block:: text

   metal: no copy reaches spare_18_oai/B1 within the limits; net45134 taken, 1.00 ns estimated

Its slew at ss is within 0.75 ns at sign-off, where heavier receivers gave 0.80 and 0.79 ns. The
true copies of the STATUS select hang on a weak ``and2_0`` (1.10 ns of slew when tapped) or on a
net with met4 (``net45078``), so the change reads the complement (``net48599``, an ``inv_2`` copy
near ``spare_03``) and merges the flag as a NAND of complements beside the read register.

The plan's tie map puts each spare gate's GATE on the tie's low output, but the base has it on
``test_mode`` (run 15, layout B'). The change moves it from there to the tie's high output.

Earlier forms of the stage, which took the nearest copy of each value, failed on slew and setup.
A weak ``or2_1`` copy of ``~COUNTER_CLEAR`` stretched over 850 um gave up to 3.19 ns of slew, and
the short-spokes gate missed setup by 0.359 ns. With ``spk_valid`` tapped ahead of its ``buf_12``
setup came to +0.302 ns. Commit b076d29 chooses every tap for reach and slew, takes the wire at
twice the LEF's capacitance in the hop model, and gives the figures below.

Fill and masks
--------------

The fill of met2 and met3 was removed where the new wires run and put back after them, and the
fill of met4 and met5 was held. ``make mask-list`` compared release 1.5's GDS with release 1.4's
and passed, with 8 masks changed:

==============  =====  =====  =======  ===========  =============
layer           GDS    added  removed  changed um2  result
==============  =====  =====  =======  ===========  =============
cmm3.fill       34/28  7650   9022     10933.6      changed
cmm2.fill       41/28  2629   2908     3758.8       changed
li1.drawing     67/20  60     34       0.0          drawing equal
mcon.drawing    67/44  60     34       2.61         changed
met1.drawing    68/20  276    184      71.07        changed
via.drawing     68/44  109    38       3.31         changed
met2.drawing    69/20  480    99       717.56       changed
via2.drawing    69/44  158    12       6.80         changed
met3.drawing    70/20  288    22       1793.82      changed
==============  =====  =====  =======  ===========  =============

The li1 shapes are the contacts' pads, which lie inside existing pins, so the merged drawing is
unchanged and li1 is no mask change. Every base layer, met4, via3, met5, via4, their fill, the
pins and the labels are equal. The flow puts no fill on met1.

Sign-off subsets
----------------

=====  ======  ================================================================================
run    result  checks
=====  ======  ================================================================================
so3    pass    timing group: parasitics, electrical (19 of 19), corners, slack (45 of 45), clocks,
               constrained, exceptions, sdc
so4    pass    lock, structure, crossings, grid, antenna, placement, frozen (met4, via3, met5 and
               via4 held), equiv (6 of 6), power, ir, routing
so5    pass    size, macros, rtl, lvs (834 s on 4 jobs), drc (1737 s on 4 jobs)
so6    pass    design, bench (16 of 16), coverage, gatesim (24 of 24), mutants (2 of 2)
=====  ======  ================================================================================

From so4 and so5:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  power        4 of 4 items passed, 292 s
   PASS  ir           2 of 2 items passed, 363 s
   PASS  routing      6 of 6 items passed, 384 s
   figures: die_area_um2=4.7969e+06 core_area_um2=4.6661e+06 cell_area_um2=4.5483e+05
     wire_length_um=2.95e+06 power_mw=125.62

   PASS  lvs          11 of 11 items passed, 834 s
   PASS  drc          3 of 3 items passed, 1737 s

The frozen check of so4 counts 60 nets routed again where the stage counts 59. With release 1.4's
DEF given release 1.5's FILLS section as its start, sign-off counts 59 (so-fill), so the one net
more is the changed fill, which sign-off counts as a net of its own. The same holds for the
trial's 31 against 32 (run 16).

On a scratch copy, ``METAL_DIODE_TRIAL=metal_refused_hop_1`` made the stage take its antenna
fallback on that net. It connected ``spare_14_diode`` and routed clean:

.. code-block:: text

   metal: spare_14_diode on metal_refused_hop_1
   metal: 36 cells reconnected, 59 nets routed again, their wire from 4304 to 14183 um, 1 spare diodes
   metal: 0 cells added, ... 0 antenna violations, 0 routing violations

Own checks and bench
--------------------

=======================================  ==================================================================
check                                    result on release 1.5
=======================================  ==================================================================
skew, own check                          0.563 ns at ss, 0.324 ns at tt, 0.205 ns at ff
drop, own check                          8.52 mV on VDD, 9.90 mV on VSS
spare report                             36 clusters and 684 cells pass, 2,062 connections checked, 30 cells
                                         used in 12 clusters and 654 on the tie map, matching the stage's
                                         list, revision 0x02 from 8 tie cells
flops clocked in every cycle             ``spare_02_flop_1``, ``spare_18_flop_1``
scan shift on the final database         8 of 8 chains (seven of 932 with the lockup latch in one, one of
                                         931), used flops in their chains
four-state check, patched RTL            pass. A copy without the flag's reset fails (read of 0x00C gave
                                         000000X0)
hand-off views, ``make metal-checks``    33 passed, 0 failed, 25 minutes
faults of ``rsc_metal``                  14 of 14 fail their named runs, on a scratch clone
=======================================  ==================================================================

The spare report's reach over all spares is 342.4 um at most and 276.2 um at the 95th percentile,
as on the base. Over the spares left unused, by kind:

=======================  ============  ===============
kind                     largest (um)  95th pct. (um)
=======================  ============  ===============
buffer                   994.7         319.8
AND2                     619.2         292.4
OAI21                    619.2         288.6
OR2                      560.8         280.1
AOI21, inverter          499.0         276.7
flop, NAND2, NOR2        342.4         276.2
=======================  ============  ===============

Eleven of the 36 spare buffers are used, so only 25 clusters still hold one, and the reach to an
unused buffer rises to 994.7 um.

The patched bench adds five tests (``header_paced``, ``header_held``, ``header_resets``,
``counter_clear``, ``held_clear``) to five of the twelve runs of ``rsc_metal``. All twelve pass on
the patched RTL at 10 and 12.5 ns. Both sets of mutants were killed in full (30 of 30 and 20 of
20), with 99.5% of lines and 98.9% of branches covered. ``make metal-bench`` runs four gate-level
groups (``header_paced,header_held``, ``counter_clear,held_clear``, ``header_resets``,
``scale_change,threshold_change``), which pass on release 1.5's routed netlist and fail on release
1.4's on ID, the flag and the clears.

The IHP reference synthesized from the patched RTL has 35,307 cells after buffering (35,016
synthesized), meets setup at slow at 12.5 ns with +3.287 ns and is proved equal to the patched
RTL. At fast it misses hold by up to 0.263 ns on 479 SRAM pins and 45 other endpoints, as
release 1.4's reference does on 483 and 46, and one tie cell drives 6,899 reset pins.

Before and after
----------------

Sign-off figures are those of runs so3 and so4 for release 1.5. Base and trial are as in run 16.

======================================  ===============  ===============  ===============
figure                                  base (run 17)    trial (run 16)   release 1.5
======================================  ===============  ===============  ===============
setup slack, ss, func                   +0.431 ns        +0.430 ns        +0.431 ns
setup slack, ss, shift                  +21.734 ns       +21.734 ns       +21.734 ns
hold slack, ff                          +0.116 ns        +0.116 ns        +0.116 ns
setup slack, tt, func                   +2.350 ns        +2.317 ns        +2.350 ns
clock skew, sign-off                    0.580 ns         0.578 ns         0.579 ns
clock skew at ss, own check             0.564 ns         \-               0.563 ns
port register skew                      0.219 ns         0.217 ns         0.219 ns
power, workload at tt                   125.59 mW        \-               125.62 mW
clock tree                              17.73 mW         \-               17.76 mW
IR drop, sign-off                       7.40 mV          \-               7.40 mV
wire                                    2,940,163 um     2,943,054 um     2,950,039 um
cells added, removed, resized, moved    \-               0                0
cells reconnected                       \-               18               35
spare cells used                        \-               15               30
nets routed again, stage                \-               31               59
nets routed again, sign-off             \-               32               60
masks changed                           \-               \-               8
ID                                      0x52534301       0x52534302       0x52534302
======================================  ===============  ===============  ===============

Setup and hold slack equal the base's to the picosecond. The power rises by 0.03 mW, nearly all
of it in the clock tree, where the two opened gates now clock four spare flops in every cycle.

Time
----

The whole change, with the stage, the fill, the reports and the GDS, took 52 s on eight threads.
The stage itself took about 15 s: 1 s to find the nets, 1 s to reconnect, 10 s to route, under
1 s for antennas and 1 s for its checks.

Not run
-------

Sign-off of ``rsc_metal`` ran in parts with ``--only``, so no run of the whole level with its
goals, faults and record exists yet, nor a ``--release`` run. The goals check of so6 failed because
that part measured no frozen figures, while the frozen check of so4 gives 0 cells added, removed,
resized and moved. The faults ran on a scratch clone outside sign-off. The full run is run 19.
``make signoff`` on a clean checkout did not run, so the block ``rsc`` was not rebuilt to the bit
of release 1.4 here. The record stream of the twelve bench runs against release 1.4's netlist
(``make metal-stream-release``) did not run on this layout, and the IHP reference's stream check
waits for a run on the patched bench.