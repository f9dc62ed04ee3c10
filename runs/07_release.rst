Release run
===========

The release run is ``make signoff`` on a clean checkout of commit 6012e56 with an empty build
folder and eight threads, followed by ``signoff run signoff/rsc.toml --release`` on the same build.
Since run 05 the layout flow has not changed, so the block's layout is the same (run 06 kept the
placer's order). The run adds the checks that closed the open items of run 05:

- The IHP reference is now delivered as the synthesized netlist with buffer trees on every net over
  the library's limits, written to its own file. The reset bypass mux, which drove 414 pins at
  13.6 ns, and the other nets over the limits (415 slew, 48 fan-out and 1 capacitance violation in
  all) take 281 buffers. Timing, equivalence, stream check,
  hand-off and the reference's sign-off all read that file.
- The starting utilization is measured as the specification means it and held to 45 +/- 0.5%.
- The placed cells are broken down by origin.
- The bench checks the busy cycles of lone passes against the interface's count, and a second bench
  watches every clock gate and SRAM port in the idle windows. A long run compares the shared hold
  slot at steps of 200 spokes with the model, and the workload runs at 13 and 18 iterations.
- ``make handoff`` checks every view against the layout and the sign-off run.

Lines from the run::

    utilization: start 44.97% (target 45.0 +/- 0.5%) of a 4666059 um2 core: synthesized cells 25538, 287871 um2; macros 1810239 um2: pass
    utilization: placed 49.1% of the core: cells 37257, 434604 um2; taps 37332, 46710 um2; macros 9, 1810239 um2
    origin synthesized logic             24969  67.0%
    origin timing repair                  8008  21.5%  first at 2_1_floorplan 18, 3_3_place_gp 7410, 4_cts 580
    origin hold buffers                   1205   3.2%  first at 4_cts 873, 5_1_grt 332
    2303465 records checked in 1151734 beats (3 alone), 2451 spoke beats taken, 0 resets
    throughput: 0.97352 at 13 iterations, 0.97291 at 18
    setup_slow.rpt: wns 3.288, tns 0.000                   (delivered IHP reference)
    hold_sram.rpt: pins 2740, checked 500, violated at fast 491, worst -0.263
    Verdict: EQUIVALENT (exit 0)                             (delivered IHP reference against the RTL)
    STREAM CHECK PASS                                        (38,607 records, 41,089 cycles)
    PASS  mutants      2 of 2 items passed                   (30 of 30, control 19 of 20)
    PASS  goals        2 of 2 items passed                   (die 4,796,929 um2, pixel_rate 0.973)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    handoff checks: 32 passed, 0 failed
    SIGNOFF PARTIAL rsc_ihp (not signed off): 11 passed      (lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings)
    SIGNOFF PASS rsc: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)

A first attempt on commit 24a3f04 gave SIGNOFF PASS for ``rsc``, and ``--release`` passed on its
build, but ``make signoff`` stopped at the hand-off checks::

    FAIL gds: sha256 f63e52f4532d796f against 2e4088b362ef00f7 of the file that sign-off read
    handoff checks: 31 passed, 1 failed

``make handoff`` depends on the final views, whose rule streamed the GDS again on every call, and
the stream writes the time into the file. The hand-off's GDS was therefore a new file of the same
layout, not the one that DRC and LVS had read. The final rule now rewrites the DEF and GDS only when
the flow's own views change, and the stream writes no timestamps, so the same layout always gives
the same file. Run 07 is the run after that fix.

The record check passed against ``runs/signoff.csv`` of run 05, so the file was not recorded again.
The largest move is the bench's cycle count, 41,090 against 41,106, from the paced cases that the
cycle checks added. The sign-off equivalence of the final netlist and the RTL proved all but 94 of
22,647 compare points (bits of the interpolator's lower cell) and took those from 20,000 random
cycles, as in run 05.

Control mutant 108 survives. With the sequencer's tag counter inverted, tags 1 and 3 are handed out
in turn, and no run has more than two jobs in flight, so neither a record nor a busy count changes.
The equivalence checker proves the unmutated RTL equal to itself through the same script but
reports the mutant as not equivalent with an incomplete witness, which replays to equal outputs. It
pairs registers one to one and cannot follow a relabelling of the contexts. The mutant stays open
as ``mutant_tag_order``.

=======================  ================  ================
figure                   run 05            run 07
=======================  ================  ================
setup WNS, ss, func      +0.660 ns         +0.660 ns
setup WNS, ss, shift     +21.14 ns         +21.14 ns
hold WNS, ff             +0.114 ns         +0.114 ns
skew, port skew          0.305, 0.136 ns   0.305, 0.136 ns
IR drop                  8.10 mV           8.10 mV
power                    124.0 mW          124.0 mW
placed cells             37,257            37,257
IHP setup as delivered   -0.989 ns         +3.288 ns
mutants, control         30/30, 17/20      30/30, 19/20
bench cycles             41,106            41,090
=======================  ================  ================

The verdict lines of the run, the hand-off checks, the release run and the IHP reference's results
are in ``07_excerpts.txt``.
