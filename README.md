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

The head is work toward release 1.3, a 100 MHz speed grade (`clk` at 10.0 ns at ss) with the
function, cycle behaviour, outline and pins of release 1.2. Its constraints and limits already
give the 10 ns clock and the SRAM figures scaled to 100 MHz (7.5 and 11.25 mW), and the power goal
is 130 mW. The head is not yet signed off at 10 ns: release 1.2 below is the signed-off release,
rebuilt from commit ebfb12b, and the targets table gives its figures.

Release 1.2, power recovery, keeps release 1.1's function (the video
threshold, `THRESHOLD` at 0x024 and STATUS bit 4, see the interface's section Video threshold),
outline, pins and pin order, gates each SRAM port's clock by that port's chip select, builds the
core clock tree with six cells from the port to every sink, and keeps none of placement's
timing-driven buffers. It is signed off: `make signoff` on a clean checkout of commit ebfb12b (run
11 in [runs/index.rst](runs/index.rst)) gave **SIGNOFF PASS** for `rsc` with the power goal and the
21 faults, the project's own checks and the 33 hand-off checks passed, and `signoff run
signoff/rsc.toml --release` on the same build gave **SIGNOFF PASS** as well (31 checks passed,
control mutants 19 of 20 with mutant 107 left, as the `gate_watch_scope` row says). The commits
after ebfb12b change documents and run records, record run 11's figures in `runs/signoff.csv`,
and tidy the clock tree script (32234df: unused variables, a setting left at 0, comments), which
gives the same routed DEF as run 11 bit for bit.

Releases 1.0 and 1.1 are rebuilt by checking out commit 6012e56 or f9431af (records to a19bb82)
and running `make signoff` with the build folder empty. Release 1.1 added the threshold to the
routed release 1.0 block as a functional ECO with its own sign-off level, and both were signed off
(runs 07 and 08, **SIGNOFF PASS**, with `--release` passing as well). A later commit folded the
threshold into the main sources and retired the ECO level. The release notes,
[doc/release.rst](doc/release.rst), keep every release's history and figures.

## Targets and results

Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted parasitics and
5% OCV. Figures that pass through the SRAMs rest on their typical-only Liberty and are estimates.
Release 1.1's figures come from run 08, release 1.2's from run 11 (commit ebfb12b), whose routed DEF
is that of run 10.

| target (specification) | release 1.1 | release 1.2 | check |
|---|---|---|---|
| power on the workload at most 100 mW (release 1.2) | 124.09 mW | 99.19 mW: SRAMs 62.56 (57.0 fixed), clock tree 13.64, registers 14.35, logic 8.63 | sign-off power, goal |
| `clk` insertion at ss at most 3.5 ns mean, 3.8 ns latest (release 1.2) | 4.13 ns mean, 4.53 ns latest | 2.86 ns mean; latest 3.29 ns at a register | sign-off clocks; own check-skew |
| core clock 80 MHz at ss, setup uncertainty 375 ps | setup WNS +0.656 ns func, +21.14 ns shift | +0.856 ns func, +21.75 ns shift | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.111 ns | +0.098 ns; SRAM inputs +0.163 ns | sign-off slack; own SRAM hold reading |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | budgets as specified, port register skew 0.131 ns | as specified, 0.234 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer | the same | sign-off crossings |
| outline about 5:1, pins and pin order as released | die 5,171.78 x 927.52 um (4,796,929 um2, 5.58:1) | equal to release 1.1's DEF: die, 238 pins, pin order | sign-off goals; own compare-pins |
| starting utilization 45%, fixed at RTL freeze | 44.98%, 49.2% placed | 45.01%, 49.0% placed | own utilization check |
| signals on met1 to met4, grid on met4 and met5 | as specified | as specified | sign-off routing |
| static IR drop within 3% per rail (48 mV) | 8.10 mV sign-off; own 6.71 mV VDD, 7.80 mV VSS | 5.84 mV sign-off; own 6.75 mV VDD, 7.83 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns | 0.307 ns sign-off; own 0.412 ns at ss | 0.626 ns sign-off; own 0.646 ns at ss, 0.340 at tt, 0.217 at ff | sign-off clocks, own check-skew |
| clock slew at most 150 ps at tt | 104 ps | 137 ps | sign-off clocks |
| eight scan chains within 10% | 918 to 927 flops, shift passes on each | 920 and 921 flops, shift passes on each | own scan check |
| one pixel a clock, 0.97 or more | 0.973 | 0.973 | bench workload |
| about 37,000 cells | 37,508 placed cells | 35,064 placed cells | sign-off placement |
| SRAM port gate held off fails the bench; threshold faults | | 21 faults, each failing its named bench run | sign-off faults |
| DRC, LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | sign-off drc, lvs, antenna |
| IHP reference at 80 MHz, slow 1.08 V 125 C | +3.276 ns as delivered | +3.046 ns as delivered, 157 clock gates, 18 on SRAM ports | own reference timing |
| IHP reference equal to the RTL | proved | proved | own reference equivalence |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,147 cycles | 38,607 records in 41,147 cycles, THRESHOLD 0x20 | own stream check |

## Status

Closed at run 11: every target in the table above for release 1.2, among them the power goal
(99.19 mW against 100) and the shorter tree (2.86 ns mean `clk` arrival at ss). The bench catches
every mutant of the sign-off draw (30 of 30, control logic 19 of 20 on the main bench), covers
99.5% of the RTL's lines and 98.9% of its branches, and the 21 faults of `signoff/rsc.toml` (17 in the video
threshold, one for each SRAM port gate held off) each fail their named bench run. The hand-off
views of release 1.2 are checked against the layout and the sign-off run (33 checks passed, 0 failed).

Open:
- `gate_watch_scope`: the testbench's clock-gate watch judges the idle windows between cases only.
  It stands in a second bench, which the `--release` count does not credit, so there mutant 107 (the
  hold's stage 5 gate always on) survives, and control mutants read 19 of 20. For the same reason an
  SRAM port gate held on, which only the watch catches, has no fault entry: sign-off names no item
  of that bench that a fault could cite.
- `pixel_rate_aim`: the plan's aim of 0.98 is not shown by the bench's 0.973, which counts the first
  passes and the final drain.
- `ihp_sram_hold`, `ihp_tie_fanout`: the IHP reference misses hold at fast on 477 of its 500 timed
  SRAM input pins (up to 0.263 ns) and 46 other endpoints, and one tie cell drives about 7,200 reset
  pins. Both are left to an IHP layout.
- Margins are thin where the release 1.2 targets bind: power is 0.81 mW under its goal, and the
  skew 0.054 ns under its 0.7 ns limit at ss on the project's check (0.074 ns on sign-off's).
- Repair recovery went as far as placement: placement keeps none of its timing-driven buffers,
  which leaves 6,582 repair cells against 8,939 in release 1.0. Power recovery by downsizing after
  the tree (`repair_timing -recover_power`) was tried and changed no cell, since the estimate at
  the tree keeps only 0.27 ns of setup slack.

Not run: the IHP reference has no layout, so its placement, routing, power, drop, DRC, LVS and
whole-run timing checks are not run. Its timing after synthesis, its proof and its stream check
are the project's own. The threshold faults are the 17 hand-made mutants that the bench caught in
release 1.1; none of them is an address decode mutant.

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
| `make cell-origins`, `make unit-paths`, `make clock-levels` | placed cells by origin; setup paths between units; the clock tree level by level |
| `make compare-pins EARLIER_DEF=...` | outline, pins and pin order against an earlier release's routed DEF |
| `make handoff`, `make handoff-reference` | hand-off views in `build/rsc/handoff/` with their checks; the reference's in `build/rsc_ihp/handoff/` |
| `make signoff` | everything above from a clean checkout, then the sign-off runs of the block and the IHP reference and the hand-off views (`RECORD=--record` writes the run's row of `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |

`build/` holds every generated file and is never committed. `doc/layout.png` shows the routed
block of release 1.2 (run 10, the same DEF as run 11) and is written by `make picture` from the
final layout. The picture of release 1.1's ECO cells is in the release notes.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [doc/release.rst](doc/release.rst), the release notes of releases 1.2, 1.1 and 1.0
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
