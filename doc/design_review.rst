=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases through it, in ordinary
operation, at its limits, under errors and mode changes, and against its budgets. Rows R1 to R11 are
the findings of that review. Rows P1 to P8 were found afterwards by working further cases through
the plan. Rows E1 to E5 are the findings of the review of release 1.1, the video threshold made as a
functional change of the routed block, whose plan was read against the requirements, the released
specification and the RTL. Each fix is now part of the Radar scan converter plan or the Radar scan
converter interface. The second table, under Release 1.2 plan, holds the findings of the review of
release 1.2, power recovery, whose plan was read against the requirements, the released RTL, the
SRAM Liberty and sign-off's workload activity. Its ids P1 to P5 are its own and are cited with the
table's heading. The third table, under Release 1.3 plan, holds the findings of the review of
release 1.3, the 100 MHz grade, whose plan was read against the requirements, the released
specification, interface, constraints and RTL, and the run records. The fourth, under Release 1.4
plan, holds those of release 1.4, the base for metal-only changes, whose plan was read against
the requirements, the released specification and interface, the flow's configuration, the
testbench and the run records. The fifth, under Release 1.5 plan, holds those of release 1.5,
metal revision 0x02 of release 1.4, whose plan was read against the requirements, the release 1.4
base as built (the writer, the register file, the trial's stage and its record) and the kit's
antenna rules. The sixth, under Release 1.6 plan, holds those of release 1.6, the compact
derivative ``rsc_compact``, whose plan was read against the requirements, the 5:1 block's
floorplan, pins, power grid and clock tree as released and the outlines of the SRAM macros. A
serious fault gives wrong pictures in normal use or misses a
target, a moderate one does so only in a corner case or has a known fix outside the RTL, and a
minor one is an error in the plan's figures or drawings.

A test marked planned has not yet landed. Bench runs are named as the testbench names them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The writer took spoke k+1 only after walk k had read its last word, and walk k+1 needs
       spoke k+1. With spokes back to back each spoke cost 3,217 pixels plus 257 write cycles plus
       the drain, a rate of about 0.91 (45 ms a rotation).
     - serious
     - The walk runs outward and frees the bank of spoke k-7 once past the release row, row 40 for
       consecutive azimuths. The write of spoke k+1 overlaps walk k.
     - workload bench run at the default 18 iterations, ``pixel_rate`` 0.973 against at least
       0.97. The throughput run outside the bench builds the workload at 13 and at 18 iterations
       and requires 0.97 and rates within 0.001 of each other, 0.9735 against 0.9729. The
       azimuth, late_spoke and near_zone bench runs hold the busy cycles of each lone pass to the
       count that the interface gives, one cycle per candidate
   * - R2
     - Pixels between radius 20.4 and 28.8 near the diagonals span up to 11.2 spokes, but were
       handled with the eight-spoke window. Pixel (14.5, 14.5) in wedge 132 missed the sample of
       spoke 124 at range 20.5, which lies 0.14 pixel inside its square.
     - serious
     - The near zone is every pixel whose span exceeds eight spokes, 2,136 pixels. A pixel and its
       reflection share a slot in a 50 x 25 half box of 1,250 slots.
     - near_zone bench run, one bright sample inside pixels at radius 20 to 30 at scale 1, and
       samples out to radius 30 at scales 1/4 and 5/2
   * - R3
     - Cells past 1,023 wrapped. At scale 5/2 a pixel 1,000 pixels out read word 625 mod 256 = 113.
       At scale 1 a rim pixel's word w+1 = 256 read word 0, so the main bang showed round the rim.
     - serious
     - Cell indices carry 12 bits, and cells at or past 1,024 or past the bank's valid words are
       masked. A pixel with no data is written with amplitude 0.
     - rim bench run. At scale 5/2 with a target at cell 452 no pixel beyond 409.6 pixels is lit,
       and at scale 1 with only cell 0 lit the rim reads 0
   * - R4
     - The four-cell window started at the first inside cell and could miss the interpolator's
       lower cell. At scale 1 pixel (700.5, 40.5) needs cells 701 and 702, but the window held 702
       to 705.
     - serious
     - The window starts at the lower of the first inside cell and the interpolator's lower cell.
     - ramp_scales bench run, a range ramp at scales 1/4, 1/2, 1 and 5/2 against the model
   * - R5
     - Below scale 1 many near-zone pixels hold no range sample. At scale 1/4 pixel (10.5, 0.5)
       spans 16 spokes and cells 2.50 to 2.76, and the hold merged empty masks.
     - serious
     - A pixel with no sample is handled as a far-zone pixel wherever it lies. The walk covers the
       whole disc and interpolates such near-zone pixels, which never enter the hold.
     - ramp_scales bench run, ramps at scales 1/4 and 1/2 against the model
   * - R6
     - Start, merge and emit failed on a reversed azimuth and after reset. Azimuths 198, 200, 199,
       201 restarted pixel Q and emitted it again with only the peak of spoke 199. After reset the
       old azimuth was a reset value, and unwritten SRAM bytes were merged.
     - moderate
     - Decisions use a leading azimuth that moves only forward, by 1 to 511 spokes, and is invalid
       after reset. A spoke behind it only merges, and the first pass after reset only starts.
     - late_spoke bench run, azimuths 198, 200, 199, 201 with a target in the span of pixel
       (1044, 1016). reset_core bench run and the four-state simulation, a core reset followed by
       a spoke at azimuth 5. The hold_jumps run outside the bench moves the leading azimuth
       forward by 197 to 311 spokes
   * - R7
     - An APB reset just after the request reached the core's first synchronizer flop cleared the
       held address and data while the core still saw the request, so the core could write mixed
       data to a mixed address.
     - moderate
     - The held address, data and direction are not on ``presetn``, and the minimum ``presetn``
       covers the core's synchronizer plus one cycle.
     - reset_apb bench run, ``presetn`` at each ``clk`` cycle 0 to 23 after the request rises, at
       two phases. The target holds its old or new value and nothing else changes
   * - R8
     - The IHP macros' input hold, 0.80 ns on addresses and up to 1.03 ns on data and mask at
       slow, exceeds a flop's clock-to-output of 0.29 ns, so the synthesized reference misses hold
       at every macro input.
     - moderate
     - None in the RTL. Setup at slow is the reference's requirement, and hold at these pins needs
       buffers at placement. The reference's timing report lists the pins, and the port record
       carries them for an IHP layout.
     - the reference's post-synthesis timing report, with min-delay checks on every macro pin.
       491 of the 500 timed SRAM input pins miss hold at fast by up to 0.263 ns on the delivered
       reference (run 07)
   * - R9
     - The IR budget was taken as 3% of 1.80 V (54 mV), while the slow corner's supply is 1.60 V
       (48 mV).
     - moderate
     - The grid is sized for 48 mV, so 3% holds at either supply. Sign-off measures at the typical
       corner.
     - the sign-off drop on the layout of run 03, 8.27 mV (0.46%) on the worse rail against
       48 mV, and the own drop check per rail, 6.95 mV on VDD and 8.02 mV on VSS
   * - R10
     - Under MX four of the eight port-1 address pins of a spoke bank, and two of the nine of the
       hold bank, lie on the north edge, not on the channel side.
     - minor
     - The floorplan states the real pin sides, and those bits run up the channel within their
       cycle.
     - floorplan check script (planned), which reports each macro pin's side, and the placed timing
   * - R11
     - The IHP 512x32 clock-to-output at slow is 6.45 to 6.86 ns, not 5.3 ns.
     - minor
     - Figure corrected. The near-zone read still has about 4.5 ns to spare.
     - the reference's post-synthesis timing report, 6.885 ns at slow
   * - P1
     - A spoke that arrived after its successor opened a backward wedge nearly the whole disc wide,
       which rewrote most of the picture from the wrong spokes and held off the input for a
       rotation's time.
     - serious
     - The wedge [E, a(k-3)) is walked only when a(k-3) is 1 to 511 spokes ahead of the last wedge
       end E.
     - late_spoke bench run, with spokes one and up to 87 azimuths behind the leading one
   * - P2
     - A range-scale change merged hold bytes stored under the old scale into near-zone pixels
       under the new one.
     - moderate
     - The scale applies only between spokes with the pipeline empty, and the leading azimuth then
       becomes invalid.
     - scale_change bench run, with one change written while a wedge is walked
   * - P3
     - Near-zone pixels inside an azimuth gap were never written, because no spoke's pass reached
       them and the walk left them to the hold.
     - moderate
     - The walk interpolates near-zone pixels whose span holds neither boundary of the wedge.
     - azimuth bench run, with gaps of 8 and 6 spokes
   * - P4
     - Reflected pixels share a hold slot. On a step of the leading azimuth of 186 spokes or more,
       the new ray's start overwrote the slot of a reflection that was still open.
     - moderate
     - The pass visits the pixels that hold the old leading azimuth in a first sweep, before the
       new ray's sweep. A late spoke merges only into pixels that also hold the leading azimuth.
     - model check script, and the hold_jumps run outside the bench (``make bench-hold-jumps``, part
       of ``make signoff``), since a step of 186 spokes
       walks a wedge of about 600,000 pixels. Its leading azimuth jumps from 280 to 480 and from
       790 to 990, every cell out to radius 40 carries an echo, and each of the four pixels next
       to the origin is emitted before its reflection starts in the shared slot. All 2,303,465
       records equal the model's
   * - P5
     - Azimuth zero, its direction and the sense of y were not defined, so the model and the RTL
       could agree with each other on a rotated or mirrored picture.
     - moderate
     - Azimuth 0 is north, azimuth grows clockwise, and rows count southward. A worked echo is
       given.
     - the worked example in the model check script
   * - P6
     - A core reset during an APB read could end the read without error and with a reset default
       as its data.
     - moderate
     - The read data comes from a core register that is not on ``rst_n`` and changes only when an
       access is served.
     - reset_core bench run
   * - P7
     - The pass swept rows 0 to 20, but the near zone reaches row 24 of a frame about 22 degrees
       off its axis, for example the pixel at X = 21, Y = 49 at radius 26.6. Over a rotation 3,540
       holdings in rows 21 to 24 were not visited, and those pixels were not emitted.
     - serious
     - Sweeps cover rows 0 to 24.
     - model check script, near-zone and pass candidate checks
   * - P8
     - With four fraction bits the CORDIC's angle was off by as much as 5 spokes next to the origin,
       and by 0.3 spoke at X = 37, Y = 41. That pixel was taken to hold azimuth 124, which its
       square does not reach, and lay outside the candidates of the pass from 124 to 128, so it was
       not emitted. The worked echo also lit three pixels instead of one.
     - moderate
     - The CORDIC carries eight guard bits, with x and y 22 bits wide.
     - model check script, pass candidate check and worked example
   * - E1
     - Each activation of a new threshold drains the pipeline, about N + 36 = 54 cycles. The
       release 1.0 workload has about 120 busy cycles to spare over ``pixel_rate`` 0.97, so writes
       of 1, 255 and 0 during it give about 0.969 and miss the goal.
     - moderate
     - The workload writes THRESHOLD once, before the counters are cleared and the first spoke
       arrives, which costs no drain. Changes during traffic are short runs of their own, and the
       interface states that each activation during traffic costs one drain.
     - ``pixel_rate`` of the patched workload in the bench check of sign-off level
       ``rsc_threshold``: 0.973, with the same busy count as release 1.0's workload (run 08). The
       ``threshold_change`` run checks the drain of each write during traffic (52 cycles a write)
   * - E2
     - The plan said that release 1.1 at threshold 0 behaves exactly as release 1.0, which is
       false at 0x024. The bench's register check writes 1 and 0xFFFFFFFF to 0x024 and expects an
       error. On release 1.1 both writes are taken, 0xFF becomes active at the next spoke, and
       every later record below 255 mismatches.
     - moderate
     - The interface states that the register map differs at 0x024 and in STATUS bit 4. The test
       patch takes 0x024 out of the bench's undefined addresses and checks the new register and
       bit.
     - register check of the patched testbench, in the ``reset_both`` run: 0x030 is probed as
       undefined, THRESHOLD's reset value, read-back and bits 31:8 and STATUS bit 4 are checked
       (run 08)
   * - E3
     - The ECO stage of release 1.0 repairs setup with the default moves and locks only unchanged
       cells before legalization. Removing a buffer, upsizing a start cell or a legalization shift
       of one fails the frozen placement.
     - moderate
     - Every start cell is locked before repair, and repair only adds buffers on changed nets. Any
       remaining change is listed as an exception of the frozen placement with its reason.
     - frozen check of sign-off level ``rsc_threshold``: passed with 0 cells moved, removed or
       resized (run 08). The ECO stage locks every start cell through repair and legalization and
       fails if one moved
   * - E4
     - The equivalence check compares the ECO netlist with a fresh synthesis of the patched RTL.
       On release 1.0 the interpolator's lower-cell cone left 94 points undecided between
       differently built netlists (run 03), and in that check an undecided point fails.
     - moderate
     - The equivalence is run early, and synthesis keeps the structure of the unchanged modules if
       undecided points appear.
     - equiv and rtl checks of sign-off level ``rsc_threshold``, first run on the first ECO layout
       before the rest of sign-off: equiv decided every point with the synthesis unchanged, rtl
       left 96 of 22,698 points to random cycles as in release 1.0 (run 08)
   * - E5
     - The plan put the compare on two lanes where records enter the output FIFO, beside the
       ``pix_`` pins. The FIFO takes one record a cycle on one lane and sits about 1.5 mm east of
       the pins. The plan also called the path from the register to the output quasi-static,
       which a write at any time makes false, and a write served in the activation cycle could
       leave a stale pending bit.
     - minor
     - The compare sits in the output packer on the two amplitude fields in front of
       ``pix_data[7:0]`` and ``pix_data[39:32]``, beside the register of the active value. That
       register loads from the pending copy at the activation, a write in the activation cycle
       stays pending, and the path is single-cycle with no exception.
     - the ``threshold_cycle`` test, in the ``rim`` run, which times its write into the
       activation cycle from STATUS reads and checks that STATUS bit 4 stays set, and the slack
       check of sign-off level ``rsc_threshold``: +0.656 ns setup at ss and +0.111 ns hold at ff,
       with every new path single-cycle and no exception (run 08)


Release 1.2 plan
================

Two findings were serious, and the plan of release 1.2 was fixed before any work on it. Each row
names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The plan gated a spoke bank's port 0 as a write port, but port 0 also reads word w+1 during
       walks. A far-zone pixel whose window starts at cell 703 (word 175, offset 3) needs word 176
       from port 0 while no write is under way. With the gate shut, cells 704 to 706 come from a
       stale or unknown ``dout0``, and the ramp_scales case fails.
     - serious
     - Each port's clock is gated by that port's own chip select, port 0 of a spoke bank by
       ``write_enable | high_enable_0``.
     - the sign-off fault ``sram_spoke_port0_gate_off``, caught by the bench in the ramp_scales run,
       with one fault for each other port's gate held off (every whole run, from run 11). A gate
       held on passes all twelve bench runs and is caught only by the idle watch of the
       testbench's gate cells, which stands in a second bench of the same top. Sign-off names no
       item of that bench that a fault could cite, so that case has no fault entry; it was run
       once outside the repository, and the watch reported an edge while the block was idle
   * - P2
     - The first target of 105 mW did not follow from the gating rule then adopted. Running the
       read ports whenever the window reads saves about 5.6 mW, to about 118.5 mW, because the
       pipeline is busy in 96.6% of the workload. Gating every port by its own chip select saves
       about 23.6 mW, and the per-bank enables already exist in the cycle before the SRAM edge.
     - serious
     - Gating by chip select is the baseline, and the target is 100 mW.
     - the ``power_mw`` goal of at most 100 mW in the block's sign-off configuration, on the
       workload: 99.19 mW (run 11)
   * - P3
     - The baseline priced all 18 SRAM ports at 9.59 pJ per edge, but a 512x32 port costs
       13.81 pJ. The SRAM clock part is 86.19 - 57 = 29.2 mW, and the parts did not add up to
       124.0 mW.
     - minor
     - The baseline table gives 29.2 mW.
     - the power by part in the records of runs 10 and 11, 62.56 mW for the SRAMs with 57.0 of it
       fixed
   * - P4
     - The plan expected a shorter tree to remove most of the 96 port delay cells. The port
       budgets count from the mean clock arrival, so latency cancels at the port registers, and
       port hold binds at ff, where a cut of 0.6 ns at ss changes the needed delay by about
       0.02 ns.
     - minor
     - The claim and its credit are dropped.
     - the cell-origin breakdown of the new layout, ``make cell-origins``: 224 port buffers, 99 of
       them delay cells (run 11)
   * - P5
     - Trunk buffers fixed before the tree mean a tree built from a list of clock nets, which does
       not balance gated branches against free ones. Each SRAM clock pin would sit one gate delay,
       about 0.3 ns at ss, behind the free registers on its tap, which costs skew, and hold at the
       SRAM inputs at ff.
     - minor
     - Every gated net is listed, and gated and free branches are balanced by construction, with
       each branch's delay per level in the plan.
     - sign-off's clocks and slack checks, and the project's skew check over all registers and
       macro clock pins: 0.646 ns at ss, SRAM clock pins 2.76 to 2.95 ns against the registers'
       2.60 to 3.17 ns in the estimate, SRAM input hold at ff +0.163 ns (run 11)


Release 1.3 plan
================

Four findings were serious, and the plan of release 1.3 was fixed before any work on it. The
results are those of the release run of release 1.3 (run 14) unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The plan gave the ``pix_`` outputs 4.025 ns from the clock port with 2.9 ns of insertion
       inside it, and asked for an early clock tap for the output registers. The ports are timed
       from the mean clock arrival, so insertion cancels, and the output FIFO to the pins had
       +3.45 ns at 12.5 ns (run 06), about +0.95 ns at 10 ns. An early tap could sit at most
       0.27 ns before the mean, and it would clock the beat gate earlier, whose enable from
       ``pix_ready`` has about 3.3 ns at 10 ns.
     - serious
     - Budgets run from the register's clock pin, and no early tap is used. ``pix_ready`` is
       taken off the packer's state, which is registered for both outcomes of a beat and picked in
       the next cycle, so it passes one or two gates to the beat gate with no added latency.
     - sign-off's sdc and clocks items at 10 ns, which time the port budgets and the skew at the
       port registers, and the project's skew check (``make check-skew``). In run 12, with no
       early tap, ``pix_ready`` to the output FIFO's count had +0.426 ns. In run 14 ``pix_ready``
       to the beat gate has +0.568 ns, the port registers' skew is 0.435 ns, and the project's
       skew check reads 0.669 ns at ss
   * - S2
     - The plan allowed a pipeline stage on the failing paths. The interface fixes the busy
       cycles of a lone pass with L = N + 36, the model uses it, and four locked bench runs
       (azimuth, late_spoke, near_zone, pass_burst) fail on any other value, so one stage added
       on the pixel path fails them.
     - serious
     - The cycle behaviour is fixed. No stage is added between spoke completion and the ``pix_``
       pins or inside a one-cycle loop, and stages are free only off that path. A change of L is
       a change of the specification outside this release.
     - the locked bench at 10 ns, sign-off's bench item with ``+period_ns=10`` on each of the
       twelve runs, with the busy-cycle checks of the four runs. ``make stream-release``, which
       requires the record stream of every bench run to equal that of release 1.2's netlist, in
       order
   * - S3
     - The peak tree was missing from the path classes. It had +1.323 ns at global route (run
       04), about -1.2 ns at 10 ns, and its two cycles are fixed by the five-cycle window rule.
       The interpolator shares the window and had no recorded slack.
     - serious
     - The peak tree and the interpolator are classes of their own. The mask and each bank's
       maximum of four may move into the read slice ahead of the return register. Synthesized at
       10 ns the peak tree did not fail, so it stays in the peak engine. The interpolator selects
       its banks ahead of the cell offset and forms its azimuth weight a cycle after the window,
       from registered terms.
     - run 12 and ``make failing-paths`` by unit pair: peak to peak failed only by the clock on
       release 1.2's 12.5 ns netlist (-0.984 ns before repair) and not at all once synthesized at
       10 ns, where window to interpolator had +0.294 ns and the interpolator +0.300 ns at
       sign-off. In run 14 window to interpolator has no path, the interpolator +0.537 ns and the
       peak engine +0.908 ns. The window-rule runs of the bench at 10 ns
   * - S4
     - The walker was missing from the classes. Its row step (``a_q``, ``a_r`` through a 16-bit
       subtract and three-operand adds) and the rim tracker into the ``a_update`` gate enable are
       one-cycle loops at +0.269 ns at placement (run 06), about -2.2 ns at 10 ns, and a stage
       inside a loop would halve the row rate.
     - serious
     - The walker is a class, closed within one cycle by faster adders, precomputed row step
       terms and an enable taken off the loop. The row step's sums are Brent-Kung prefix networks
       written in gates, and the row stage's clock gate takes a job only while the stage is idle
       or advances, so its enable no longer waits for the compares that end a job.
     - run 12 and ``make failing-paths``: the walker's gate enable failed by 8.984 ns before
       repair on release 1.2's 12.5 ns netlist and by 1.092 ns on its RTL synthesized at 10 ns,
       and the row step loop had +0.277 ns at sign-off. In run 14 the gate enable no longer fails
       before repair and the row step has +0.971 ns at sign-off. Sign-off's slack item at 10 ns
       and the bench's busy-cycle checks
   * - S5
     - The frozen die and the start utilization check of 45 +/- 0.5% leave about 23,000 um2 for
       faster adders. A Kogge-Stone form over the mapper's 738 adder bits adds about 43,000 um2,
       a Brent-Kung form about 14,000 um2.
     - minor
     - The synthesized cells are held to 312,818 um2, about 23,000 um2 over release 1.2's
       289,789 um2, and the floorplan is held to release 1.2's outline and pins.
     - ``make check-utilization``, 45.19% on release 1.2's RTL synthesized at 10 ns (run 12) and
       45.27% with 302,041 um2 in run 14, and ``make compare-pins`` against release 1.2's routed
       DEF, equal in run 14
   * - S6
     - The SRAM half-cycle read path had +2.33 ns at 12.5 ns (run 04, bank B3), not the 3.8 ns
       that the plan's sum implied. At 10 ns it keeps about +1.1 ns.
     - minor
     - Figure corrected.
     - sign-off's slack item at 10 ns: +1.878 ns from ``dout0`` to the read register in run 14
   * - S7
     - With ``clk`` at 10 ns the testbench's ``pclk`` of 40.008 ns steps 8 ps through the phase
       of ``clk`` each ``pclk`` cycle instead of 2.5 ns, so a short run meets only one phase of the
       crossings.
     - minor
     - Every bench run also runs at 12.5 ns.
     - ``make bench-crossings``, part of ``make bench-long``: all twelve bench runs cross between
       the clocks and pass at 12.5 ns on the RTL
   * - S8
     - 15 of the 21 fault patches edit ``rsc_output.sv`` or ``rsc_regs.sv``, which the change for
       ``pix_ready`` touches. A patch that no longer applies fails the faults check.
     - minor
     - The patches are rebased with the RTL change. The seven patches of the output unit apply to
       the new packer without offset, and the patches of the register file are unchanged.
     - sign-off's faults check, each of the 21 faults failing its named bench run (21 of 21 in
       run 14)
   * - S9
     - Text tied to 80 MHz: the BUSY_CYCLES wrap (about 54 s, 42.9 s at 100 MHz), the busy time
       per rotation (about 34 ms), the scan ports' fifth of the period.
     - minor
     - The documents follow the 10 ns clock: the wrap after 42.9 s, 32.9 ms a rotation at one
       pixel a clock and 34.0 ms at a rate of 0.97, the scan ports at 2.0 ns.
     - none, a reading


Release 1.4 plan
================

Four findings were serious, and the plan of release 1.4 was fixed before any work on it. The
results are those of the release run of release 1.4 (run 17), whose layout is layout C of run 15,
unless another run is named. The metal-only trial on that layout is run 16.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The plan tied every spare input to the tie cell's low output. A spare ``sdfrtp`` with
       RESET_B low is held in reset, so each chain shifts out zeros past it and the shift check
       fails on all eight chains, and a spare clock gate with SCE low never opens in shift. A
       correct base would also have failed the planned spare report, which flagged every
       connected spare input.
     - serious
     - A tie map pin by pin: logic inputs and D on the low output, RESET_B on the high output,
       SCD, SCE and Q in the chain, CLK from the cluster's gate, the gate's SCE on
       ``test_mode``. As built, the gate's GATE follows ``test_mode`` too, since sign-off's timer
       took GATE's tie constant, passed over SCE and left 21 scan endpoints behind spare flops
       unconstrained in both modes (run 15, layout B). Each cluster has its own gate. The spare
       report checks exactly this map.
     - ``make spare-report``: 2,088 connections of the map checked in 36 clusters, none
       different. ``make spare-report-bad`` moves RESET_B of ``spare_10_flop_0`` to the low
       output and the report fails on that pin alone. Sign-off's constrained check, 19 of 19
       items. The project's scan check: eight chains of 931 and 932 flops, 72 spare flops among
       them, every bit shifted out
   * - M2
     - The trial sets ID to 0x52534302, but the locked bench checks 0x52534301 in the register
       run, after every reset and in the ``presetn`` runs, so the bench and the gate-level runs
       fail on nearly every run. The rtl and equiv checks would compare against the unpatched
       RTL and the base netlist, and a trial function that no case exercises leaves mutants and
       lines uncovered.
     - serious
     - The trial follows release 1.1's ECO method. Patches in ``eco/metal/`` change copies of the
       RTL, the model, the bench's ID and its cases (one new case, ``output_stall``), the netlist
       for equivalence is synthesized from the patched RTL, and the frozen start is the routed
       base. The project's sources stay unpatched.
     - ``make metal-bench``: both gate-level runs of the patched bench pass on the trial's routed
       netlist, reading ID 0x52534302 after every reset and setting, clearing and reading the
       stall flag, and both fail on the base's netlist. The trial's sign-off of level
       ``rsc_metal`` (run 16): frozen, equiv against the patched RTL's synthesis, bench with ID
       0x52534302 and the ``output_stall`` case, routing, antenna, DRC, LVS and timing, 16 checks
       passed
   * - M3
     - The flow fills met1 to met5, and the plan held everything but the signal wires. New wires
       on met1 to met4 land on fill squares, with spacing errors and shorts where a square
       touches two nets, while filling everything again would break the held base.
     - serious
     - Fill on met1 to met4 is redone after the change, and met5 with its fill, the met1 rails,
       the grid's straps and vias are held. The stage changes the base's routed database from
       before the fill and then runs the flow's fill stage, and the frozen check names the held
       layers (met5 and via4).
     - the trial's frozen check with met5 and via4 held, 7 of 7 items with no change, its DRC and
       its LVS, all passed (run 16). 2,916 fill shapes removed and 2,118 added on met2 to met4,
       met5's 76,160 unchanged
   * - M4
     - Every spare flop hung on the core clock and reset. A fix in the APB bridge that needs a
       ``pclk`` register has no flop, and moving a spare onto ``pclk`` by metal adds an
       unbalanced sink and a change of clock inside a ``clk`` chain section with no lockup latch.
     - serious
     - The two clusters west of the middle of B0 and below the macro row's top, ``spare_00`` and
       ``spare_01``, clock their flops from ``pclk`` behind a gate on the ``pclk`` tree. Their four
       flops lie in chain 0's ``pclk`` section ahead of the lockup latch, and a change resets them
       from the APB reset synchronizer. A third ``pclk`` cluster in the north band made four
       ``pclk`` branch inputs miss the slew limit (0.75 to 0.78 ns) and was moved to ``clk``.
     - the spare report's flops by clock, 68 on ``clk`` and 4 on ``pclk``. Chain 0 holds 92
       ``pclk`` flops ahead of ``scan_lockup_0``, and the scan check shifts it through. Sign-off's
       clocks check, 16 of 16 items
   * - M5
     - Chains are stitched after global placement, so spares created later would lie outside
       them, and a spare flop kept from every change stops the tree builder.
     - minor
     - Spares are created after the first global placement and before stitching, and the
       flops are not kept from change.
     - the spare report's flops by chain: 16 in chain 0, 24 in chain 4 and 32 in chain 7, in
       chains of 931 and 932 flops
   * - M6
     - A reach of 250 um over the real bands (north 120 um, south about 390 um, the channels)
       needs over 60 clusters, about 41,000 placed cells.
     - minor
     - A row of clusters along the middle of each band, one in each channel and at each end, a
       reach of 350 um, 36 clusters and 684 cells, listed as their own origin.
     - the spare report: largest distance 342.4 um, 95th percentile 276.2 um, no cell of 40,092
       over 350 um, at least 3 clusters for each unit of 20 or more flops. ``make cell-origins``:
       684 spare cells, 1.7% of 40,776 placed cells
   * - M7
     - Unused spares were said to cost no clock power, but the spare gates' clock pins and
       branches still switch, about 1 mW. The aim of 50 ps of skew margin had no step behind it,
       and release 1.3's latest sinks are in the north band, where spare branches go too.
     - minor
     - About 1 mW is stated, inside the 4.3 mW left under 130 mW. Spare branches are fed from the
       tap nearest their cluster and balanced as the others. The far groups of the north band
       are driven from a cell in the nearest channel, and the slowest delay cell is left out of
       sizing.
     - sign-off's power goal: 125.59 mW, clock tree 17.73 mW against 17.67 mW in release 1.3.
       The project's skew check at ss: 0.564 ns, 136 ps under the limit (0.801 ns on release
       1.3's tree, run 15, layout A)
   * - M8
     - Signals stop at met4 and met5 carries only the grid, so a jump to a higher layer cannot
       cure a long met4 run, and a cluster's diode and delay cell are the only cell cures for
       antenna and hold.
     - minor
     - The plan names the diode, a jump up to met4 at most and a longer route as the cures. The
       trial's stage bridges first and takes the nearest free spare diode after.
     - the trial's antenna check and hold slack (run 16): no antenna left after the route, no
       spare diode used, hold +0.116 ns at ff as on the base. The delay cell on ``pix_ready``
       kept the port's hold


Release 1.5 plan
================

Three findings were serious, and the plan of release 1.5 was fixed before any work on it. The
results are those of the change on release 1.4's layout (run 18), with the patched bench, and of
the sign-off of level ``rsc_metal`` in full on that layout (run 19, SIGNOFF PASS with 31 checks,
the 14 faults among them), unless another run is named. The release run (run 20) repeated both
on a clean checkout with the same layout and verdicts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - N1
     - The plan set the flag on a header offered with ``spk_ready`` at 0. ``spk_ready`` is a
       register raised only for a beat already seen waiting, so it is 0 in the first cycle of
       every header, and every spoke set the flag. A bench that computed the flag by the same
       port rule agreed, so the planned cases with a held header passed, and the ``spk_ready``
       term was so nearly redundant that its mutant survived.
     - serious
     - The flag is set by the writer's refusal, formed from the writer's own nets: a header
       offered outside an open spoke with CTRL.enable at 1 and its bank busy.
     - the patched bench's ``header_paced`` test, in which every header is taken in its second
       cycle and the flag ends at 0: passes in the bench (16 of 16 items) and at gate level on
       release 1.5's netlist. The fault ``refusal_without_bank_busy`` fails it, and
       ``refusal_without_header`` as well, 14 of 14 faults failing their runs in the faults check of
       run 19
   * - N2
     - A header shown through a core reset in the locked run threshold_change waits for
       CTRL.enable, which the reset leaves at 0. A flag that also took a header held with
       CTRL.enable at 0 read 1 before software could read STATUS, and the locked check of STATUS
       after the core reset failed.
     - serious
     - Only refusals with CTRL.enable at 1 set the flag, which is the case of a converter behind
       the radar, so STATUS still reads 0 after a core reset.
     - the locked run threshold_change, whose STATUS reads 0 after the core reset, and the
       ``header_held`` test with a header held at CTRL.enable 0 that ends with the flag at 0: both
       pass in the bench and at gate level on release 1.5's netlist. The
       faults ``refusal_without_enable`` and ``held_kept_at_core_reset`` fail them in the faults
       check of run 19
   * - N3
     - With met4 held, the north band's clusters stand 572 um apart and the trial's stage repeats
       a net every 450 um at most, so it stopped at the first hop. One met3 hop of 572 um from a
       ``buf_4`` into a ``buf_4`` input exceeds the antenna ratio (about 3,700 against 2,956),
       and a jump to a higher layer would need the held met4.
     - serious
     - One registered net crosses the block. The refusal is registered beside the writer,
       carried through a channel cluster into the south band on met2 with its met3 runs within
       the antenna limit, and held in a flop beside the register file, where the clear and the
       read merge are local. Each hop is sized from its layer's antenna limit for the receiving
       pin and from the slew limit. Where met4 must be used, the run record names the net and
       the reason. As built, the flag's flop is ``spare_02`` at the west end of the north band,
       since the nearest ``clk`` cluster by the register file would leave a held ``test_mode``
       branch over the antenna limit. The refusal therefore runs along the north band through
       the channel clusters, met2 down into each channel and met3 along the band, and the flag
       runs down the west end.
     - run 18: 13 hops of 14 to 422 um across, 0 antenna and 0 routing violations, no net on
       met4. Sign-off's antenna (1 of 1) and routing (6 of 6) checks pass. The changed-mask list
       passes with 8 masks changed (mcon, met1, via, met2, via2, met3 and the fill of met2 and
       met3), met4, via3, met5 and via4 equal. The fallback to a spare diode, tried once on a
       scratch copy, took ``spare_14_diode`` and routed clean
   * - N4
     - The counts take events registered one cycle after the transfer at the port, but the flag
       was set at the port edge itself. A refusal and a stray beat at the edge before a clear
       then left SPOKE_ERRORS at 1 and the flag at 0.
     - minor
     - The refusal is registered once, so the flag follows the counts' event cycle, and the
       interface states that cycle for both.
     - the patched bench's ``held_clear`` test, which places a refusal's event in the cycle of a
       COUNTER_CLEAR write and reads the flag at 1 after it, passes in the bench and at gate
       level on release 1.5's netlist. The fault ``held_clear_wins`` fails it in the faults check of
       run 19
   * - N5
     - The stage ripped up the whole wire of a base net that loses a pin (the ``test_mode`` leaf
       at an opened gate, the clear nets of the counts, the D net of the read bit, the revision
       bits), so a met4 segment of the base could vanish while the new wires lay on met3 alone.
     - minor
     - Only the branch to the lost pin is cut, and the rest of the base net stays.
     - run 18: 18 nets cut back, the pieces on mcon to met3 only, and the met4 and via3 shapes
       of every changed net equal before and after the route. Sign-off's frozen check with met4,
       via3, met5 and via4 held, 9 of 9 items. The changed-mask list finds met4 and via3
       unchanged
   * - N6
     - A cluster's clock gate serves both of its flops, so opening it for the used flop leaves
       the other clocked in every cycle, and the tie-map check still passes that flop.
     - minor
     - The spare report lists such flops as clocked in every cycle, so that no later change plans
       them as gated registers.
     - the spare report on the release 1.5 layout: ``spare_02_flop_1`` and ``spare_18_flop_1``
       named as clocked in every cycle, 30 used cells in 12 clusters matching the change's list,
       the other 654 on the tie map


Release 1.6 plan
================

Four findings were serious, and the plan of release 1.6 was fixed before any work on it. The
results are those of the derivative's layout runs (run 21) unless another run is named; run 22
is its sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The outline rule, the slot and the stack of macros did not agree. A width taken from the
       row of four banks (2,249 um) and a height from 58% utilization gave a core 1,622 um high
       and a die 44 um taller than the slot's 1,600 um. At 1.5:1 the core was 14 um lower than
       the plan's own stack of 1,575 um, and with the pin-grid snaps the die came to 1,599.4 um,
       0.6 um inside the slot.
     - serious
     - The core height follows from the stack of rows, bands and strips with the halos and the
       pin-grid snaps, and the width from the area at 60% starting utilization, no less than the
       rows need. The die must lie inside the slot in both directions. The rough fit gives about
       2,300 x 1,572 um of die, 3.62 mm2.
     - the floorplan check and the slot check on run 21: die 2,299.54 x 1,591.20 um, 100.46 um
       and 8.80 um inside the slot, 3.659 mm2 against the goal of 3.80 mm2. The slot check
       refuses copies grown 1 um past the slot in each direction. Sign-off's die-area goal
       passed in run 22, 3,659,028 um2
   * - C2
     - With the hold bank in the middle of the middle band, it faced two banks of each row. Each
       strip beside it, 45 to 53 um high with 66 to 78 met3 tracks, had to carry their 64 return
       bits, 40 read address bits and 35 to 40 pins of the hold bank, about 140 wires under
       macros that block met1 to met4, and global routing overflowed.
     - serious
     - The hold bank stands at the east end of the middle band, facing about one bank of each
       row, with the near-zone hold at its west end beside the peak engine. The strips are sized
       from a track count, about 70 um each, out of bands of about 100 um.
     - the channel table of the plan, generated from the routed DEF of run 21: north strip
       84.56 um with 90 nets on 48 of 193 met1 and 42 of 124 met3 tracks, south strip 64.80 um
       with 71 nets on 40 of 150 and 31 of 95. Global route of run 21 without overflow.
       Sign-off's routing passed in run 22 with no router violation
   * - C3
     - The plan took port 0 for a write port, but port 0 reads word w+1 during walks and its
       data leave each row by the outer face. The south row's centre channel, in front of the
       ``clk`` and ``pix_`` pins, would have carried the write bus (about 50 wires), the records
       and credits to the FIFO (about 40), the clock root, ``rst_n`` and two banks' port 0 data
       (64), about 187 wires against about 195 vertical tracks before straps and repeaters.
     - serious
     - Every through-flow is given its channel, and the plan tables the wires of each channel
       against its tracks. Channels that carry two flows widen to about 90 um out of the width
       beyond the rows, and the east banks are turned so that port 0 data leave by the outer
       channels and end bands.
     - the channel table of the plan on run 23: the south row's centre channel (90.16 um), the
       fullest, with 203 nets on 130 of 196 met2 and 72 of 85 met4 tracks (72%), and no other
       channel over 53%. Global route of runs 21 and 23 without overflow
   * - C4
     - The plan let the writer move into the middle band. Release 1.3 met ``spk_valid`` to the
       writer's clock gate enable by +0.424 ns with the writer behind the pins. About 520 um more
       wire costs about 0.6 ns at ss, a miss of about 0.2 ns, and the frozen RTL can take no
       added register. ``pix_ready`` to the beat gate (+0.568 ns) has the same limit.
     - serious
     - The writer stays within about 150 um of the ``spk_`` pins, and the output FIFO and packer
       within about 150 um of the ``pix_`` pins. The spoke pins are no channel traffic.
     - the unit report on the final layout of run 23: the writer's 94 port registers and 3 clock
       gates within 92.9 um of the ``spk_`` pins, the packer's 65 ``pix_`` registers within
       29.9 um and the four ``pix_ready`` registers and two clock gates within 33.4 um of theirs,
       none beyond 150 um. Sign-off's port budgets, clocks and slack passed in run 23:
       ``spk_valid`` to a writer clock gate +0.696 ns at ss and ``pix_ready`` to ``pix_valid``
       +1.120 ns. The flow's own extraction reads ``spk_`` to the writer's gate enable at +0.70 ns
   * - C5
     - The power aim named 125.64 mW as the power of the clock tree and wires. It is release
       1.5's total power, of which the clock tree draws 17.77 mW.
     - minor
     - The aim is total power below 125.64 mW and clock tree power below 17.77 mW.
     - sign-off's power on the workload in run 23 misses the aim: 128.32 mW, 21.68 mW of it in
       the clock tree, within the 130 mW goal. Run 22 gives the cause, a deeper tree with 532
       clock gate copies against 320
   * - C6
     - The released outline script and the CI floorplan check assume one row of nine macros
       under MX at 45% utilization.
     - minor
     - The derivative takes its own values from its own floorplan configuration, which the
       block's scripts read.
     - the floorplan check with the level's stack values: passes on runs 21 and 23, and fails on level
       copies with CHANNEL and with NORTH_STRIP 20 um off, naming the channels and the bands
   * - C7
     - The west end now spans about 1,550 um, and ``pclk`` spares along all of it would stretch
       the ``pclk`` root, which failed its slew limit in run 15.
     - minor
     - ``pclk`` serves only the APB bridge and the spare clusters beside it, with a short root.
     - the spare report's clusters by clock on run 21: ``spare_02`` and ``spare_03`` beside
       the bridge on ``pclk`` with 4 spare flops, the other 29 clusters on ``clk`` with 58.
       Sign-off's clocks and electrical checks passed in run 23, clock slew 131 ps at tt
