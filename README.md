# Radar scan converter, sky130hd

`rsc` is the radar scan converter block of an air traffic display processor. It takes radar video
spokes (1,024 a rotation, 1,024 range cells of 8 bits each), keeps the latest eight in eight
256x32 SRAM banks, and writes a 2,048 x 2,048 plan position indicator one pixel a clock: a
pipelined CORDIC maps each pixel back to range and azimuth, a peak engine takes the maximum of the
samples inside the pixel, a bilinear interpolator fills the pixels that fall between samples, and
a 512x32 hold bank keeps the running peak of the pixels near the origin that span more than eight
spokes. A programmable video threshold writes amplitudes below it as 0. The block runs at 80 MHz
on sky130hd, with nine SRAM macros in one row of a 5.6:1 outline. The same RTL is synthesized for
IHP SG13G2 as the reference.

![layout](doc/layout.png)

## Sources and releases

The sources at the head hold release 1.1's function in one tree. The video threshold (`THRESHOLD`
at 0x024 and STATUS bit 4, see the interface's section Video threshold) is part of the RTL, the
model, the testbench and the cases, and there is one sign-off level, `rsc`. Release 1.2, power
recovery (a clock gate on each SRAM port, a shorter core clock tree and recovery of the flow's
surplus repair), is in progress on these sources, and its figures do not exist yet. `make signoff`
at the head builds a new layout of the folded sources, which is not signed off.

Releases 1.0 and 1.1 are rebuilt by checking out commit 6012e56 or f9431af and running
`make signoff` with the build folder empty. Their figures and records stay in the tables below and
in the release notes, [doc/release.rst](doc/release.rst).

Release 1.1 added the threshold to the routed release 1.0 block as a functional ECO, with its
changes kept as patches and its own sign-off level, `rsc_threshold`. It is signed off: `make
signoff` on a clean checkout of commit f9431af (run 08 in [runs/index.rst](runs/index.rst))
rebuilt release 1.0 and gave **SIGNOFF PASS** for `rsc`, then built the ECO and gave **SIGNOFF
PASS** for `rsc_threshold`, with the own checks and hand-off checks of both. `signoff run
signoff/rsc_threshold.toml --release` on the same build gave **SIGNOFF PASS** as well (31 checks
passed, control mutants 19 of 20 with mutant 107 left, as the `gate_watch_scope` row says). The
commits after f9431af up to a19bb82 change documents, `signoff/pending` and the run records, and
one of them (the ECO stage's closing count) gives the same release 1.1 DEF as run 08.

Release 1.0 was signed off at commit 6012e56 (run 07, the release run), with its RTL frozen at
commit 90dfc5f: `make signoff` on a clean checkout gave **SIGNOFF PASS** for `rsc`, and
`--release` on the same build passed as well. Run 08 rebuilt it from a clean checkout with the
same routed DEF (SHA-256 67916946...) and the same figures, and signed it off again.

## Targets and results

Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted parasitics and
5% OCV. Figures that pass through the SRAMs rest on their typical-only Liberty and are estimates.
Both columns come from run 08, whose release 1.0 figures equal run 07's.

| target (specification) | release 1.0 | release 1.1 | check |
|---|---|---|---|
| core clock 80 MHz at ss, setup uncertainty 375 ps | setup WNS +0.660 ns func, +21.14 ns shift | +0.656 ns func, +21.14 ns shift | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.114 ns | +0.111 ns | sign-off slack |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | budgets as specified, port register skew 0.136 ns | as specified, 0.131 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer | the same | sign-off crossings |
| outline about 5:1, long sides north and south | die 5,171.78 x 927.52 um (4,796,929 um2, 5.58:1) | the same outline, pins and pin order | sign-off goals, frozen |
| starting utilization 45%, fixed at RTL freeze | 44.97%, 49.1% placed | 44.98%, 49.2% placed | own utilization check |
| signals on met1 to met4, grid on met4 and met5 | as specified | as specified | sign-off routing |
| static IR drop within 3% per rail (48 mV) | 8.10 mV sign-off; own 6.71 mV VDD, 7.80 mV VSS | 8.10 mV sign-off; own 6.71 mV VDD, 7.80 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns | 0.305 ns sign-off; own 0.410 ns at ss | 0.307 ns sign-off; own 0.412 ns at ss | sign-off clocks, own check-skew |
| eight scan chains within 10% | 918 to 919 flops, shift passes on each | 918 to 927 flops, shift passes on each | own scan check |
| one pixel a clock, 0.97 or more | pixel_rate 0.973 | 0.973, with THRESHOLD written before the first spoke | bench workload |
| about 37,000 cells | 37,257 placed cells | 37,508 placed cells | sign-off placement |
| ECO: no start cell moved, added cells as planned | | 0 moved, 0 removed, 247 added (sign-off goal at most 400, the plan's estimate about 300: 139 in the patch, the rest repair buffers) | sign-off frozen, goals |
| ECO netlist equal to the resynthesized patched RTL | | proved, every point decided | sign-off equiv |
| DRC, LVS, antennas | 0 markers, clean, 0 violations | the same | sign-off drc, lvs, antenna |
| IHP reference at 80 MHz, slow 1.08 V 125 C | setup +3.288 ns as delivered | +3.276 ns as delivered, from the patched RTL | own reference timing |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,089 cycles | 38,607 records in 41,147 cycles, THRESHOLD 0x20 | own stream check |

## Status

Closed: every target above, for both releases, at run 08. The bench of each release catches every
mutant of the sign-off draw (release 1.0 50 of 50, control logic 19 of 20 on the main bench, 20 of
20 with the idle watch), covers 99.5% of the RTL's lines and 98.8% of its branches, and the
pass_burst run, with up to four jobs in flight, catches control mutant 108, which release 1.0 left
open. Release 1.1's short runs cover a change during traffic, values 1 and 255, both registers
written before one activation, a write in the activation cycle, and each reset alone with a value
pending. The hand-off views of each release are checked against its layout and sign-off run (33
checks each), and the abstract now carries one obstruction per routing layer (0.25 MB, against
15.8 MB with the rows' well shapes).

Open: the head, with the threshold folded into the main sources and release 1.2 in progress, is
not signed off, and no sign-off run of it is recorded. The rows of `signoff/pending` from release
1.1 stay open as well:
- `gate_watch_scope`: the testbench's clock-gate watch judges the idle windows between cases only.
  It stands in a second bench, which the `--release` count does not credit, so there mutant 107 (the
  hold's stage 5 gate always on) survives, and control mutants read 19 of 20.
- `pixel_rate_aim`: the plan's aim of 0.98 is not shown by the bench's 0.973, which counts the first
  passes and the final drain.
- `ihp_sram_hold`, `ihp_tie_fanout`: the IHP reference misses hold at fast on 491 SRAM input pins
  (495 in release 1.1, up to 0.263 ns) and 45 APB inputs, and one tie cell drives about 7,200 reset
  pins. Both are left to an IHP layout.
- `trunk_drift`: the tree builder moves the clock trunk's buffers up to 500 um off the plan's line.

Not run: the IHP reference has no layout, so its placement, routing, power, drop, DRC, LVS and
whole-run timing checks are not run, and release 1.1's reference has no sign-off configuration of
its own. Its timing after synthesis, its proof and its stream check are the project's own. The
long bench runs (shared hold slot, throughput at 13 iterations) run on release 1.0 only. Sign-off's
`rtl` check of release 1.1 leaves 96 of 22,698 compare points (interpolator lower-cell bits) to
random cycles, as release 1.0 leaves 94; its `equiv` check against the resynthesized RTL decides
every point.

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis,
place and route, simulation and equivalence), the `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its sky130hd platform, the sky130A and IHP SG13G2 kits under
`$PDK_ROOT`, KLayout, Verilator and Python 3. No package is fetched at build time.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, lock, design, bench with mutants and coverage, layout through global placement with the floorplan and scan check, equivalence of the placed netlist, early sign-off of the block and the reference |
| `make final` | RTL to the routed DEF and GDS in `build/rsc/final/` |
| `make check-layout` | own checks on the final layout: skew, drop per rail in mV, utilization |
| `make scan-check`, `make xcheck` | scan shift through every chain; four-state check of the control outputs |
| `make reference-netlist`, `make reference-timing` | the delivered IHP reference, and its timing at slow and fast |
| `make reference-equivalence`, `make stream-check` | the reference proved equal to the RTL; pixel streams of both netlists |
| `make bench-long` | the shared hold slot run and the throughput at 13 and 18 CORDIC iterations |
| `make cell-origins`, `make unit-paths` | placed cells by origin; setup paths between units |
| `make handoff`, `make handoff-reference` | hand-off views in `build/rsc/handoff/` with their checks; the reference's in `build/rsc_ihp/handoff/` |
| `make signoff` | everything above from a clean checkout, then the sign-off runs of the block and the IHP reference and the hand-off views (`RECORD=--record` writes the run's row of `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |

`build/` holds every generated file and is never committed. `doc/layout.png` shows the routed
block of release 1.0 and is written by `make picture` from the final layout. The picture of release
1.1's ECO cells is in the release notes.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [doc/release.rst](doc/release.rst), the release notes of releases 1.1 and 1.0
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
