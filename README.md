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

Release 1.6 lays the block out again in release 1.4's outline, pins and pin order from the
patched sources, which hold release 1.5's register changes and mend a fault of every earlier
release that let the first walks after a core reset read banks outside their window. `ID` reads
0x52534303. The same sources are also laid out as a compact derivative, level `rsc_compact`, in a
die of 2,299.54 x 1,591.20 um for a slot of 2,400 x 1,600 um, with its eight spoke banks in two
rows facing a middle band.

![layout](doc/layout_patched.png)

![compact derivative](doc/layout_compact.png)

The block of release 1.6 (run 25) above, and the compact derivative (run 25) below, at the same
width of picture; the derivative's die is 2.25 times narrower.

## Sources and releases

The project's RTL, model, testbench and cases stay as released in 1.4, and the block `rsc` still
rebuilds release 1.4's layout to the bit of run 17. The changes since, release 1.5's registers
and release 1.6's window mend, are the patches in `eco/metal/`, applied to copies by `make
metal-source`. Both later levels are built from those copies.

Release 1.6 is level `rsc_metal`: the block's flow, floorplan values and hooks run again on the
patched sources (`make metal-final`, build folder `build/rsc_metal/`). Its sign-off holds the
ports, pin shapes, pin order and outline to release 1.4's routed DEF, so a chip floorplanned with
release 1.4 or 1.5 takes it without change to the floorplan, and its 36 spare clusters and eight
revision ties stand as in release 1.4. Each walk's context now carries the banks of spokes k-7 to
k (spokes 0 to k before spoke 7), and the window ANDs them into the spoke mask. Every cell is
placed again, so every mask is new. A change in metal of release 1.5 was not chosen: the mend
holds 32 context flops with their load enables and a term in each of the eight mask lanes, about
40 spare cells near the sequencer and the window, and the changed layout could not be proved
equal to the patched RTL without a second form of it (Radar scan converter plan, section Release
1.6).

Run 25 laid the level out at commit 1a2119f and gave **SIGNOFF PASS** (31 checks: lock, design,
bench, gate-level simulation, coverage, mutants, equivalence, crossings, structure, the frozen
outline and pins, timing in both modes at every corner, placement, routing, antenna, grid, power
within 130 mW, IR, DRC, LVS, the die-area goal and 17 faults, the 14 of release 1.5's change and
the 3 of the window mend, among them). The project's own checks on its layout passed (`make
metal-checks`: skew, drop per rail, utilization, scan shift, the four-state check, the spare report
with its bad copy, the floorplan check, the pins against release 1.4's DEF, the 33 hand-off checks
of its views, the gate-level runs of the patched testbench and the record stream of the twelve
locked runs, 519,094 records equal to release 1.4's routed netlist in order). The `first_spokes`
run passes at gate level on its routed netlist and fails on release 1.5's (record 448 of the case,
besides its ID).

Level `rsc_compact` lays the same sources out in the derivative's slot with its own floorplan
values (`flow/compact/config.mk`, `make compact-<target>`, build folder `build/rsc_compact/`). Its
specification is the section Compact derivative of the Radar scan converter plan, and its review
rows are C1 to C7 of the design review. The floorplan was taken after about thirty layouts judged
at placement and global route (run 21): the die of 3.659 mm2 lies within the slot by 100.46 um
east to west and 8.80 um north to south, against the goal of 3.80 mm2. Run 25 laid it out again
with revision 0x03 and gave **SIGNOFF PASS** (30 checks, the die-area goal and the 17 faults among
them), and its own checks passed (`make compact-checks`, 17 targets, the floorplan and slot checks
with their bad copies and the record stream among them).

The release run of release 1.6 (run 26) is `make signoff THREADS=8 RECORD=--record` on a clean
checkout of commit 1a2119f with an empty build folder. It rebuilt block `rsc` to the bit of run 17
and both patched levels to the bit of run 25, gave **SIGNOFF PASS** for all three with rows equal
to run 25's, and passed the own checks, the hand-off checks of every layout's views and the
checks of both IHP references. `--release` runs of `rsc_metal` and `rsc_compact` on the same
layouts gave **SIGNOFF PASS** (32 and 31 checks, mutant 107 left as the `gate_watch_scope` row
says). Release 1.6 is declared with them.

Release 1.5, metal revision 0x02 of release 1.4, was made in metal alone on release 1.4's routed
layout: a COUNTER_CLEAR write also clears SPOKE_ERRORS, SHORT_SPOKES and the sticky STATUS bit 5,
`header_held`. It keeps the fault of the first walks' window (release notes, Release 1.5, section
Known fault), which release 1.6 mends. Its change in metal (`flow/metal_eco.tcl`, the mask list
and its picture) stays in the tree outside the build and CI, and runs as released at commit
6e43fc6, which rebuilds release 1.5 to the bit of run 18.

Releases 1.0 to 1.6 are rebuilt by checking out commit 6012e56, f9431af (records to a19bb82),
ebfb12b, 6064e61, 904380d, 725f21f or 1a2119f and running `make signoff` with the build folder
empty.
Release 1.1 added the video threshold (`THRESHOLD` at 0x024 and STATUS bit 4) to release 1.0 as a
functional ECO, later folded into the main sources, release 1.2 gated each SRAM port's clock by
its chip select and rebuilt the clock tree for power, release 1.3 raised the clock to 100 MHz, and
release 1.4 laid release 1.3 out again with 36 clusters of spare cells (684 cells within 350 um
of every standard cell) and a metal revision in `ID` bits 7:0 as a base for metal-only changes.
Each was signed off with `--release` passing. The release notes, [doc/release.rst](doc/release.rst),
keep every release's history and figures.

| figure | release 1.6 block (run 25) | compact derivative (run 25) |
|---|---|---|
| die | 5,171.78 x 927.52 um, 4.797 mm2 | 2,299.54 x 1,591.20 um, 3.659 mm2 |
| utilization, placed (cells, taps, macros over the core) | 49.6% | 64.1% |
| wire length | 3.132 m | 2.503 m |
| setup at ss, hold at ff | +0.448 ns, +0.111 ns | +0.686 ns, +0.110 ns |
| clock skew (sign-off), own check at ss | 0.422 ns, 0.416 ns | 0.596 ns, 0.571 ns |
| power on the workload, clock tree | 125.85 mW, 17.66 mW | 128.67 mW, 21.91 mW |
| IR drop (sign-off), own check VDD and VSS | 7.36 mV, 8.50 and 9.87 mV | 5.28 mV, 8.54 and 8.36 mV |
| placed cells | 40,874 | 40,836 |
| layout flow, synthesis to final report on 8 threads | 2 min 23 s | 2 min 19 s |

## Targets and results

Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted parasitics and
5% OCV. Figures that pass through the SRAMs rest on their typical-only Liberty and are estimates.
Both columns come from run 25, at 100 MHz. Release 1.5's and release 1.4's figures are in the
release notes.

| target (specification) | release 1.6 block (run 25) | compact derivative (run 25) | check |
|---|---|---|---|
| core clock at ss, 10.0 ns, setup uncertainty 375 ps | +0.448 ns func, +21.72 ns shift | +0.686 ns func, +21.63 ns shift | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.111 ns | +0.110 ns | sign-off slack |
| power on the workload at 100 MHz, at most 130 mW | 125.85 mW: SRAMs 78.15, clock tree 17.66, registers 18.06, logic 11.98 | 128.67 mW: SRAMs 78.15, clock tree 21.91, registers 18.02, logic 10.59 | sign-off power, goal |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | as specified, port register skew 0.181 ns | as specified, port register skew 0.226 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer | every crossing through a listed synchronizer | sign-off crossings |
| outline, pins and pin order | release 1.4's, held by sign-off's frozen check and the own pin comparison | its own die in the 2,400 x 1,600 um slot (margins 100.46 and 8.80 um), release 1.4's pins in their order on each edge | sign-off frozen; own compare-pins, slot and floorplan checks |
| die area: the block's 4.797 mm2, at most 3.80 mm2 for the derivative | 4.797 mm2 | 3.659 mm2 | sign-off goals |
| starting utilization, fixed at RTL freeze: 45% for the block, 60% for the derivative | 45.34%, 49.6% placed | 59.14%, 64.1% placed | own utilization check |
| signals on met1 to met4, grid on met4 and met5 | as specified | as specified | sign-off routing |
| static IR drop within 3% per rail (48 mV), SRAMs at 7.5 and 11.25 mW | 7.36 mV sign-off; own 8.50 mV VDD, 9.87 mV VSS | 5.28 mV sign-off; own 8.54 mV VDD, 8.36 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns; at least 50 ps of margin at ss | 0.422 ns sign-off; own 0.416 ns at ss (limit 0.65), 0.250 at tt, 0.165 at ff | 0.596 ns sign-off; own 0.571 ns at ss (limit 0.65) | own check-skew; sign-off clocks |
| clock slew at most 150 ps at tt | 125 ps | 129 ps | sign-off clocks |
| eight scan chains within 10%, shift through every flop | 936 and 937 flops, shift through every chain | 935 and 936 flops, shift through every chain | own scan check |
| spare cells within 350 um of every standard cell, two or more clusters a unit | 36 clusters, 684 cells, none used; farthest cell 343.8 um, 95th percentile 276.0 um | 31 clusters, 620 cells, none used; farthest cell 334.0 um, 95th percentile 269.3 um | own spare report |
| metal revision in `ID` bits 7:0 | 0x03 from eight tie cells | 0x03 from eight tie cells | own spare report; bench |
| first walks after a core reset read only their window (plan, Per-pixel results) | met; the `first_spokes` run on RTL and at gate level, and 3 faults | met; the `first_spokes` run and 3 faults | bench, metal-bench; sign-off faults |
| one pixel a clock, 0.97 or more, on the bench workload (16 spokes at azimuths 100 to 115 offered back to back, SCALE 256, THRESHOLD 32, `pix_ready` high, counted from a COUNTER_CLEAR before the first spoke) | 0.973 (41,256 cycles at 10 ns) | 0.973 (41,256 cycles at 10 ns) | bench workload |
| about 37,000 cells | 40,874 placed cells, 684 of them spares | 40,836 placed cells, 620 of them spares | sign-off placement |
| faults | 14 of release 1.5's change and 3 of the window mend, each failing its named bench run | the same 17 | sign-off faults |
| DRC, LVS, antennas | 0 markers with density not checked, clean, 0 violations | 0 markers with density not checked, clean, 0 violations | sign-off drc, lvs, antenna |
| record stream equal to the earlier release | 519,094 records of the twelve locked runs equal to release 1.4's routed netlist, in order | the same | own metal-stream-release, compact-stream-release |
| IHP reference at 80 MHz, slow 1.08 V 125 C | +3.495 ns from the patched RTL (35,251 cells) | the same reference | own reference timing |
| IHP reference equal to the RTL | proved equal to the patched RTL | the same | own reference equivalence |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,147 cycles against the block's routed netlist | not compared | own stream check |

## Status

Closed at run 25 for release 1.6, on the layouts of commit 1a2119f: every target in both
columns above, the first walks' window among them, with sign-off passing on both levels and the
project's own checks on both layouts. Release 1.6 is declared at the release run of commit 1a2119f (run 26). The bench catches every mutant of the
sign-off draw (30 of 30, control logic 20 of 20 with the second bench, 19 of 20 on the main bench
alone, which the `--release` runs count), covers 99.5% of the patched RTL's lines and 98.9% of
its branches, and the 17 faults of each level fail their named bench runs. Block `rsc` rebuilds
release 1.4 to the bit and passes its own sign-off, with its 21 faults.

Open:
- The compact derivative's power (128.67 mW) misses the plan's aim of release 1.5's 125.64 mW,
  within the 130 mW goal, since its clock tree reaches the two bands and strips through the
  channels with more gate copies and delay cells than the row (21.91 mW against 17.66 mW).
- The first walks' window rests on the bench's `first_spokes` run, the gate-level run and three
  faults; it has no formal property.
- No mask list compares release 1.6 with another layout, since every mask is new. The integration
  notes give the derivative's mask set from its GDS.
- The design files of `rsc_metal` and `rsc_compact` name the patched sources under
  `build/rsc_metal/source`, since sign-off takes no variables in a design file, so a run in
  another build folder needs `build` to point there.
- Setup and skew vary from layout to layout by more than their margins (run 15: own skew at ss
  0.540 to 0.691 ns, setup +0.431 to +0.669 ns; the derivative's setup +0.33 to +0.69 ns over runs
  21 to 25); each released layout is repeatable, but a change upstream of it can land on either
  side.
- `gate_watch_scope`: the testbench's clock-gate watch judges the idle windows between cases only.
  It stands in a second bench, which the `--release` count does not credit, and an SRAM port gate
  held on, which only the watch catches, has no fault entry.
- `pixel_rate_aim`: the plan's aim of 0.98 is not shown by the bench's 0.973, which counts the first
  passes and the final drain.
- `ihp_sram_hold`, `ihp_tie_fanout`: the IHP reference misses hold at fast on 489 of its 500 timed
  SRAM input pins (up to 0.263 ns) and 46 other endpoints, and one tie cell drives the reset pins
  of the flops without reset. Both are left to an IHP layout.
- Release 1.3's interpolator and packer registers that moved or were added rest on simulation, not
  on a proof against release 1.2's RTL; later releases change neither.
- Synthesis times plain flip-flops that the layout swaps for scan flops, so its slack estimate is
  optimistic; no synthesis margin was added for it.

Not run: sign-off's DRC does not check the density rules, as each of its reports notes, so chip
integration must check density over the block (Integration notes, section Views). The IHP
reference has no layout, so its placement, routing, power, drop, DRC, LVS and whole-run timing
checks are not run. Its timing after synthesis, its proof and its stream check are the project's
own. The threshold faults are the 17 hand-made mutants that the bench caught in release 1.1; none
of them is an address decode mutant. The gate-level runs of the patched testbench start from one
random state only. The bench runs of the patched sources at 12.5 ns were not run for release 1.6,
but for `first_spokes` in run 23.

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis,
place and route, simulation and equivalence), the `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its sky130hd platform, the sky130A and IHP SG13G2 kits under
`$PDK_ROOT`, KLayout, Verilator and Python 3. No package is fetched at build time.

| command | what it does |
|---|---|
| `make ci` | the test command: model checks, lock, design, bench with mutants and coverage, the patched sources, layout through global placement with the floorplan and scan check, equivalence of the placed netlist, early sign-off of the block, lock, design and bench of levels `rsc_metal` and `rsc_compact` with their placements and early sign-off, the derivative's floorplan check and its slot check with the bad copies, and the reference; it leaves out the routing and sign-off of the patched levels, which take longer than CI allows |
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
| `make signoff` | everything above from a clean checkout, then the sign-off runs of the block and the IHP reference and the hand-off views, then release 1.6's layout, the IHP reference of the patched RTL, its sign-off and own checks, and the compact derivative's layout, sign-off and own checks (`RECORD=--record` writes the rows of all three levels in `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |
| `make metal-source` | the patched copies of the sources in `build/rsc_metal/source/`, from which release 1.6 and the derivative are built |
| `make metal-final`, `make metal-place` | release 1.6's layout in `build/rsc_metal/` from the patched sources; any block target runs on it as `make metal-<target>` |
| `make metal-signoff`, `make metal-checks` | the sign-off run of level `rsc_metal` (`METAL_CHECKS` narrows it), and the own checks on its layout: skew, workload activity and drop, utilization, scan shift, four-state check, spare report with its bad copy, floorplan check, pins against release 1.4's DEF, hand-off views, the gate-level runs of the patched testbench (`make metal-bench`) and the record stream against release 1.4's routed netlist |
| `make metal-reference` | the IHP reference of the patched RTL in `build/rsc_metal_ihp/`, its timing, proof and stream check against release 1.6's routed netlist |
| `make metal-picture` | `doc/layout_patched.png`, release 1.6's routed layout |
| `make compact-final`, `make compact-place` | the compact derivative's layout in `build/rsc_compact/` from the patched sources; any block target runs on the derivative as `make compact-<target>` |
| `make compact-signoff` | the sign-off run of level `rsc_compact` (`COMPACT_CHECKS` narrows it) |
| `make compact-checks` | the own checks on the derivative's layout: skew, workload activity and drop, utilization, scan shift, four-state check, spare report with its bad copy and bad branches, floorplan and slot checks with their bad copies, port registers against their pins with a bad copy, hand-off views, record stream against release 1.4's routed netlist |
| `make compact-check-floorplan-bad`, `make compact-unit-places-bad`, `make compact-spare-branch-bad` | the floorplan check, the unit report and the spare report on bad copies, each of which must fail |
| `make compact-pictures`, `make compact-power-sources` | `doc/layout_compact.png`, `doc/placement_compact.png` and `doc/congestion_compact.png`; `signoff/rsc_compact_power.toml`, the derivative's feed points |

`doc/layout_patched.png`, written by `make metal-picture`, shows release 1.6's routed layout (run
25), and `doc/layout_compact.png`, written by `make compact-pictures`, the compact derivative's
(run 25), with `doc/placement_compact.png` its legalized placement and
`doc/congestion_compact.png` the routing congestion of that placement.

`build/` holds every generated file and is never committed. `doc/layout.png` shows the routed
block of release 1.4 (run 17) and is written by `make picture` from the final layout;
`doc/layout_spares.png`, written by `make picture-spares`, shows the same layout with the spare
clusters highlighted. `doc/layout_metal.png` shows release 1.5's layout (run 18) with its change's
nets and cells highlighted, written by `make metal-picture` at commit 6e43fc6. The picture of
release 1.1's ECO cells is in the release notes.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [doc/release.rst](doc/release.rst), the release notes of releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
