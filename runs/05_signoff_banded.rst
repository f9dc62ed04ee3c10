Sign-off of the banded layout
=============================

``make signoff`` ran on a clean checkout of commit 3e44e5f with eight threads and took about
25 minutes for the block and another few for the IHP reference. It rebuilt everything from the RTL
(synthesis, the flow to GDS with the ECO stage, the hand-off views, the activity of the routed
netlist), ran the project's own checks and then the sign-off command, which wrote
``runs/signoff.csv``. Lines from its output::

    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS rsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    skew ss_100C_1v60 func max: 0.410 ns (limit 0.700) over 7275 sinks, 18 macro clock pins: pass
    ir VDD: 6.71 mV (limit 48.0 mV) at u_hold.bank.memory/vccd1, 444 feed points: pass
    ir VSS: 7.80 mV (limit 48.0 mV) at u_hold.bank.memory/vssd1, 446 feed points: pass
    utilization: 49.1% (limit 68.0%) of a 4666059 um2 core: cells 37257: pass
    PASS  chain 0: 919 flops, 936 bits out unchanged          (chains 1 to 7: 918 flops)
    xcheck: 11102 clk and 3469 pclk cycles checked, 6420 records, 0 with unknown bits
    setup_slow.rpt: wns 3.288, tns 0.000                     (IHP reference after buffering)
    hold_sram.rpt: pins 2740, checked 500, violated at fast 491, worst -0.263
    STREAM CHECK PASS                                         (38,607 records, 41,105 cycles)

The IHP reference, which has no layout, passed lock, design, bench, coverage, mutants and size,
and its constraints passed the early run on the synthesized netlist. Its setup is judged after
design-rule buffering of the reset synchronizer's test-mode bypass, which drives 420 reset pins and
reads -0.989 ns on the netlist as written. Its SRAM input hold needs the buffers of an IHP layout.

=======================  ==========
figure                   value
=======================  ==========
setup WNS, ss, func      +0.660 ns
setup WNS, ss, shift     +21.14 ns
hold WNS, ff             +0.114 ns
clock skew               0.305 ns
clock slew, typical      104.3 ps
port skew                0.136 ns
drop, worse rail         8.10 mV
power, workload          124.0 mW
placed cells             37,257
cell area                0.435 mm2
utilization              49.1%
routed wire              2,888,083 um
=======================  ==========
