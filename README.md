# Radar scan converter, sky130hd

`rsc` is the radar scan converter block of an air traffic display processor. It takes radar video
spokes (1,024 a rotation, 1,024 range cells of 8 bits each), keeps the latest eight in eight
256x32 SRAM banks, and writes a 2,048 x 2,048 plan position indicator one pixel a clock: a
pipelined CORDIC maps each pixel back to range and azimuth, a peak engine takes the maximum of the
samples inside the pixel, a bilinear interpolator fills the pixels that fall between samples, and
a 512x32 hold bank keeps the running peak of the pixels near the origin that span more than eight
spokes. A programmable video threshold writes amplitudes below it as 0. The block runs at 100 MHz
on sky130hd, with nine SRAM macros in one row of a 5.6:1 outline. The same RTL is synthesized for
IHP SG13G2 as the reference, which keeps its 80 MHz limits. The layout carries 36 clusters of
spare cells and a metal revision in `ID`, so that a later fix can be made in metal alone.

![layout](doc/layout.png)

## Sources and releases

Release 1.4, a base for metal-only changes, is the head's release. It has release 1.3's function,
cycle behaviour, 10 ns clock, outline, pins and pin order, and adds 36 clusters of spare cells (684
cells: scan flops in the chains, gates, buffers, a delay cell, a diode and a tie each, with the
cluster's own clock gate) within 350 um of every standard cell, and a metal revision in `ID` bits
7:0 (0x01, each bit a tie cell of its own). The clock tree stands the cell over each north band
branch group halfway up its channel and sizes without the slowest delay cell, and repair aims for
0.25 ns of setup slack. It is signed off: `make signoff RECORD=--record` on a clean checkout of
commit 904380d (run 17 in [runs/index.rst](runs/index.rst)) gave **SIGNOFF PASS** for `rsc` with
the power goal of 130 mW and the 21 faults, the project's own checks (the spare report among them)
and the 33 hand-off checks passed, and `signoff run signoff/rsc.toml --release` on the same build
gave **SIGNOFF PASS** as well (31 checks passed, control mutants 19 of 20 with mutant 107 left, as
the `gate_watch_scope` row says). The commits after 904380d change the floorplan check (spare cells
in the channels), the metal-only trial's stage and configuration, run records, documents, the
layout pictures, `signoff/pending` and `runs/signoff.csv`; none of them is read by `make signoff`.

A metal-only trial change was made on a copy of the release layout (run 16, `make metal-eco`, not
released): `ID` reads 0x52534302 and STATUS bit 5 holds a sticky output-stall flag, built from a
spare flop on the core clock and spare gates, inverters, buffers and a delay cell by reconnecting 18 cells and routing 31 nets again on met1
to met4, with no cell added, removed, resized or moved. `make metal-signoff` (level `rsc_metal`,
with its own output folder) passed frozen, equivalence to the resynthesized patched RTL, routing,
antenna, DRC, LVS and timing in both modes (SIGNOFF PARTIAL, since only those checks were asked
for): setup +0.430 ns against the base's +0.431 ns, hold unchanged at +0.116 ns. The patched
testbench passes on the trial's routed netlist and fails on the base's.

Releases 1.0 to 1.3 are rebuilt by checking out commit 6012e56, f9431af (records to a19bb82),
ebfb12b or 6064e61 and running `make signoff` with the build folder empty. Release 1.1 added the
video threshold (`THRESHOLD` at 0x024 and STATUS bit 4) to release 1.0 as a functional ECO, later
folded into the main sources, release 1.2 gated each SRAM port's clock by its chip select and
rebuilt the clock tree for power, and release 1.3 raised the clock to 100 MHz. Each was signed off
with `--release` passing. The release notes, [doc/release.rst](doc/release.rst), keep every
release's history and figures.

## Targets and results

Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted parasitics and
5% OCV. Figures that pass through the SRAMs rest on their typical-only Liberty and are estimates.
Release 1.3's figures come from run 14 (commit 6064e61), release 1.4's from run 17 (commit
904380d), both at 100 MHz.

| target (specification) | release 1.3 | release 1.4 | check |
|---|---|---|---|
| core clock at ss, 10.0 ns, setup uncertainty 375 ps | +0.387 ns func, +21.88 ns shift | +0.431 ns func, +21.73 ns shift; at least release 1.3's +0.387 ns, as the plan asks | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.116 ns; SRAM inputs +0.164 ns | +0.116 ns; SRAM inputs +0.17 ns | sign-off slack; own probe |
| power on the workload at 100 MHz, at most 130 mW | 125.69 mW: SRAMs 78.15, clock tree 17.67, registers 18.08, logic 11.79 | 125.59 mW with the spares: SRAMs 78.15, clock tree 17.73, registers 17.87, logic 11.84 | sign-off power, goal |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | as specified, port register skew 0.435 ns | as specified, port register skew 0.219 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer; every bench run also at 12.5 ns | the same | sign-off crossings; own bench-crossings |
| outline, pins and pin order as released | equal to release 1.2's DEF | equal to release 1.3's DEF: die, 238 pins, pin order | own compare-pins |
| starting utilization 45%, fixed at RTL freeze | 45.27% (302,041 um2 synthesized), 49.4% placed | 45.28% (302,403 um2, 28,030 cells), 49.5% placed | own utilization check |
| signals on met1 to met4, grid on met4 and met5 | as specified | as specified | sign-off routing |
| static IR drop within 3% per rail (48 mV), SRAMs at 7.5 and 11.25 mW | 7.32 mV sign-off; own 8.49 mV VDD, 9.84 mV VSS | 7.40 mV sign-off; own 8.52 mV VDD, 9.90 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns; at least 50 ps of margin at ss (1.4) | 0.668 ns sign-off; own 0.669 ns at ss | 0.580 ns sign-off; own 0.564 ns at ss (136 ps margin), 0.325 at tt, 0.205 at ff | own check-skew; sign-off clocks |
| clock slew at most 150 ps at tt | 131 ps | 142 ps | sign-off clocks |
| `clk` insertion at ss | 2.89 ns mean; latest 3.42 ns | 2.95 ns mean; latest 3.41 ns | sign-off clocks; own check-skew |
| eight scan chains within 10%, shift through every flop | 922 and 923 flops | 931 and 932 flops, the 72 spare flops among them | own scan check |
| spare cells within 350 um of every standard cell, two or more clusters a unit | none | 36 clusters, 684 cells; farthest cell 342.4 um, 95th percentile 276.2 um; 3 or more clusters a unit; tie map as built | own spare report |
| metal revision in `ID` bits 7:0 | none | 0x01 from eight tie cells, each read by a gate of the read path | own spare report; bench |
| one pixel a clock, 0.97 or more | 0.973 | 0.973 (41,256 cycles at 10 ns) | bench workload |
| about 37,000 cells | 39,665 placed cells | 40,776 placed cells, 684 of them spares | sign-off placement; own cell origins |
| threshold faults, SRAM port gate held off | 21 faults, each failing its named bench run | the same 21 | sign-off faults |
| DRC, LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | sign-off drc, lvs, antenna |
| record stream equal to the earlier release | 519,094 records of the 12 bench runs equal to release 1.2's netlist | 519,094 records equal to release 1.3's netlist, in order | own stream-release |
| IHP reference at 80 MHz, slow 1.08 V 125 C | +3.250 ns as delivered (35,172 cells) | +3.456 ns as delivered (35,304 cells) | own reference timing |
| IHP reference equal to the RTL | proved | proved, revision bits included | own reference equivalence |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,147 cycles | 38,607 records in 41,147 cycles | own stream check |

## Status

Closed at run 17: every target in the table above for release 1.4, the 10 ns clock at every corner
in both modes with the margins that the plan asks for a later change (skew 136 ps under its limit
at ss on the project's check, setup +0.431 ns), the power goal with the spares in (125.59 mW against
130), and the spare report with its tie map, reach and revision checks. The bench catches every
mutant of the sign-off draw (30 of 30, control logic 20 of 20 with the second bench, 19 of 20 on
the main bench alone, which the `--release` run counts), covers 99.5% of the RTL's lines and 98.9%
of its branches, and the 21 faults of `signoff/rsc.toml` each fail their named bench run. The
hand-off views of release 1.4 pass 33 of 33 checks. The metal-only trial (run 16) passed the
checks of its level that were run.

Open:
- The metal-only trial ran only the checks that a metal change touches (frozen, equivalence,
  routing, antenna, DRC, LVS, timing, and the design and bench of the patched sources); its
  gate-level simulation, coverage, mutants, crossings, structure, power and drop were not run for
  level `rsc_metal`. Its antenna fallback to a spare diode never ran, since the route left no
  violation. Sign-off counts one more rerouted net (32) than the stage (31), which is not explained.
- The trial's design file names its patched sources under `build/rsc_metal/source`, since sign-off
  takes no variables in a design file, so a trial in another build folder needs `build` to point
  there.
- Setup and skew vary from layout to layout by more than their margins: over the layouts of run 15
  the own skew at ss ran from 0.540 to 0.691 ns and sign-off's setup from +0.431 to +0.669 ns. The
  flow is repeatable for a fixed thread count, and the release layout is run 15's layout C to the
  bit, but a change anywhere upstream can land on either side of the margins.
- `gate_watch_scope`: the testbench's clock-gate watch judges the idle windows between cases only.
  It stands in a second bench, which the `--release` count does not credit, and an SRAM port gate
  held on, which only the watch catches, has no fault entry.
- `pixel_rate_aim`: the plan's aim of 0.98 is not shown by the bench's 0.973, which counts the first
  passes and the final drain.
- `ihp_sram_hold`, `ihp_tie_fanout`: the IHP reference misses hold at fast on 483 of its 500 timed
  SRAM input pins (up to 0.263 ns) and 46 other endpoints, and one tie cell drives the reset pins of
  the flops without reset. Both are left to an IHP layout.
- Release 1.3's interpolator and packer registers that moved or were added rest on simulation, not
  on a proof against release 1.2's RTL; release 1.4 changes neither.
- Synthesis times plain flip-flops that the layout swaps for scan flops, so its slack estimate is
  optimistic; no synthesis margin was added for it.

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
| `make check-layout` | own checks on the final layout: skew, drop per rail in mV, utilization, the spare report |
| `make spare-report`, `make spare-report-bad` | spare clusters, tie map, reach, clusters per unit, spare flops per chain and clock, and the metal revision; the same report on a copy with one spare wired against the map, which must fail |
| `make scan-check`, `make xcheck` | scan shift through every chain; four-state check of the control outputs |
| `make reference-netlist`, `make reference-timing` | the delivered IHP reference, and its timing at slow and fast |
| `make reference-equivalence`, `make stream-check` | the reference proved equal to the RTL; pixel streams of both netlists |
| `make bench-long` | the shared hold slot run, the throughput at 13 and 18 CORDIC iterations, and every bench run at 12.5 ns (`make bench-crossings`) |
| `make cell-origins`, `make unit-paths`, `make clock-levels`, `make failing-paths` | placed cells by origin; setup paths between units; the clock tree level by level; failing endpoints before repair by unit pair and cause |
| `make compare-pins EARLIER_DEF=...` | outline, pins and pin order against an earlier release's routed DEF |
| `make stream-release EARLIER_NETLIST=...` | the record stream of every bench run at 10 ns against an earlier release's netlist, in order |
| `make reference-timing-10ns` | the IHP reference timed at 10 ns, for information |
| `make handoff`, `make handoff-reference` | hand-off views in `build/rsc/handoff/` with their checks; the reference's in `build/rsc_ihp/handoff/` |
| `make signoff` | everything above from a clean checkout, then the sign-off runs of the block and the IHP reference and the hand-off views (`RECORD=--record` writes the run's row of `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |
| `make metal-eco`, `make metal-signoff`, `make metal-bench` | the metal-only trial on the final layout, in `build/rsc_metal/`: patched copies of the sources, their synthesis, the reconnection of spares routed with everything else held, and the patched testbench on the result; the sign-off run of level `rsc_metal` (`METAL_CHECKS` narrows it) |

`build/` holds every generated file and is never committed. `doc/layout.png` shows the routed
block of release 1.4 (run 17) and is written by `make picture` from the final layout;
`doc/layout_spares.png`, written by `make picture-spares`, shows the same layout with the spare
clusters highlighted. The picture of release 1.1's ECO cells is in the release notes.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [doc/release.rst](doc/release.rst), the release notes of releases 1.4, 1.3, 1.2, 1.1 and 1.0
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
