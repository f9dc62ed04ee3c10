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

## Targets and results

Figures from `make signoff` on a clean checkout of commit 3e44e5f (run 05 in
[runs/index.rst](runs/index.rst)), which ended in **SIGNOFF PASS** for `rsc`. Timing is at
ss 1.60 V 100 C for setup and ff 1.95 V -40 C for hold, with extracted parasitics and 5% OCV.
Figures that pass through the SRAMs rest on their typical-only Liberty and are estimates.

| target (specification) | measured | check |
|---|---|---|
| core clock 80 MHz at ss, setup uncertainty 375 ps | setup WNS +0.660 ns func, +21.14 ns shift (20 MHz) | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.114 ns in both modes | sign-off slack |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | budgets as specified, port register skew 0.136 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | every crossing through a listed synchronizer | sign-off crossings |
| outline about 5:1, long sides north and south | die 5,171.78 x 927.52 um (5.58:1), spoke pins north, pixel pins south | own floorplan check |
| starting utilization 45%, fixed at RTL freeze | core sized at 45% and frozen, 49.1% after placement | own floorplan and utilization checks |
| signals on met1 to met4, grid on met4 and met5 | as specified | sign-off routing, own floorplan check |
| static IR drop within 3% per rail (48 mV) | 8.10 mV (0.45%) sign-off; own check 6.71 mV VDD, 7.80 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns | 0.305 ns sign-off; own check 0.410 ns at ss | sign-off clocks, own check-skew |
| eight scan chains within 10% | 8 chains of 918 to 919 flops, shift passes on each | own floorplan and scan checks |
| one pixel a clock, 0.97 or more | pixel_rate 0.973 | bench workload |
| about 37,000 cells | 37,257 placed cells (CORDIC_ITERATIONS = 18) | sign-off placement |
| DRC, LVS, antennas | 0 markers, clean, 0 violations | sign-off drc, lvs, antenna |
| IHP reference at 80 MHz, slow 1.08 V 125 C | +3.288 ns after design-rule buffering (-0.989 ns as written) | own reference timing |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,105 cycles on both netlists | own stream check |

## Status

Signed off: `make signoff` on commit 3e44e5f gave SIGNOFF PASS for `rsc` (29 checks, with frozen,
rebuilt, levels and faults not applicable), and the project's own checks passed: scan shift through
all eight chains, the four-state check of the control outputs, skew, drop and utilization, the IHP
reference timing and the stream check. The IHP reference passed the sign-off checks that a
synthesized netlist can have (lock, design, bench, coverage, mutants, size, and its constraints in
the early run). The RTL is frozen at commit 90dfc5f and the outline with it.

Open items:
- The IHP reference's setup is judged after design-rule buffering of the reset synchronizer's
  test-mode bypass, which drives 420 reset pins; synthesis leaves that tree to layout. Its hold at
  the SRAM inputs (491 pins, worst -0.263 ns at fast) needs the hold buffers of an IHP layout.
- Three mutants survive the bench: an extra issue cycle for sweep candidates outside the near zone,
  an always-on clock gate at the hold's stage 5, and a reordering of context tags. None changes the
  pixel stream or any port.
- A near-zone pass with a step of 186 spokes or more is checked by the model and by the long
  rotation run for coverage only; no run checks the value of the pixel pair that shares a slot there.
- The bench's pixel_rate of 0.973 counts the first passes and the final drain; the walker alone
  issues 0.985 records a busy cycle, so the 0.98 aim is shown only outside the bench.
- The hand-off views from `make handoff` are written but not checked against the layout.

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
| `make reference-timing`, `make stream-check` | IHP reference timing after synthesis; pixel streams of both netlists |
| `make handoff` | hand-off views in `build/rsc/handoff/`: GDS, LEF, Liberty and SPEF by corner, netlist, SDC |
| `make signoff` | everything above from a clean checkout, then the sign-off runs (`RECORD=--record` writes `runs/signoff.csv`) |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |

`build/` holds every generated file and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
