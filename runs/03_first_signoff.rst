First full sign-off
===================

At 18 CORDIC iterations (commit 90dfc5f, the RTL that followed the cell count) the flow built the
layout from a clean folder in 1 min 38 s on six threads, and the whole sign-off ran in 24 minutes.
It passed the bench, gate simulation from random starts, coverage, mutants, slack in both modes at
every corner, clocks, placement, routing, antennas, power, the drop, DRC and LVS. Seven checks
failed, each on something the configuration had not yet listed::

    FAIL  structure    latch scan_lockup_0; unread input apb_penable
    FAIL  crossings    1915 crossings with no [[crossing]] entry
    FAIL  electrical   150 SRAM address and mask pins over their 0.04 ns slew limit (0.54 ns at ss)
    FAIL  sdc          scan_in and scan_out delays with no [[timing.port]] budget
    FAIL  equiv        scan_out and 7067 registers differ from the synthesised netlist (scan muxes)
    FAIL  rtl          the same, and 114 SRAM inputs behind the scan muxes
    ERROR record       no runs/signoff.csv

The scan chains, the lockup latch, the bridge's crossings, the SRAM pins that no cell can drive at
0.04 ns and the scan port budgets (a fifth of the period in func, 10 ns in shift) are now listed
with their reasons. The drop was computed over the met5 pins, not the boundary feed points that the
plan names; the feed points now come from the drop check. A rerun of the six checks on the same
layout passed all six; rtl proved all but 94 of 22,647 compare points, which rest on 20,000
random cycles.

=======================  ==================
figure                   value
=======================  ==================
setup WNS, ss, func      +0.796 ns
hold WNS, ff, shift      +0.109 ns
clock skew               0.454 ns
clock slew, typical      127.5 ps
placed cells             35,876
utilization              48.7%
router violations, DRC   0, 0
power, workload          121.6 mW
=======================  ==================
