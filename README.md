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
spare cells and a metal revision in `ID`, so that a later fix can be made in metal alone; release
1.5 is the first such change. Release 1.6, in progress, adds a compact derivative, level
`rsc_compact`: the patched sources laid out anew in a die of 2,299.54 x 1,591.20 um for a slot of
2,400 x 1,600 um, with its eight spoke banks in two rows facing a middle band. Its sources also
mend a fault of every release up to 1.5, which lets the first walks after a core reset read
banks outside their window.

![layout](doc/layout.png)

![compact derivative](doc/layout_compact.png)

The block of releases 1.4 and 1.5 (run 17) above, and the compact derivative (run 23) below, at
the same width of picture; the derivative's die is 2.25 times narrower.

## Sources and releases

Release 1.5 is the signed-off release of the block. It is metal revision 0x02 of release 1.4,
made in metal alone on release 1.4's routed layout: a COUNTER_CLEAR write also clears
SPOKE_ERRORS, SHORT_SPOKES and the new sticky STATUS bit 5, `header_held`, which is set when the
spoke writer refuses a header because its bank is still being walked while CTRL.enable is 1, and
`ID` reads 0x52534302 (Radar scan converter interface, sections Registers and Header held). The
project's RTL, model, testbench and cases stay as released in 1.4; release 1.5's changes, and
now the window mend below, are the patches in `eco/metal/`, applied to copies (`make
metal-source`). The change in metal, `make
metal-eco`, reconnects 30 spare cells in 12 clusters, two base drivers, the STATUS bit 5 read flop
and two revision ties, and routes 59 nets again on met1 to met3 with every other wire held, with
no cell added, removed, resized or moved. The masks to order are mcon, met1, via, met2, via2, met3
and the fill of met2 and met3; met4, via3, met5, via4 and every base layer are release 1.4's.

The release run of release 1.5 (run 20 in [runs/index.rst](runs/index.rst)) is `make signoff
THREADS=8 RECORD=--record` on a clean checkout of commit 725f21f with an empty build folder. It
rebuilt release 1.4's layout to the bit and gave **SIGNOFF PASS** for block `rsc`, made release
1.5's change to the bit of run 18, and gave **SIGNOFF PASS** for level `rsc_metal` (31 checks:
frozen against release 1.4's routed DEF with met4, via3, met5 and via4 held, equivalence to the
resynthesized patched RTL, the 14 faults of the change and the power goal among them); the
project's own checks on both layouts, the hand-off checks of both releases' views and the IHP
reference's checks passed. `--release` runs of both levels on the same build gave **SIGNOFF
PASS** (31 and 32 checks, mutant 107 left, as the `gate_watch_scope` row says).

Release 1.5 has a known fault, shared with releases 1.0 to 1.4 (release notes, section Known
fault): before spoke 7, walk k holds off only the bank after spoke k, so a spoke that completes in
one of banks k+2 to 7 during walk k enters its spoke mask. After a core reset, walks 4 and 5 can
take samples of spokes 6 and 7, or of late spokes among the first eight, into far-zone pixels,
and the record stream then depends on when those spokes complete. The patched sources now mend
it: each walk's context carries the banks of spokes k-7 to k (spokes 0 to k before spoke 7), and
the window ANDs them into the spoke mask. Release 1.5's layout does not carry the mend, and no
metal revision of it does. Its change in metal, the level's sign-off and its own checks therefore
stay in the tree but are out of `make signoff` and CI; `make metal-eco`, `make metal-signoff` and
`make metal-checks` run as released at commit 6e43fc6, which rebuilds release 1.5 to the bit of
run 18 (checked at the start of run 23).

Releases 1.0 to 1.4 are rebuilt by checking out commit 6012e56, f9431af (records to a19bb82),
ebfb12b, 6064e61 or 904380d and running `make signoff` with the build folder empty, and release
1.5 by commit 725f21f. Release 1.1 added the video threshold (`THRESHOLD` at 0x024 and STATUS
bit 4) to release 1.0 as a functional ECO, later folded into the main sources, release 1.2 gated
each SRAM port's clock by its chip select and rebuilt the clock tree for power, release 1.3 raised
the clock to 100 MHz, and release 1.4 laid release 1.3 out again with 36 clusters of spare cells
(684 cells within 350 um of every standard cell) and a metal revision in `ID` bits 7:0 as a base
for metal-only changes. Each was signed off with `--release` passing. The head still rebuilds
release 1.4's layout to the bit of run 17. The release notes, [doc/release.rst](doc/release.rst),
keep every release's history and figures.

### Release 1.6 in progress: compact derivative

Level `rsc_compact` lays out the patched sources, release 1.5's function with the window mend,
with the block's flow, constraints and hooks and its own floorplan values (`flow/compact/config.mk`,
`make compact-<target>`, build folder `build/rsc_compact/`). It is the one layout of the patched
sources that the head builds. Its specification is the section Compact derivative of the Radar
scan converter plan, and its review rows are C1 to C7 of the design review. The floorplan was
taken after about thirty layouts judged at placement and global route (run 21): the die of 3.659
mm2 lies within the slot by 100.46 um east to west and 8.80 um north to south, against the goal
of 3.80 mm2. Run 23 laid the mended sources out on that floorplan at commit b32df6e, and `make
compact-signoff RECORD=--record` gave **SIGNOFF PASS** (30 checks: lock, design, bench, gatesim,
coverage, mutants, equivalence, crossings, structure, timing in both modes at every corner,
placement, routing, antenna, grid, power within 130 mW, IR, DRC, LVS, the die-area goal and 17
faults, the 14 of release 1.5 and 3 of the window mend, among them). `signoff run
signoff/rsc_compact.toml --release` on the same build gave **SIGNOFF PASS** (31 checks with the
record, mutant 107 left as on the other levels). The project's own checks on its layout passed
(skew, drop per rail, utilization, scan shift, the four-state check, the spare report, the
floorplan and slot checks, the port registers against their pins, the 33 hand-off checks of its
views, and the record stream of the twelve locked runs, 519,094 records equal to release 1.4's
routed netlist in order). The bench's `first_spokes` run, which fails on release 1.5's RTL,
passes on the derivative's sources and its routed netlist.

The release run (run 24) is `make signoff THREADS=8 RECORD=--record` on a clean checkout of commit
6c01629 with an empty build folder. It rebuilt block `rsc` to the bit of run 17 and the compact
derivative to the bit of run 23, gave **SIGNOFF PASS** for both with the record, whose rows came
out equal to those committed, and passed the own checks, the hand-off checks of both layouts'
views and the checks of both IHP references. `--release` runs of both levels on the same build
then gave **SIGNOFF PASS** (31 checks each, mutant 107 left as on every level).

| figure | release 1.5 (run 20) | compact derivative (run 23) |
|---|---|---|
| die | 5,171.78 x 927.52 um, 4.797 mm2 | 2,299.54 x 1,591.20 um, 3.659 mm2 |
| utilization, placed (cells, taps, macros over the core) | 49.5% | 64.0% |
| wire length | 2.950 m | 2.530 m |
| setup at ss, hold at ff | +0.431 ns, +0.116 ns | +0.338 ns, +0.116 ns |
| clock skew (sign-off), own check at ss | 0.579 ns, 0.563 ns | 0.636 ns, 0.648 ns (2 ps inside the own 0.65 ns) |
| power on the workload, clock tree | 125.64 mW, 17.77 mW | 128.32 mW, 21.68 mW |
| IR drop (sign-off), own check VDD and VSS | 7.40 mV, 8.53 and 9.90 mV | 5.35 mV, 8.54 and 8.35 mV |
| placed cells | 40,776 | 39,572 |
| layout flow, floorplan to final report on 8 threads | 1 min 48 s | 1 min 31 s, with synthesis |

The derivative does worse than release 1.5 on setup and power, as run 23 records. The worst setup
path runs inside the walker, from its step register through 28 cells of the sine lookup to
`u_walker.u_setup.sine[13]`, the path that placement with ideal clocks found worst in run 21. The
clock tree takes 3.91 mW more: the stack's trunk reaches the two bands and the strips through the
channels with more clock gate copies and balancing delay cells than the row. Setup on the routed
database has moved between +0.33 and +0.69 ns over the derivative's layouts (runs 21 to 23), so
its slack depends on small changes of placement.

## Targets and results

Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted parasitics and
5% OCV. Figures that pass through the SRAMs rest on their typical-only Liberty and are estimates.
Release 1.5's figures come from run 20, the release run of commit 725f21f, and the compact
derivative's from run 23 (layout of commit b32df6e), which the release run (run 24) repeated to the
bit; both are at 100 MHz. Release 1.4's figures are in the release notes.

| target (specification) | release 1.5 (run 20) | compact derivative (run 23) | check |
|---|---|---|---|
| core clock at ss, 10.0 ns, setup uncertainty 375 ps | +0.431 ns func, +21.73 ns shift | +0.338 ns func, +21.62 ns shift; misses the plan's aim of release 1.5's +0.431 ns | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.116 ns; SRAM inputs not probed again (the change touches no SRAM pin) | +0.116 ns; SRAM inputs not probed | sign-off slack; own probe |
| power on the workload at 100 MHz, at most 130 mW | 125.64 mW: SRAMs 78.15, clock tree 17.77, registers 17.89, logic 11.84 | 128.32 mW: SRAMs 78.15, clock tree 21.68, registers 18.02, logic 10.48; misses the plan's aim of 125.64 mW | sign-off power, goal |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | as specified, port register skew 0.219 ns | as specified, port register skew 0.224 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer; the twelve rsc_metal runs also at 12.5 ns | every crossing through a listed synchronizer; `first_spokes` also at 12.5 ns, the other runs not | sign-off crossings; bench |
| outline, pins and pin order | equal to release 1.4's DEF, with every cell and base layer | its own die in the 2,400 x 1,600 um slot (margins 100.46 and 8.80 um), release 1.4's pins in their order on each edge | sign-off frozen; own slot and floorplan checks |
| die area, at most 3.80 mm2 for the derivative | 4.797 mm2 | 3.659 mm2 | sign-off goals |
| metal-only change: 0 cells added, removed, resized or moved; met4 and above held | 0, 0, 0, 0; 35 cells reconnected, 59 nets routed again on met1 to met3 (sign-off counts 60, the changed fill as one more) | a new layout | sign-off frozen, goals |
| masks changed | against release 1.4: mcon, met1, via, met2, via2, met3, fill of met2 and met3 (8 masks) | every mask | own mask list; integration notes |
| starting utilization, fixed at RTL freeze: 45% for the block, 60% for the derivative | release 1.4's cells (45.28%), 49.5% placed | 59.14% (own check), 64.0% placed | own utilization check |
| signals on met1 to met4, grid on met4 and met5 | as specified; the change's wires on met1 to met3 | as specified | sign-off routing |
| static IR drop within 3% per rail (48 mV), SRAMs at 7.5 and 11.25 mW | 7.40 mV sign-off; own 8.53 mV VDD, 9.90 mV VSS | 5.35 mV sign-off; own 8.54 mV VDD, 8.35 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns; at least 50 ps of margin at ss | 0.579 ns sign-off; own 0.563 ns at ss | 0.636 ns sign-off; own 0.648 ns at ss (limit 0.65), 0.350 at tt, 0.238 at ff | own check-skew; sign-off clocks |
| clock slew at most 150 ps at tt | 142 ps | 131 ps | sign-off clocks |
| eight scan chains within 10%, shift through every flop | 931 and 932 flops, the two used spare flops in their chains | 935 and 936 flops, shift through every chain | own scan check |
| spare cells within 350 um of every standard cell, two or more clusters a unit | 30 cells of 12 clusters used, 654 on the tie map; unused buffers within 994.7 um of every cell, other kinds within 619.2 um | 31 clusters, 620 cells, none used; farthest cell 336.7 um, 95th percentile 272.8 um | own spare report |
| metal revision in `ID` bits 7:0 | 0x02, bits 0 and 1 on their ties' other outputs | 0x02 from eight tie cells | own spare report; bench |
| first walks after a core reset read only their window (plan, Per-pixel results) | not met: walks 4 and 5 can read spokes of banks outside it | met; the `first_spokes` run and 3 faults | bench; sign-off faults |
| one pixel a clock, 0.97 or more, on the bench workload (16 spokes at azimuths 100 to 115 offered back to back, SCALE 256, THRESHOLD 32, `pix_ready` high, counted from a COUNTER_CLEAR before the first spoke) | 0.973 (41,256 cycles at 10 ns) | 0.973 (41,256 cycles at 10 ns) | bench workload |
| about 37,000 cells | 40,776 placed cells, 684 of them spares | 39,572 placed cells, 620 of them spares | sign-off placement |
| faults | 14 of `rsc_metal` on the refusal, the flag, the clears and the revision, each failing its named bench run | the same 14 and 3 of the window mend | sign-off faults |
| DRC, LVS, antennas | 0 markers with density not checked, clean, 0 violations | 0 markers with density not checked, clean, 0 violations | sign-off drc, lvs, antenna |
| record stream equal to the earlier release | 519,094 records of the twelve locked runs equal to release 1.4's netlist, in order | 519,094 records of the twelve locked runs equal to release 1.4's routed netlist, in order | own metal-stream-release, compact-stream-release |
| IHP reference at 80 MHz, slow 1.08 V 125 C | +3.287 ns from release 1.5's patched RTL (35,307 cells) | +3.495 ns from the mended patched RTL (35,251 cells) | own reference timing |
| IHP reference equal to the RTL | proved equal to the patched RTL | proved equal to the mended patched RTL | own reference equivalence |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,147 cycles against release 1.5's routed netlist | 38,607 records in 41,147 cycles against the derivative's routed netlist | own stream check |

## Status

Closed at run 20 for release 1.5, the release run of commit 725f21f: every target in its column
above but the first walks' window. Block `rsc` is release 1.4 rebuilt to the bit, with the 10 ns
clock at every corner in both modes, the margins that the plan asks for a later change, the power
goal with the spares in, and the spare report. Level `rsc_metal` is the change in metal alone with
its changed-mask list, signed off in full against release 1.4's routed layout, with the project's
own checks on its layout and the IHP reference from the patched RTL of that time.

Closed at run 23 for the compact derivative, on the layout of commit b32df6e, and again at the
release run of commit 6c01629 (run 24): every target in its column, the window of the first walks
among them, with `--record` and `--release` sign-off runs passing and the project's own checks on
its layout. The bench catches every mutant of the sign-off draw (30 of 30, control logic 20 of 20
with the second bench, 19 of 20 on the main bench alone, which the `--release` runs count), covers
99.5% of the patched RTL's lines and 98.9% of its branches, the 21 faults of `rsc` each fail their
named bench run, and the 17 of `rsc_compact` theirs.

Open for release 1.6 (compact derivative):
- Release 1.6 is not declared, and its release notes are not written.
- Its integration notes (Integration notes, section Compact derivative) list the mask set of the
  new layout from its GDS; no mask list compares it with another layout.
- Its setup (+0.338 ns) and power (128.32 mW) miss the plan's aims of release 1.5's +0.431 ns and
  125.64 mW, for the reasons above, and its own skew at ss (0.648 ns) keeps only 2 ps to the
  derivative's own limit of 0.65 ns (52 ps to the block's 0.7 ns).
- The first walks' window rests on the bench's `first_spokes` run and three faults; it has no
  formal property.

Open:
- Release 1.5's layout keeps the fault of the first walks' window, and no metal revision carries
  the mend. A revision in metal would need about 40 spare cells near the sequencer and the window
  (a context bit for each of the four contexts with its hold logic, a four-way select and the mask
  terms), and `ID` cannot change while the locked testbench expects 0x52534302.
- The flag's flop of release 1.5 sits in the north band's west end (spare_02), about 550 um from
  the register file, since the nearest core-clock cluster's opened gate would leave a test_mode
  branch on met4 over the antenna limit; the refusal's net therefore runs along the north band.
  The unused spare buffers now reach every cell within 994.7 um only, since 11 of the 36 are used.
- The release 1.5 views read up to 1.4 fF more input capacitance on 37 ports at ss (24.3 to 25.7
  fF on `spk_data[57]`), from coupling to the change's wires and fill; no port net changed.
- The design files of `rsc_metal` and `rsc_compact` name the patched sources under
  `build/rsc_metal/source`, since sign-off takes no variables in a design file, so a run in
  another build folder needs `build` to point there.
- Setup and skew vary from layout to layout by more than their margins (run 15: own skew at ss
  0.540 to 0.691 ns, setup +0.431 to +0.669 ns; the derivative's setup +0.33 to +0.69 ns); each
  released layout is repeatable, but a change upstream of it can land on either side.
- `gate_watch_scope`: the testbench's clock-gate watch judges the idle windows between cases only.
  It stands in a second bench, which the `--release` count does not credit, and an SRAM port gate
  held on, which only the watch catches, has no fault entry.
- `pixel_rate_aim`: the plan's aim of 0.98 is not shown by the bench's 0.973, which counts the first
  passes and the final drain.
- `ihp_sram_hold`, `ihp_tie_fanout`: the IHP reference misses hold at fast on 483 of its 500 timed
  SRAM input pins (up to 0.263 ns; 489 for the reference of the mended patched RTL) and 46 other
  endpoints (46), and one tie cell drives the reset pins of the flops without reset. Both are left
  to an IHP layout.
- Release 1.3's interpolator and packer registers that moved or were added rest on simulation, not
  on a proof against release 1.2's RTL; releases 1.4 and 1.5 change neither.
- Synthesis times plain flip-flops that the layout swaps for scan flops, so its slack estimate is
  optimistic; no synthesis margin was added for it.

Not run: sign-off's DRC does not check the density rules, as each of its reports notes, so chip
integration must check density over the block (Integration notes, section Views). The IHP
reference has no layout, so its placement, routing, power, drop, DRC, LVS and whole-run timing
checks are not run. Its timing after synthesis, its proof and its stream check
are the project's own. The threshold faults are the 17 hand-made mutants that the bench caught in
release 1.1; none of them is an address decode mutant. The gate-level runs of the patched
testbench start from one random state only. The bench runs of the patched sources at 12.5 ns were
not run again for the derivative but for `first_spokes`.

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis,
place and route, simulation and equivalence), the `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its sky130hd platform, the sky130A and IHP SG13G2 kits under
`$PDK_ROOT`, KLayout, Verilator and Python 3. No package is fetched at build time.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, lock, design, bench with mutants and coverage, the patched sources, layout through global placement with the floorplan and scan check, equivalence of the placed netlist, early sign-off of the block, lock, design and bench of level `rsc_compact` with its floorplan through global placement, its floorplan check and its slot check with the bad copies, and the reference; it leaves out the derivative's routing and sign-off, which take longer than CI allows |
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
| `make signoff` | everything above from a clean checkout, then the sign-off runs of the block and the IHP reference and the hand-off views, then the compact derivative's layout and workload, the IHP reference of the patched RTL, the derivative's sign-off and its own checks (`RECORD=--record` writes the rows of `rsc` and `rsc_compact` in `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |
| `make metal-source` | the patched copies of the sources in `build/rsc_metal/source/`, from which the derivative is built |
| `make metal-reference` | the IHP reference of the patched RTL in `build/rsc_metal_ihp/`, its timing, proof and stream check against the derivative's routed netlist |
| `make metal-eco`, `make metal-signoff`, `make metal-bench` | release 1.5's change, as released at commit 6e43fc6 and out of `make signoff` and CI at the head: the reconnection of spares on the block's final layout routed on met1 to met3 with everything else held, the patched testbench at gate level on the result, and the sign-off run of level `rsc_metal` |
| `make metal-checks`, `make mask-list`, `make metal-stream-release`, `make metal-picture` | release 1.5's own checks, changed-mask list, record stream against release 1.4 and picture, also run at commit 6e43fc6 |
| `make compact-final`, `make compact-place` | the compact derivative's layout in `build/rsc_compact/` from the patched sources; any block target runs on the derivative as `make compact-<target>` |
| `make compact-signoff` | the sign-off run of level `rsc_compact` (`COMPACT_CHECKS` narrows it) |
| `make compact-checks` | the own checks on the derivative's layout: skew, workload activity and drop, utilization, scan shift, four-state check, spare report with its bad copy and bad branches, floorplan and slot checks with their bad copies, port registers against their pins with a bad copy, hand-off views, record stream against release 1.4's routed netlist |
| `make compact-check-floorplan-bad`, `make compact-unit-places-bad`, `make compact-spare-branch-bad` | the floorplan check, the unit report and the spare report on bad copies, each of which must fail |
| `make compact-pictures`, `make compact-power-sources` | `doc/layout_compact.png`, `doc/placement_compact.png` and `doc/congestion_compact.png`; `signoff/rsc_compact_power.toml`, the derivative's feed points |

`doc/layout_compact.png`, written by `make compact-pictures`, shows the compact derivative's routed
layout (run 23), `doc/placement_compact.png` its legalized placement, and
`doc/congestion_compact.png` the routing congestion of that placement.

`build/` holds every generated file and is never committed. `doc/layout.png` shows the routed
block of release 1.4 (run 17) and is written by `make picture` from the final layout;
`doc/layout_spares.png`, written by `make picture-spares`, shows the same layout with the spare
clusters highlighted, and `doc/layout_metal.png`, written by `make metal-picture`, release 1.5's
layout (run 18) with the change's nets and cells highlighted. The picture of release 1.1's ECO cells is in the release notes.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [doc/release.rst](doc/release.rst), the release notes of releases 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
