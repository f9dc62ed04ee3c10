Run 16: metal-only trial
========================

Run 16 made the trial change of release 1.4 on a copy of the release layout (run 17, routed DEF
SHA-256 6f02bebf..., GDS 74f8f8fe...) with ``make metal-eco THREADS=4`` on a clean checkout of
commit 15b1c26, whose flow and sources are those of the release, in a copy of the release's build
folder. Sign-off of level ``rsc_metal`` then ran in the trial's own folder (``make metal-signoff
THREADS=6`` with the checks design, bench, frozen, equiv, routing, antenna, drc, lvs and timing).
The change sets the metal revision to 0x02, so ID reads 0x52534302, and adds a sticky output stall
flag in STATUS bit 5, set when ``pix_valid`` is high and ``pix_ready`` low at a ``clk`` edge and
cleared only by the core reset (Radar scan converter plan, section Metal-only trial). It is not
released, and the project's sources stay unpatched.

Release 1.5's patches in ``eco/metal/`` have since replaced the trial's, so the trial is rebuilt
from commit ff9cd04, the last commit that holds its patches. The one net by which sign-off's 32
nets routed again exceed the stage's 31 is the changed fill, which sign-off counts as one more
net. Run 18 showed it on release 1.5's change, where sign-off counts the stage's 59 nets once the
base is given the changed layout's fill.

The change
----------

The stage found its cells by the nearest cluster to each load and the STATUS read select by its
logic function:

.. code-block:: text

   metal: cluster 01 for u_regs.response_data[5], 247 um away, on pclk
   metal: cluster 13 for u_output.pix_valid, 124 um away, on clk
   metal: STATUS select net45078 beside u_regs.threshold_pending, true on a read of 0x00C
   metal: cluster 12 repeats the flag
   metal: cluster 09 repeats the flag
   metal: cluster 07 repeats the flag
   metal: cluster 05 repeats the flag
   metal: cluster 03 repeats the flag
   metal: revision bit 0 moves to LO
   metal: revision bit 1 moves to HI
   metal: 18 cells reconnected, 31 nets changed, 6 of them extended
   metal: 41520 nets held
   metal: 18 cells reconnected, 31 nets routed again, their wire from 2137 to 5029 um, 0 spare diodes
   metal: 0 cells added, moved or resized, 0 removed, 0 held nets disturbed, 0 nets unrouted,
     0 wiring faults, 0 antenna violations, 0 routing violations

The flag's flop, its clock gate, its next-state logic (an OAI21, two inverters and the delay cell on
``pix_ready``) and the first repeater come from ``spare_13``, 124 um from ``pix_valid``'s register.
The flop's RESET_B takes the core reset that ``pix_valid``'s register uses, after the synchronizer,
and its gate's GATE takes the tie's high output. Five clusters along the south band (``spare_12``
down to ``spare_03``) repeat the flag westward with their buffers to the register file, and
``spare_01`` holds the three gates that merge it into STATUS bit 5 beside the read register. That
cluster's flops are on ``pclk``, which the gates do not use. Bits 0 and 1 of the revision moved to
their ties' other outputs, from 0x01 to 0x02. The router needed no spare diode, and no antenna
remained.

The fill of met1 to met4 was removed where the new wires run and put back after them, and met5's
fill was held with every special net, cell and pin. The shapes removed and added were counted on
an earlier run of the same change on an identical layout, and their difference is this run's.

========  ============  ========  ========  ============
layer     base          removed   added     trial
========  ============  ========  ========  ============
met2      184,832       545       578       184,865
met3      142,698       665       259       142,292
met4      235,643       1,706     1,281     235,218
met5      76,160        0         0         76,160
all       639,333       2,916     2,118     638,535
========  ============  ========  ========  ============

Met1 takes no fill in this flow.

Sign-off of level rsc_metal
---------------------------

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  antenna      1 of 1 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        45 of 45 items passed, 206 s
   PASS  corners      12 of 12 items passed, 224 s
   PASS  frozen       7 of 7 items passed, 269 s
   PASS  clocks       16 of 16 items passed, 298 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  sdc          21 of 21 items passed, 298 s
   PASS  constrained  19 of 19 items passed, 298 s
   PASS  routing      6 of 6 items passed, 528 s
   PASS  lvs          11 of 11 items passed, 1027 s
   PASS  drc          3 of 3 items passed, 1813 s
   figures: bench_pixel_rate=0.973 bench_traffic_start_ns=1797.6 bench_traffic_end_ns=4.0732e+05
     bench_cycles=41256 wire_length_um=2.9431e+06 period_ns=10 setup_slack_ns=0.43031
     hold_slack_ns=0.11596 timed_endpoints=34447 exceptions=18 excepted_endpoints=2430
     max_delays_ns=100
   SIGNOFF PARTIAL rsc_metal (not signed off): 16 passed; not run: lock, coverage, mutants,
     gatesim, size, rtl, structure, crossings, placement, macros, grid, power, ir, rebuilt, levels,
     goals, faults, record

The frozen check found no change in the ports, pins, pin order, outline, base layers, met5 and
via4, and no cell added, removed, resized or moved. Equivalence compared the changed layout's
netlist with the synthesis of the patched RTL. The bench ran the patched testbench, with ID
0x52534302 and the ``output_stall`` case.

``make metal-bench`` ran the patched testbench at gate level on the trial's routed netlist, from a
random start. Both runs passed, reading ID 0x52534302 after every reset and setting, reading and
clearing the flag, and both fail on the base's netlist, which reads 0x52534301 and never sets the
flag:

.. code-block:: text

   metal-bench: pass +test=late_spoke,output_stall +cases=build/rsc_metal/source/tests/cases
     +period_ns=10
   metal-bench: pass +test=reset_both +case=reset_core +seed=5
     +cases=build/rsc_metal/source/tests/cases +period_ns=10

In RTL simulation the patched bench passes the ``output_stall``, workload, backpressure,
``reset_core``, ``reset_both`` and ``pass_burst`` runs, and its flag check was seen to fail with the
read bit forced to 0.

Before and after
----------------

==================================  ===============  ===============
figure                              base (run 17)    trial
==================================  ===============  ===============
setup slack, ss, func               +0.431 ns        +0.430 ns
setup slack, ss, shift              +21.734 ns       +21.734 ns
hold slack, ff                      +0.116 ns        +0.116 ns
setup slack, tt, func               +2.350 ns        +2.317 ns
clock skew, sign-off                0.580 ns         0.578 ns
port register skew                  0.219 ns         0.217 ns
wire                                2,940,163 um     2,943,054 um
cells added, removed, resized,      \-               0
moved
cells reconnected                   \-               18
nets routed again                   \-               31, 32 by sign-off
ID                                  0x52534301       0x52534302
==================================  ===============  ===============

Sign-off's one net more than the stage is the changed fill, as explained above. The worst paths of the block
are unchanged. At tt the worst functional setup path runs from ``pix_ready`` to a copy of the beat
gate, and it lost 0.033 ns now that ``pix_ready`` also drives the spare delay cell.

Time
----

``make metal-eco`` took 2 minutes on four threads from the base's routed database: about 12 s for
the patched sources and their synthesis, 6 s for the change itself (reconnection 1 s, the hold of
41,520 nets under 1 s, the route 3 s, the checks 1 s), about 30 s for the flow's fill, report and
GDS stages and about 60 s for the two gate-level runs. Sign-off of ``rsc_metal`` took 30 minutes
on six threads, nearly all of it in DRC.

Not run
-------

The sign-off run of ``rsc_metal`` left out lock, coverage, mutants, gate-level simulation, size,
the rtl proof, structure, crossings, placement, macros, the grid, power, IR drop, goals and
faults, so it reads SIGNOFF PARTIAL. The trial's own gate-level runs stand in for gate-level
simulation, and power and IR drop of the trial were not measured. The stage's fallback to a spare
diode did not run, since the route left no antenna. The trial's design description names its
sources under ``build/rsc_metal/source``, so ``build`` must point at the trial's build folder when
sign-off runs.
