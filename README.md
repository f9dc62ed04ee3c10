# Radar scan converter, sky130hd

`rsc` is the radar scan converter block of an air traffic display processor. It takes radar video
spokes (1,024 a rotation, 1,024 range cells of 8 bits each), keeps the latest eight in eight
256x32 SRAM banks, and writes a 2,048 x 2,048 plan position indicator one pixel a clock: a
pipelined CORDIC maps each pixel back to range and azimuth, a peak engine takes the maximum of the
samples inside the pixel, a bilinear interpolator fills the pixels that fall between samples, and
a 512x32 hold bank keeps the running peak of the pixels near the origin that span more than eight
spokes. A programmable video threshold writes amplitudes below it as 0. The block runs at 100 MHz
on sky130hd, with nine SRAM macros in one row of a 5.6:1 outline. The same RTL is synthesized for
IHP SG13G2 as the reference, which keeps its 80 MHz limits.

![layout](doc/layout.png)

## Sources and releases

Release 1.3, the 100 MHz speed grade, is the head's release. It runs `clk` at 10.0 ns at ss with
release 1.2's function, cycle behaviour, outline, pins and pin order. The CORDIC stage and the
walker's row step add through kept prefix networks, the walker's row stage gate takes its enable
off the loop, the interpolator forms its azimuth weight a stage later from registered terms, and
the output packer takes `pix_ready` off its state, all without a stage on the pixel path; the clock
tree sizes its branches to the new loads. It is signed off: `make signoff RECORD=--record` on a
clean checkout of commit 6064e61 (run 14 in [runs/index.rst](runs/index.rst)) gave **SIGNOFF PASS**
for `rsc` with the power goal of 130 mW and the 21 faults, the project's own checks and the 33
hand-off checks passed, and `signoff run signoff/rsc.toml --release` on the same build gave
**SIGNOFF PASS** as well (31 checks passed, control mutants 19 of 20 with mutant 107 left, as the
`gate_watch_scope` row says). The commits after 6064e61 change run records, documents, the layout
picture, `signoff/pending` and `runs/signoff.csv` only.

Releases 1.0 to 1.2 are rebuilt by checking out commit 6012e56, f9431af (records to a19bb82) or
ebfb12b and running `make signoff` with the build folder empty. Release 1.1 added the video
threshold (`THRESHOLD` at 0x024 and STATUS bit 4) to release 1.0 as a functional ECO, later folded
into the main sources, and release 1.2 gated each SRAM port's clock by its chip select and rebuilt
the clock tree for power. Each was signed off with `--release` passing. The release notes,
[doc/release.rst](doc/release.rst), keep every release's history and figures.

## Targets and results

Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted parasitics and
5% OCV. Figures that pass through the SRAMs rest on their typical-only Liberty and are estimates.
Release 1.2's figures come from run 11 (commit ebfb12b, 80 MHz), release 1.3's from run 14 (commit
6064e61, 100 MHz).

| target (specification) | release 1.2 (80 MHz) | release 1.3 (100 MHz) | check |
|---|---|---|---|
| core clock at ss, setup uncertainty 375 ps | 12.5 ns: +0.856 ns func, +21.75 ns shift | 10.0 ns: +0.387 ns func, +21.88 ns shift | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.098 ns; SRAM inputs +0.163 ns | +0.116 ns; SRAM inputs +0.164 ns | sign-off slack |
| power on the workload, at most 100 mW (1.2) and 130 mW at 100 MHz (1.3) | 99.19 mW: SRAMs 62.56, clock tree 13.64, registers 14.35, logic 8.63 | 125.69 mW: SRAMs 78.15, clock tree 17.67, registers 18.08, logic 11.79 | sign-off power, goal |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | as specified, port register skew 0.234 ns | as specified, port register skew 0.435 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer | the same; every bench run also passes at 12.5 ns | sign-off crossings; own bench-crossings |
| outline about 5:1, pins and pin order as released | equal to release 1.1's DEF | equal to release 1.2's DEF: die, 238 pins, pin order | own compare-pins |
| starting utilization 45%, fixed at RTL freeze | 45.01%, 49.0% placed | 45.27% (302,041 um2 synthesized), 49.4% placed | own utilization check |
| signals on met1 to met4, grid on met4 and met5 | as specified | as specified | sign-off routing |
| static IR drop within 3% per rail (48 mV), SRAMs at their figures | 5.84 mV sign-off; own 6.75 mV VDD, 7.83 mV VSS (6 and 9 mW) | 7.32 mV sign-off; own 8.49 mV VDD, 9.84 mV VSS (7.5 and 11.25 mW) | sign-off ir, own check-ir |
| core clock skew within 0.7 ns | 0.626 ns sign-off; own 0.646 ns at ss | 0.668 ns sign-off; own 0.669 ns at ss, 0.392 at tt, 0.248 at ff | own check-skew; sign-off clocks |
| clock slew at most 150 ps at tt | 137 ps | 131 ps | sign-off clocks |
| `clk` insertion at ss | 2.86 ns mean; latest 3.29 ns | 2.89 ns mean; latest 3.42 ns | sign-off clocks; own check-skew |
| eight scan chains within 10% | 920 and 921 flops, shift passes on each | 922 and 923 flops, shift passes on each | own scan check |
| one pixel a clock, 0.97 or more | 0.973 | 0.973 (41,256 cycles at 10 ns) | bench workload |
| about 37,000 cells | 35,064 placed cells | 39,665 placed cells | sign-off placement; own cell origins |
| threshold faults, SRAM port gate held off | 21 faults, each failing its named bench run | the same 21, seven rebased onto the new packer | sign-off faults |
| DRC, LVS, antennas | 0 markers, clean, 0 violations | 0 markers, clean, 0 violations | sign-off drc, lvs, antenna |
| record stream equal to the earlier release | equal to release 1.1 | 519,094 records of the 12 bench runs equal to release 1.2's netlist, in order | own stream-release |
| IHP reference at 80 MHz, slow 1.08 V 125 C | +3.046 ns as delivered | +3.250 ns as delivered (35,172 cells); +0.750 ns at 10 ns, for information | own reference timing |
| IHP reference equal to the RTL | proved | proved | own reference equivalence |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,147 cycles | 38,607 records in 41,147 cycles | own stream check |

## Status

Closed at run 14: every target in the table above for release 1.3, the 10 ns clock at every corner
in both modes, the power goal (125.69 mW against 130) and the skew (0.669 ns against 0.7 on the
project's check). The bench catches every mutant of the sign-off draw (30 of 30, control logic 20
of 20 with the second bench, 19 of 20 on the main bench alone, which the `--release` run counts), covers 99.5% of the RTL's lines and 98.9% of its
branches, and the 21 faults of `signoff/rsc.toml` each fail their named bench run. The hand-off
views of release 1.3, with their constraints at 10 ns, pass 33 of 33 checks.

Open:
- Margins are thin where release 1.3's targets bind: the skew is 0.031 ns under its limit at ss on
  the project's check (0.032 ns on sign-off's), the power 4.3 mW under its goal, and the setup slack
  +0.387 ns, on the walker's ray step and the mapper's span products, which were not changed.
- `gate_watch_scope`: the testbench's clock-gate watch judges the idle windows between cases only.
  It stands in a second bench, which the `--release` count does not credit, and an SRAM port gate
  held on, which only the watch catches, has no fault entry.
- `pixel_rate_aim`: the plan's aim of 0.98 is not shown by the bench's 0.973, which counts the first
  passes and the final drain.
- `ihp_sram_hold`, `ihp_tie_fanout`: the IHP reference misses hold at fast on 482 of its 500 timed
  SRAM input pins (up to 0.263 ns) and 45 other endpoints, and one tie cell drives the reset pins of
  the flops without reset. Both are left to an IHP layout.
- The interpolator's stage-1 weight and the packer's registered state are not proved equal to
  release 1.2's RTL, since registers moved or were added; they rest on the bench at 10 and 12.5 ns,
  the stream comparison and, for the packer, identical pin traces of all 24 runs.
- Synthesis times plain flip-flops that the layout swaps for scan flops, so its slack estimate is
  optimistic; no synthesis margin was added for it (run 13).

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
| `make bench-long` | the shared hold slot run, the throughput at 13 and 18 CORDIC iterations, and every bench run at 12.5 ns (`make bench-crossings`) |
| `make cell-origins`, `make unit-paths`, `make clock-levels`, `make failing-paths` | placed cells by origin; setup paths between units; the clock tree level by level; failing endpoints before repair by unit pair and cause |
| `make compare-pins EARLIER_DEF=...` | outline, pins and pin order against an earlier release's routed DEF |
| `make stream-release EARLIER_NETLIST=...` | the record stream of every bench run at 10 ns against an earlier release's netlist, in order |
| `make reference-timing-10ns` | the IHP reference timed at 10 ns, for information |
| `make handoff`, `make handoff-reference` | hand-off views in `build/rsc/handoff/` with their checks; the reference's in `build/rsc_ihp/handoff/` |
| `make signoff` | everything above from a clean checkout, then the sign-off runs of the block and the IHP reference and the hand-off views (`RECORD=--record` writes the run's row of `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |

`build/` holds every generated file and is never committed. `doc/layout.png` shows the routed
block of release 1.3 (run 14) and is written by `make picture` from the final layout. The picture of release 1.1's ECO cells is in the release notes.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [doc/release.rst](doc/release.rst), the release notes of releases 1.3, 1.2, 1.1 and 1.0
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
