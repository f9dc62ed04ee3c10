Release 1.1: threshold ECO
==========================

Run 08 is ``make signoff`` on a clean checkout of commit f9431af with an empty build folder and
eight threads, followed by ``signoff run signoff/rsc_threshold.toml --release`` on the same build.
It rebuilds release 1.0, then adds the video threshold to its routed database with the ECO stage
(``flow/eco_threshold.tcl`` at that commit) and signs off both levels.

The ECO stage
-------------

The patch adds 122 gates and 17 registers and takes over the D input of 28 start registers. The
repair then buffers the long new nets between the register file at the west end and the output
packer 3.8 mm east of it. Lines from the stage::

    eco: slew 0, capacitance 0, fanout 0, setup 0.508 ns, hold 0.096 ns      (start block, stage estimate)
    eco: 139 cells added, 28 start registers take a new D input
    eco: u_regs. registers (9) join chain scan_in[2] before u_mapper.g_cordic\[11\].u_stage.added_q\[9\]$_DFF_P_, 1082 um away
    eco: u_output. registers (8) join chain scan_in[3] before u_mapper.g_cordic\[14\].u_stage.sideband_q\[19\]$_DFF_P_, 34 um away
    eco: chains of 918 to 927 flops
    eco: 268130 fillers taken out, 0 start cells moved, new cells placed up to 27 um from their first places
    eco: 241 nets routed again
    eco: slew 302, capacitance 25, fanout 0, setup -18.365 ns, hold 0.096 ns  (before repair)
    eco: slew 10, capacitance 0, fanout 0, setup 0.407 ns, hold 0.096 ns      (round 1)
    eco: slew 0, capacitance 0, fanout 0, setup 0.407 ns, hold 0.097 ns       (round 2)
    eco: added cells by kind: 34 buf_2, 32 and2b_1, 29 buf_4, 26 buf_6, 17 sdfrtp_1, 16 xnor2_1, ...
    eco: 349 nets routed again, 251 cells added, 0 start cells removed

The ECO build and the cells that the patch was expected to add are described in the release notes,
section ECO build. The stage added these cells and moved, removed or resized none of release 1.0's.
Sign-off counts 247 of them as added cells, leaving out the antenna diodes.

=========================================  =====  ===============================================
Added cells                                Cells  Kinds
=========================================  =====  ===============================================
patch gates                                122    as the patch lists them, 13 of them sized up by
                                                  the repair
patch registers                            17     ``sdfrtp_1``
repair buffers on changed nets             108    ``buf_1`` to ``buf_12``, three ``clkbuf``
antenna diodes on changed nets             4      ``diode_2``
=========================================  =====  ===============================================

349 nets were routed again by the stage, and sign-off counts 494 nets whose wires differ from
release 1.0's, since the router also moves neighbouring wires. The new registers are in scan chains
2 (nine, from the register file) and 3 (eight, from the output packer), which now hold 927 and 926
flops against 918 and 919 in the others.

Every new path is a single-cycle path on ``clk``, timed with no exception. Before the ECO the new
paths were estimated at ss with about 0.5 ns/mm of buffered met3 and met4 route and 0.9 ns of
clock-to-output:

* THRESHOLD to the active register: 3.8 mm of buffered route, about 1.9 ns, and the enable mux,
  about 4 ns of the 11.7 ns that setup uncertainty and setup time leave.
* Drain wait and activation: 27 registers of the walker and the packer and the sequencer's own
  drained flag gather into one ready term, which reaches the sequencer's state bits through about
  2 mm and the eight enable muxes of the packer through about 2.5 mm, some 5 ns in all.
* Lower compare: from the packer's pending record, within 100 um of the beat registers, about
  3 ns.
* Upper compare: the FIFO head settles about 8 ns after the clock edge, so the compare has under
  3 ns, which decided its form (see What failed on the way).

Before and after
----------------

Release 1.0's figures are its sign-off run in this run, and release 1.1's those of ``rsc_threshold``
on the ECO layout. Setup is at ss, hold at ff, skew and drop are the project's own checks at ss
and tt, power at the typical corner on the workload.

=========================  ==================  ==================
figure                     release 1.0 (rsc)   release 1.1 (ECO)
=========================  ==================  ==================
setup WNS, ss, func        +0.660 ns           +0.656 ns
setup WNS, tt, func        +3.835 ns           +3.673 ns
setup WNS, ss, shift       +21.144 ns          +21.140 ns
hold WNS, ff, both modes   +0.114 ns           +0.111 ns
hold WNS, tt, both modes   +0.225 ns           +0.223 ns
hold WNS, ss, func         +0.447 ns           +0.447 ns
hold WNS, ss, shift        +0.528 ns           +0.542 ns
clock skew, sign-off       0.305 ns            0.307 ns
port register skew         0.136 ns            0.131 ns
clock slew                 104.3 ps            104.3 ps
own skew at ss, tt, ff     0.410, 0.217,       0.412, 0.216,
                           0.155 ns            0.154 ns
IR drop, sign-off          8.10 mV             8.10 mV
own drop VDD, VSS          6.71, 7.80 mV       6.71, 7.80 mV
power at tt, workload      124.02 mW           124.09 mW
placed cells               37,257              37,508
cell area                  434,604 um2         437,004 um2
wire length                2.888 m             2.966 m
bench cycles               41,090              41,147
=========================  ==================  ==================

The ECO costs 4 ps of setup and 3 ps of hold at the worst paths of the block, which stay where they
were. Its own worst new path, the upper compare behind the FIFO head, has 0.41 ns at the stage's
estimate. Power rises by 0.07 mW with the added cells. The bench's cycle count is 57 cycles longer,
while the workload's busy count equals release 1.0's (39,682), so ``pixel_rate`` stays 0.973.

Sign-off
--------

Lines of the whole run of ``rsc_threshold`` and of its ``--release`` run::

    PASS  lock         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        16 of 16 items passed                 (pixel_rate 0.973)
    PASS  slack        45 of 45 items passed                 (setup +0.656 ns, hold +0.111 ns)
    PASS  clocks       16 of 16 items passed                 (skew 0.307 ns, clock slew 104.3 ps)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed                   (every mutant of the draw caught)
    PASS  rtl          7 of 7 items passed                   (96 of 22,698 points on random cycles)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed                   (cells_moved 0, cells_added 247 of at most 400, pixel_rate, die area)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rsc_threshold: 31 passed; not applicable: rebuilt, levels, faults
    note: survivor 107 (control): rsc_hold.sv:93: u_hold.access[4] stuck at 1        (--release)
    SIGNOFF PASS rsc_threshold: 31 passed; not applicable: rebuilt, levels, faults  (--release)

Release 1.0 in the same run, and the checks around both levels::

    SIGNOFF PASS rsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PARTIAL rsc_ihp (not signed off): 11 passed      (the checks without a layout)
    handoff checks: 33 passed, 0 failed                      (release 1.0)
    handoff checks: 33 passed, 0 failed                      (release 1.1)
    utilization: start 44.98% (target 45.0 +/- 0.5%) of a 4666059 um2 core: synthesized cells 25473, 288489 um2; macros 1810239 um2: pass
    scan shift: chain lengths 919 918 927 926 918 918 918 918
    xcheck: 11102 clk and 3469 pclk cycles checked, 6420 records, 0 with unknown bits
    setup wns slow (ns)                -1.552          3.276          (IHP 1.1, synthesized and delivered)
    pins 2740, checked 500, violated at fast 495, worst -0.263        (IHP 1.1)
    Verdict: EQUIVALENT (exit 0)                                      (IHP 1.1 against the patched RTL)
    ihp_sg13g2   random1    pass        38607    19304    41147      0.973   (stream check, THRESHOLD 0x20)

The release 1.0 DEF of this run has the SHA-256 of release 1.0's (67916946...), and release 1.0's
figures equal run 07's.

What failed on the way
----------------------

The first patch compared the upper amplitude on the net in front of its beat register. That net is
the AND of the head bit and the send strobe, and the strobe comes from ``pix_ready`` with its 5.6 ns
input delay, so the compare started late and setup missed by 3.7 ns after repair. The upper compare
now reads the head bits, found as the inputs that the eight gates in front of the upper amplitude
registers do not share, and only the final zeroing gate sees the strobe.

The first compare was a ripple of seven majority cells. On the head bits a chain of three AND-OR
cells in each group of four missed by 0.30 ns, and an OR4 form of the groups by 0.11 ns. The NAND
form, with each group's terms in one gate, met with 0.28 ns to spare at the stage's own estimate.

Cells that connect only new cells first went to the mean of their neighbours, and the compare's
cells started at the packer's ``pix_valid`` flop, 685 um west of the beat registers. Long wires
then took 0.5 pF. Each unit now has an anchor register next to its logic.

During repair the resizer's own legalization shifted two to four start cells by one or two sites,
although they were locked only for the detailed placement. The start cells are now locked for the
whole repair. The same estimate showed two slew misses on ``u_peak.samples`` in the unchanged start
block, which sign-off passes and repair may not touch, so the stage takes the start block's count
as its baseline.

The first netlist gave a cell and a net the same name, which the netlist reader of sign-off
refused. The flow then kept its fill and report stages of the earlier ECO, because it takes the
ECO's database as given and does not see it change, so a new database now drops them.

The clock leaves took three tries. Eight registers on one leaf gave 184 ps of clock slew at tt
(limit 150 ps). Three to a leaf of the register's own unit gave 410 ps, because one such leaf in
the register file is driven by a ``buf_1``, and leaves of other units cost 80 ps of hold on
unchanged paths. Each new register now takes the nearest leaf with a driver of strength 8 or more,
at most three to a leaf, and moves next to that driver. Clock slew, skew and hold then passed.

In run 08, ``make handoff LEVEL=threshold`` ran release 1.0's synthesis and layout and the ECO a
second time after sign-off. The likely cause is that release 1.1's build writes the SRAM views,
which both levels share, again, so that release 1.0's netlist looks older than them. The files
came out the same, since the hand-off's checks of the GDS and DEF against the checksums of the
files that sign-off read passed, but it cost about 12 minutes. It is left as it is.

Not checked
-----------

- The long bench runs (the shared hold slot at steps of 200 spokes, and the workload at 13
  iterations) and the cell-origin breakdown ran on release 1.0 only. The ECO's cells are counted by
  kind in the stage's log instead.
- The IHP reference of release 1.1 has no sign-off configuration. Its timing, proof and stream
  check are the project's own, and passed.
- Sign-off's mutant draw holds no mutant in the threshold logic. The bench's threshold tests were
  each seen to fail once against the release 1.0 RTL and against deliberately wrong model
  expectations, outside the repository, and 18 hand-made threshold mutants were run the same way
  (17 caught; the one left loads the active threshold at every drain, which is equivalent, since
  the pending copy equals the active value whenever nothing is pending, as the Radar scan converter
  plan, section Video threshold, explains). Those runs were not repeatable from the repository.
- The stage's own estimate shows two slew misses on ``u_peak.samples`` in the unchanged start block,
  which the repair may not touch. Sign-off's electrical check passes them, as it did in release 1.0.
- Sign-off's ``rtl`` check of release 1.1 leaves 96 of 22,698 compare points to random cycles, as
  release 1.0's leaves 94. Its ``equiv`` check against the resynthesized patched RTL decided every
  point, so the synthesis was kept as it is (finding E4).

After the release
-----------------

A later commit folded the threshold into the main sources. The patches, the ECO stage and the level
``rsc_threshold`` with its sign-off configuration left the repository then, so this run is repeated
by checking out commit f9431af and running ``make signoff`` with the build folder empty. The figures
above remain release 1.1's, as do the rows of ``rsc_threshold`` in ``signoff.csv``, which this
run's record check held its own figures to.
