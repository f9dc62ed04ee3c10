# Radar scan converter, sky130hd

`rsc` is the radar scan converter block of an air traffic display processor. It takes radar video
spokes (1,024 a rotation, 1,024 range cells of 8 bits each), keeps the latest eight in eight
256x32 SRAM banks, and writes a 2,048 x 2,048 plan position indicator one pixel a clock: a
pipelined CORDIC maps each pixel back to range and azimuth, a peak engine takes the maximum of the
samples inside the pixel, a bilinear interpolator fills the pixels that fall between samples, and
a 512x32 hold bank keeps the running peak of the pixels near the origin that span more than eight
spokes. The block runs at 80 MHz on sky130hd, with nine SRAM macros in one row of a 5.6:1 outline.
The same RTL is synthesized for IHP SG13G2 as the reference.

![layout](doc/layout.png)

## Release 1.0

Release 1.0 is this commit. The block is signed off: `make signoff` on a clean checkout of commit
6012e56 (run 07 in [runs/index.rst](runs/index.rst), the release run) gave **SIGNOFF PASS** for
`rsc`, with the die-area goal and the record check judged, and `signoff run signoff/rsc.toml
--release` on the same build gave SIGNOFF PASS as well (30 checks passed). The project's own checks
passed in that run. The IHP reference passed every sign-off check that a netlist without a layout
can take and its own timing, equivalence and stream checks. Later commits change documents, the
wording of `signoff/pending`, and (b8f25dd) the sharing of code between the layout reader and the
hand-off scripts, which on the release build gives identical views, hand-off checks, skew and drop. The release note is [doc/release.rst](doc/release.rst).

## Targets and results

Figures from the release run. Timing is at ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold,
with extracted parasitics and 5% OCV. Figures that pass through the SRAMs rest on their
typical-only Liberty and are estimates.

| target (specification) | measured | check |
|---|---|---|
| core clock 80 MHz at ss, setup uncertainty 375 ps | setup WNS +0.660 ns func, +21.14 ns shift (20 MHz) | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.114 ns in both modes | sign-off slack |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | budgets as specified, port register skew 0.136 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer | sign-off crossings |
| outline about 5:1, long sides north and south | die 5,171.78 x 927.52 um (4,796,929 um2, 5.58:1), spoke pins north, pixel pins south | sign-off goals, own floorplan check |
| starting utilization 45%, fixed at RTL freeze | 44.97% (synthesized cells and macros over the frozen core), 49.1% placed | own floorplan and utilization checks |
| signals on met1 to met4, grid on met4 and met5 | as specified | sign-off routing, own floorplan check |
| static IR drop within 3% per rail (48 mV) | 8.10 mV (0.45%) sign-off; own check 6.71 mV VDD, 7.80 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns | 0.305 ns sign-off; own check 0.410 ns at ss | sign-off clocks, own check-skew |
| eight scan chains within 10% | 8 chains of 918 to 919 flops, shift passes on each | own floorplan and scan checks |
| one pixel a clock, 0.97 or more | pixel_rate 0.973 at 18 CORDIC iterations; 0.97352 at 13 and 0.97291 at 18 in the throughput run | bench workload, own throughput run |
| about 37,000 cells | 37,257 placed cells, 24,969 of them synthesized logic | sign-off placement, own cell origins |
| DRC, LVS, antennas | 0 markers, clean, 0 violations | sign-off drc, lvs, antenna |
| IHP reference at 80 MHz, slow 1.08 V 125 C | setup +3.288 ns on the delivered netlist as written | own reference timing |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,089 cycles on both netlists | own stream check |

## Status

Closed: every target above, at the release run. The bench catches 30 of 30 mutants and 19 of 20 in
control logic, with 99.5% of the RTL's lines and 98.8% of its branches covered. A run with leading
azimuth steps of 200 spokes compares 2.3 million records, including the pixel pairs that share a
hold slot, with the model. The hand-off views are checked against the layout and the sign-off run
(32 checks passed, 0 failed).

Open, each a row of `signoff/pending`:
- `mutant_tag_order`: control mutant 108 (the sequencer's tag counter inverted) survives. It hands
  out tags 1 and 3 in turn, no run has more than two jobs in flight, and the equivalence checker
  cannot prove a relabelling of the contexts.
- `gate_watch_scope`: the testbench's clock-gate watch judges the idle windows between cases only.
  It stands in a second bench, which the `--release` count does not credit, so there mutant 107 (the
  hold's stage 5 gate always on) survives as well, and control mutants read 18 of 20 (bar 14).
- `pixel_rate_aim`: the plan's aim of 0.98 is not shown by the bench's 0.973, which counts the first
  passes and the final drain.
- `ihp_sram_hold`, `ihp_tie_fanout`: the IHP reference misses hold at fast on 491 SRAM input pins
  (up to 0.263 ns) and 45 APB inputs (0.026 ns), and one tie cell drives about 7,200 reset pins.
  Both are left to an IHP layout.
- `trunk_drift`: the tree builder moves the clock trunk's buffers up to 500 um off the plan's line.

The IHP reference has no layout, so its placement, routing, power, drop, DRC, LVS and whole-run
timing checks are not run. Its timing after synthesis is the project's own reference timing check.

## Building and testing

The project needs the installed tools named in [tools/README.rst](tools/README.rst) (synthesis,
place and route, simulation and equivalence), the `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its sky130hd platform, the sky130A and IHP SG13G2 kits under
`$PDK_ROOT`, KLayout, Verilator and Python 3. No package is fetched at build time.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model checks, bench with mutants and coverage, layout through global placement with the floorplan and scan check, equivalence of the placed netlist, early sign-off of both levels |
| `make final` | RTL to the routed DEF and GDS in `build/rsc/final/` |
| `make check-layout` | own checks on the final layout: skew, drop per rail in mV, utilization |
| `make scan-check`, `make xcheck` | scan shift through every chain; four-state check of the control outputs |
| `make reference-netlist`, `make reference-timing` | the delivered IHP reference, and its timing at slow and fast |
| `make reference-equivalence`, `make stream-check` | the reference proved equal to the RTL; pixel streams of both netlists |
| `make bench-long` | the shared hold slot run and the throughput at 13 and 18 CORDIC iterations |
| `make cell-origins`, `make unit-paths` | placed cells by origin; setup paths between units |
| `make handoff`, `make handoff-reference` | hand-off views in `build/rsc/handoff/` with their checks; the reference's in `build/rsc_ihp/handoff/` |
| `make signoff` | everything above from a clean checkout, then the sign-off runs of both levels (`RECORD=--record` writes `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |

`build/` holds every generated file and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [doc/release.rst](doc/release.rst), the release note of release 1.0
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
