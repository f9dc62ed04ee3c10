Placement by the plan's bands, and the ECO stage
================================================

The layout of run 03 met every check, but its placement did not follow the plan. Almost all logic
sat in the middle of the south band, the mapper in the north band and the writer in the south. The
read registers lay within about 500 um of their banks, while the peak engine's input registers had
been put beside the slices, so the 2.3 mm trip to the peak engine fell inside the peak tree's own
cycle (0.91 ns of slack at global route) instead of on the register-to-register return that the plan
budgets.

Placement regions now guide global placement: each read slice under its own bank, the writer in the
north band above the hold bank, the hold right under the hold bank, the peak engine and the
interpolator below it. A unit is its registers plus every gate whose loads all lie in the unit or
on its own SRAM. Two attempts failed on the way::

    regions kept through legalization   clock slew 233 ps at tt on 181 pins, port skew 0.61 ns,
                                        68 slew misses, 8 to 92 tracks of overflow
    writer's bank metadata in its region  36 slew misses from channel detours (hold bank din0[11]
                                        at 1.449 ns), an ECO that did not converge (36, 14, 10, 2)

The regions are therefore dropped after global placement, so the tree and repair buffers legalize
freely, and the writer's 144 bits of bank azimuths and word counts stay near their readers. The
plan's channel count missed the hold bank's write port and those 144 bits.

Sign-off on the banded layout found two return-trip nets over the 0.75 ns slew limit at ss
(u_peak.samples[28]/D at 0.759 ns, [27] at 0.752 ns). The new ``eco`` stage extracts the wires as
sign-off does, repairs what fails and routes again in place; one round resized 2 cells and added 4
buffers, and slew, router and antenna checks then passed.

==========================================  ==================  ==================
figure (ss; hold at ff)                     before (run 03)     after
==========================================  ==================  ==================
global route WNS / hold                     +0.756 / +0.140 ns  +0.672 / +0.149 ns
SRAM read path slack at global route (B3)   2.275 ns            2.332 ns
return trip data path (B0)                  in the peak cycle   3.48 ns, register to register
peak tree slack at global route             0.912 ns            1.323 ns
routed wire                                 2,416,413 um        2,888,082 um
placed cells, utilization                   35,876, 48.7%       37,257, 49.1%
sign-off setup / hold                       +0.796 / +0.109 ns  +0.660 / +0.114 ns
skew, clock slew at tt                      0.454 ns, 127.5 ps  0.305 ns, 104 ps
overflow, DRC                               0, 0                0, 0
==========================================  ==================  ==================

The extra 19.5% of wire is the 256-bit return bus, which now crosses the block as planned. Holding
the trunk buffers on their designed line cost 1 ns of latency and spread the clock arrivals from
474 to 674 ps, so the tree builder keeps the freedom to move them.
