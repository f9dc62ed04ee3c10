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

Figures from the full sign-off of run 03 (commit 90dfc5f) and its rerun of six checks and the
drop on the same layout, with the project's own checks on that layout. Timing is at ss 1.60 V 100 C
for setup and ff 1.95 V -40 C for hold, with extracted parasitics and 5% OCV.

| target (specification) | measured | check |
|---|---|---|
| core clock 80 MHz at ss, setup uncertainty 375 ps | setup WNS +0.796 ns func, +21.2 ns shift (20 MHz) | sign-off slack |
| hold at ff, uncertainty 50 ps | +0.119 ns func, +0.109 ns shift | sign-off slack |
| spoke input 5.0 ns, pixel output 5.6 ns, APB 16 ns | constraints as specified, port skew 0.234 ns | sign-off sdc, clocks |
| APB clock 25 MHz, asynchronous | crossings through listed synchronizers | sign-off crossings |
| outline about 5:1, long sides north and south | die 5,171.78 x 927.52 um (5.58:1), spoke pins north, pixel pins south | own floorplan check |
| starting utilization 45% | core sized at 45%, 48.7% after placement | own floorplan and utilization checks |
| signals on met1 to met4, grid on met4 and met5 | as specified | sign-off routing, own floorplan check |
| static IR drop within 3% per rail (48 mV) | 8.27 mV sign-off; own check 6.95 mV VDD, 8.02 mV VSS | sign-off ir, own check-ir |
| core clock skew within 0.7 ns | 0.454 ns sign-off; own check 0.484 ns at ss | sign-off clocks, own check-skew |
| eight scan chains within 10% | 8 chains of 918 to 919 flops, shift passes on each | own floorplan and scan checks |
| one pixel a clock, 0.97 or more | pixel_rate 0.973 | bench workload |
| about 37,000 cells | 35,876 placed cells (CORDIC_ITERATIONS = 18) | sign-off placement |
| DRC and LVS | 0 markers, LVS clean | sign-off drc, lvs |
| IHP reference at 80 MHz, slow 1.08 V 125 C | +3.288 ns after design-rule buffering (-0.989 ns as written) | own reference timing |
| IHP stream equal to sky130's, under 50,000 cycles | 38,607 records in 41,105 cycles, equal on both netlists | own stream check |

## Status

Not signed off yet. Run 03 passed 23 sign-off checks in its full run; the seven that failed
(structure, crossings, electrical, sdc, equiv, rtl, record) failed on entries that the configuration
lacked, and the six that a rerun on the same layout could judge then passed. A full run on one
layout with every check passing, which is what signs the block off, is the next step.

Open items:
- The IHP reference's setup is judged after design-rule buffering of the reset synchronizer's
  test-mode bypass, which drives 420 reset pins; synthesis leaves that tree to layout. Its hold at
  the SRAM inputs (491 pins, worst -0.263 ns at fast) needs the hold buffers of an IHP layout.
- Three mutants survive the bench: an extra issue cycle for sweep candidates outside the near zone,
  an always-on clock gate at the hold's stage 5, and a reordering of context tags. None changes the
  pixel stream, so no port-level test can see them.
- The hand-off views written by `make handoff` are not yet checked against the layout.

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
| `make signoff` | everything above from a clean checkout, then the sign-off runs |
| `make synth KIT=ihp_sg13g2` | the IHP reference netlist |

`build/` holds every generated file and is never committed.

## Documents

- [doc/plan.rst](doc/plan.rst), the specification with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst), ports, registers and behaviour at the ports
- [doc/design_review.rst](doc/design_review.rst), the review findings and the tests that cover them
- [doc/integration.rst](doc/integration.rst), notes for chip integration
- [runs/index.rst](runs/index.rst), the table of layout runs and their records
