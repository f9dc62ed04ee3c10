=========================
Radar scan converter plan
=========================

The radar scan converter (``rsc``) turns radar video into pixel writes for a 2,048 x 2,048 plan
position indicator (PPI). A rotation brings 1,024 spokes, each of 1,024 range cells of 8 bits. The
block keeps the latest eight spokes in eight 256x32 SRAM banks, one spoke per bank. When a spoke is
complete, the block walks the pixels of the wedge that the spoke closes, maps each pixel back to
range and azimuth with a pipelined CORDIC, reads all eight banks at once and writes one amplitude per
pixel to the frame-buffer neighbour. A pixel that contains samples takes their maximum, and a pixel
that lies between samples takes the bilinear average of the nearest four. Pixels close to the origin
span more than eight spokes, so their running peak is kept in a 512x32 hold bank until their last
spoke has passed. The block runs at 100 MHz and issues one pixel per clock while a wedge is walked.

The sky130hd block is the product. The same RTL is synthesized for IHP SG13G2 as the reference, with
that kit's two-port memories and clock gates. Kit-specific code is confined to the memory and
clock-gate wrappers, and the build picks the wrapper folder by kit. Ports, protocols and registers
are specified in the Radar scan converter interface. The reference model implements this plan bit
for bit and writes the test vectors.

========================  ==========================================================
Item                      Name
========================  ==========================================================
top module (sky130hd)     ``rsc``
IHP reference             ``rsc_ihp``, synthesis only
clocks                    ``clk`` (core, 100 MHz), ``pclk`` (APB, 25 MHz)
resets                    ``rst_n`` (core), ``presetn`` (APB), both active low
modes                     ``func``, ``shift``
sizing parameter          ``CORDIC_ITERATIONS`` (N), default 18, accepted 13 to 18
throughput figure         ``pixel_rate``, records written per busy cycle
========================  ==========================================================

N sets the depth of the mapper and moves the block's size more than any other choice. The default
is 18 (commit 90dfc5f), the accepted value nearest the planned 37,000 placed cells. The layout
placed 35,053 cells at 16 iterations (run 02), 35,876 at 18 (run 03) and 37,257 once placement
followed the plan's bands (run 05). Figures measured on a
layout name the run that made them, as numbered in the run records.

The sign-off level is flat. At 35,876 placed cells a layout takes under two minutes (run 03), and
partitioning a macro-dominated block of 5.6:1 would add budgets without shortening any path.


Coordinates and azimuth
=======================

A pixel is addressed as (px, py), each 0 to 2047. px grows to the east and py grows to the south,
so row 0 is the north edge of the picture. The centre of the PPI lies between pixels 1023 and 1024
on both axes. The arithmetic works in half-pixel units with the origin at the centre::

    X = 2*px - 2047        Y = 2047 - 2*py

X and Y are odd and lie in -2047 to 2047. X/2 is the distance east and Y/2 the distance north, in
pixels. A pixel belongs to the disc when X^2 + Y^2 < 2048^2 = 4,194,304. The disc holds 3,294,288
pixels, and pixels outside it are not written.

Azimuth 0 is north and azimuth grows clockwise, toward east, with 1,024 azimuths to the turn. A
spoke azimuth is an integer 0 to 1023. Inside the mapper an azimuth is a fixed-point number in spoke
units times 256, 18 bits wide and taken modulo 2^18.

Cell c of a spoke lies c/s pixels from the centre, s being the range scale in cells per pixel. The
SCALE register holds ``S = 256*s``, valid from 64 to 640 (s from 1/4 to 5/2), with 256 after reset. At
s = 5/2 the rim of the disc reaches cell 2,560, beyond the last cell 1,023, so cell indices carry 12
bits and cells past the end are masked. The Radar scan converter interface, section Worked example,
follows one echo through these conventions.


Spoke sequencing
================

The sequencer keeps a leading azimuth L and a wedge end E, each with a valid flag. Both are invalid
after a core reset, spoke numbering then restarts at 0 and all banks are empty. For each completed
spoke k with azimuth a(k), in order of acceptance, the sequencer takes three steps.

1. Scale and threshold. A SCALE or THRESHOLD value written since the last spoke becomes active
   here, once the pipeline and the output are empty. After a new SCALE value L becomes invalid,
   while a THRESHOLD value alone leaves it valid.
2. Near-zone pass for spoke k, described under Near zone and hold.
3. Wedge walk. Let B = a(k-3), which exists from spoke 3 on. If E is invalid, E takes B and nothing
   is walked, so the first walk follows spoke 4. If E is valid and (B - E) mod 1024 lies in 1 to
   511, the wedge [E, B) is walked and E takes B. Otherwise nothing is walked and E is kept.

The window of a walk is the eight banks, which hold spokes k-7 to k. The wedge walked after spoke k
normally is [a(k-4), a(k-3)), the middle of that window. Its interpolation uses spokes k-4 and k-3,
and an absent spoke reads as 0. The record stream is the issue order of these steps, the pass
before the walk and spoke after spoke. Because the order is fixed, streams from two netlists, or from
a netlist and the model, can be compared record for record.

The rule that a wedge is walked only when B is 1 to 511 spokes ahead of E handles late spokes. A
spoke that arrives behind its successor would otherwise open a backward wedge almost a full turn
wide. Note that a forward jump of 512 spokes or more is treated the same way, so the walk then
waits until the azimuths come back within 511 spokes ahead of E.


Walk order
==========

Direction table
---------------

Wedge boundaries are rays through the origin. Their directions come from one table. Here and below,
round() rounds halves upward, as floor(value + 0.5)::

    T(n) = round(16384 * sin(2*pi*n/1024))       n = 0 .. 256, T(256) = 16384

For a frame-relative angle phi in spokes, -256 < phi < 256::

    S(phi) = sign(phi) * T(|phi|)
    C(phi) = T(256 - |phi|)

Frames
------

Each piece of a wedge is walked in one of four frames, chosen from a reference azimuth m as
f = ((m + 128) mod 1024) >> 8, giving 0 north, 1 east, 2 south and 3 west. A frame has rows j >= 0
along its major axis, outward from the origin, and columns i along its minor axis, growing
clockwise. Its half units are X' = 2i+1 and Y' = 2j+1. The frame-relative angle of an azimuth a is
``phi = a - 256*f``, wrapped into [-512, 512).

=====  ===========  =============
Frame  X            Y
=====  ===========  =============
N      2i+1         2j+1
E      2j+1         -(2i+1)
S      -(2i+1)      -(2j+1)
W      -(2j+1)      2i+1
=====  ===========  =============

Membership
----------

A pixel lies clockwise of the ray phi, or on it, when::

    X' * C(phi) - Y' * S(phi) >= 0

The table has exact quarter-turn symmetry, so this test gives the same answer in all four frames. Two
wedges that share a boundary evaluate the same integers, and every pixel of the disc belongs to
exactly one wedge. In row j the first column clockwise of the ray, or on it, is::

    i_first(phi, j) = ceil((Y'*S(phi) - C(phi)) / (2*C(phi)))

with exact integer ceiling on signed values. C(phi) is positive for all angles used here.

Wedges, pieces and rows
-----------------------

A wedge [A, B) has integer boundaries and a width (B - A) mod 1024 of 1 to 511. It is walked as
pieces of at most 64 spokes, [A, A+64), [A+64, A+128) and so on up to B. A piece [P, Q) uses the
frame of m = P + ((Q - P) mod 1024) / 2, with integer division, so both of its boundary angles lie
within 160 spokes of the frame axis.

A piece is walked by rows j = 0, 1, ..., 1023 in order. In each row its columns run upward from::

    max(i_first(phiP, j), -dmax(j) - 1)   to   min(i_first(phiQ, j) - 1, dmax(j))

where dmax(j) is the largest i >= 0 with (2i+1)^2 + (2j+1)^2 < 4,194,304. A row with no column is
skipped. For any sequence of wedges that tiles the turn, every pixel of the disc is walked exactly
once per rotation. For consecutive azimuths a wedge holds 3,217 pixels on average.

Near the origin a wedge is narrower than a pixel and most rows are empty. The walker finds the column
bounds four rows per cycle ahead of the issue point, so an empty row costs an issue cycle only while
the walker catches up at the start of a piece. For consecutive azimuths this costs 6 cycles per wedge
on average and 21 at most.

The walker does not divide. It keeps the column bound of each boundary ray as the quotient and
remainder of ``Y'*S(phi) - C(phi)`` over 2C(phi), and advances both by a step that is computed once
for each piece. This row step is a loop that closes in one cycle. Its difference, its wrapped sum
(formed carry-save ahead of one carry network) and the quotient are Brent-Kung prefix networks
written in gates, and the quotient is formed both with and without its carry ahead of the borrow
that picks one. The clock gate of the row stage takes a new job only while the stage is idle or
advances, so its enable does not wait for the compares that end a job.


Near zone and hold
==================

Near-zone test
--------------

A pixel is in the near zone when its angular span w/r^2 exceeds eight spokes. The walker evaluates
the exact integer form::

    256 * (X^2 + Y^2) < 10430 * (|X| + |Y|)          10430 = round(256*128/pi)

The result travels with the pixel, and the mapper does not recompute it. The near zone holds 2,136
pixels, all within ``|X|, |Y| <= 49``, and its boundary lies at radius 20.4 on the axes and 28.8 on
the diagonals. In any frame the near zone lies in rows 0 to 24. The deepest rows are reached about 22
degrees off the frame axis, not on the diagonal. Outside the near zone a pixel spans at most eight
spokes, so the window holds all of it.

Hold slots
----------

A pixel (x, y) and its reflection (-x, -y) share a slot. No span exceeds 2 radians, so the two are
never open at once. The slot of a near-zone pixel is::

    (xs, ys) = (X, Y) if Y > 0, else (-X, -Y)
    col  = (xs + 49) >> 1            0 .. 49
    row  = (ys - 1) >> 1             0 .. 24
    slot = row*50 + col              0 .. 1249
    word = slot >> 2                 0 .. 312
    lane = slot & 3                  bits 8*lane+7 .. 8*lane

The 2,136 pixels use 1,068 of the 1,250 slots. Reads go to port 1 of the hold bank and byte-masked
writes to port 0.

Pass modes
----------

The pass for spoke k takes the bank of spoke k alone. The sample of a pixel is the maximum over its
range mask of the cells that bank holds, or 0 if there are none. Let a = a(k) and
d = (a - L) mod 1024. "Holds" means that the pixel's angular span contains the azimuth, as defined
under Mapper arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 12 24 50 14

   * - Mode
     - When
     - Action per candidate
     - L afterwards
   * - FIRST
     - L invalid
     - One sweep around ray a. A pixel that holds a starts.
     - a
   * - COMBINED
     - 1 <= d <= 8
     - One sweep around rays L and a. A pixel that holds L and a merges, one that holds L only is
       emitted, one that holds a only starts.
     - a
   * - SWEEP_OLD
     - 9 <= d <= 511, first sweep
     - Sweep around ray L, in the frame of L. A pixel that holds L and a merges, one that holds L
       only is emitted.
     - a
   * - SWEEP_NEW
     - 9 <= d <= 511, second sweep
     - Sweep around ray a. A pixel that holds a and not L starts.
     - a
   * - LATE
     - d = 0 or d >= 512
     - One sweep around ray a. A pixel that holds a and L merges.
     - unchanged

Start stores the sample, merge stores the maximum of the stored peak and the sample, and emit sends
the stored peak as a record and frees the slot. Only near-zone pixels with a range sample
(``has_sample``) take part. Other candidates are issued and do nothing. Unless stated, a
sweep uses the frame of a.

Sweeping the old ray before the new one matters for reflected pixels. A pixel next to the origin
spans up to 326 spokes, so its reflection, 512 spokes away, can hold a new leading azimuth only
186 spokes or more after the pixel's own. With the old sweep first, the pixel is emitted before its
reflection starts in the shared slot. A late spoke merges only into pixels that also hold L, which
are the open ones, and not into a slot that a reflection might hold.

Sweep candidates
----------------

A sweep visits rows j = 0 to 24 in order, with columns increasing. For one ray phi and row j, let
``i0 = i_first(phi, j)`` and ``g = (2*i0 + 1)*C - Y'*S``, so that ``0 <= g < 2C``. The candidates
are columns i0-1 and i0, plus i0-2 when 8g >= 15C, plus i0+1 when 8g <= C. A combined sweep runs
in each row from the lowest candidate of the L ray to the highest candidate of the a ray. Only
near-zone pixels are issued, each once per sweep. In every pass mode the candidates include every
pixel that holds the azimuth of a ray of the sweep.

For consecutive azimuths a pass issues 51.3 candidates on average, 42 to 61.

Hold bank hazards
-----------------

Pixels that share a hold word often follow each other in one sweep. The word written in cycle t may
be read in cycle t+1. The compare, the maximum and the forwarding of the word just written therefore
close in one cycle. A read of the address being written in the same cycle is suppressed and the
written word is forwarded instead. Seen from outside, each read-max-write takes effect in issue
order.


Mapper arithmetic
=================

The mapper takes X and Y, works on ``u = |X|`` and ``v = |Y|`` (11 bits) and runs N CORDIC
iterations in vectoring mode, one per pipeline stage. x and y are 22-bit signed, with eight guard
bits below the half-pixel unit, and z is 18-bit signed. ``>>>`` is the arithmetic shift, which
rounds toward minus infinity::

    x0 = v << 8        y0 = u << 8        z0 = 0
    for i = 0 .. N-1, using the values before the step:
        y >= 0:   x += y >>> i,   y -= x >>> i,   z += AT[i]
        y <  0:   x -= y >>> i,   y += x >>> i,   z -= AT[i]
    AT[i] = round(atan(2^-i) * (512/pi) * 256)

===  ======  ===  ======  ===  ======
i    AT[i]   i    AT[i]   i    AT[i]
===  ======  ===  ======  ===  ======
0    32768   6    652     12   10
1    19344   7    326     13   5
2    10221   8    163     14   3
3    5188    9    81      15   1
4    2604    10   41      16   1
5    1303    11   20      17   0
===  ======  ===  ======  ===  ======

The angle and radius follow from the last stage::

    theta0 = clamp(z_N, 0, 65536)
    theta  = theta0                  X > 0, Y > 0
             131072 - theta0         X > 0, Y < 0
             131072 + theta0         X < 0, Y < 0
             262144 - theta0         X < 0, Y > 0        (18 bits, mod 2^18)
    Rr     = x_N                     unsigned, below 2^21

The range centre, the range span and the angular span use two tables of 128 entries and one
reciprocal::

    SK   = (S * 39797) >> 10                             range centre, cells*256
    rc   = (Rr * SK) >> 15
    t    = theta0 if theta0 <= 32768 else 65536 - theta0
    idx  = min(t >> 8, 127)
    RHO[idx] = round(512 * (cos(p) + sin(p))),  p = (idx + 0.5) * (pi/2) / 256
    hc   = (S * RHO[idx]) >> 10                          half range span, cells*256
    lz   = leading zeros of Rr in a 22-bit field
    mant = (Rr << lz) mod 2^22
    ridx = mant[20:14]
    RLUT[ridx] = round(2^27 / (2^17 + ridx*2^10 + 2^9))
    h    = ((RHO[idx] * RLUT[ridx]) * 2147) >> (27 - lz)   half angular span, spokes*256

=========  ===========================================================  ==========================
Constant   Definition                                                   Note
=========  ===========================================================  ==========================
39797      round(2^16 / K), K the CORDIC gain                           the same for N = 13 to 18
2147       ``round(4096 * K / pi)``                                     angular span scale
10430      ``round(256 * 128 / pi)``                                    near-zone test
RHO        514 at index 0, 724 at index 127                             ``rho = |cos| + |sin| = w/r``
RLUT       1020 at index 0, 513 at index 127                            reciprocal of the mantissa
=========  ===========================================================  ==========================

A pixel holds an integer azimuth a when ``d = (a*256 - theta) mod 2^18``, read as a signed 18-bit
number, satisfies ``|d| <= h``. Its range window follows from the centre and half span::

    lo = rc - hc        hi = rc + hc
    first = 0 if lo <= 0 else (lo + 255) >> 8
    last  = hi >> 8
    cfl   = rc >> 8
    c0    = min(first, cfl)                  the window is cells c0 .. c0+3
    range mask bit k (k = 0..3):  first <= c0 + k <= last
    has_sample = (first <= last) and (first <= 1023)

Starting the window at the lower of the first inside cell and the interpolator's lower cell keeps
every cell that either path needs inside the four. A cell c of bank b is present when the bank holds
a spoke, ``c < 4 * valid_words(b)`` and ``c <= 1023``. An absent cell reads as 0 wherever a value is needed,
and does not wrap to word 0.

At the default 18 iterations, the pixel (1377, 670) of the worked example (X = Y = 707) gives
theta = 32767, Rr = 421509, rc = 127978, idx = 127, hc = 181, lz = 3, ridx = 77, h = 59,
first = last = 500, cfl = 499, c0 = 499 and range mask 0010.

The eight guard bits matter near the origin, where u and v are small. With four, the angle of the
pixel at X = 37, Y = 41 came out 0.3 spoke off, enough to make it hold an azimuth that its square
does not reach and that no pass visits near it.

Each CORDIC stage makes its y update with one Sklansky prefix adder, the direction folded into its
inputs as the shifted x or its complement with a carry in. x only grows, since the shifted y is
subtracted only when it is negative, so a prefix adder covers the bits below the sign copies of the
shifted y and the bits above them take the carry alone. The last stage's y, which nothing reads,
stays a plain sum, so that synthesis removes it with the registers in front of it.


Per-pixel results
=================

The spoke mask of a wedge-walk pixel sets bank b when the bank holds one of spokes k-7 to k, the
bank has not been released (see Writer and bank release), and the pixel holds the bank's azimuth. The peak is the
maximum of sample(b, c0+k) over the spoke mask, the range mask and the present cells. The flag
``any`` is set when that set of samples is not empty.

The interpolation uses spokes k-4 and k-3, with azimuths a4 and a3::

    D    = (a3 - a4) mod 1024
    invD = floor(65536 / D) for D in 1 .. 511, else 0
    dth  = (theta - a4*256) mod 2^18, read as signed 18-bit
    t    = clamp((dth * invD) >> 16, 0, 256)
    uf   = rc & 255
    v00 = sample(k-4, cfl)   v01 = sample(k-4, cfl+1)
    v10 = sample(k-3, cfl)   v11 = sample(k-3, cfl+1)
    interp = ((256-t)*((256-uf)*v00 + uf*v01) + t*((256-uf)*v10 + uf*v11) + 32768) >> 16

========================================================  =====================================
Pixel                                                     Record
========================================================  =====================================
walk, far zone, ``any`` set                               peak
walk, far zone, ``any`` clear                             interp
walk, near zone, no range sample                          interp
walk, near zone, range sample, holds neither A nor B      interp
walk, near zone, range sample, holds A or B               none, the hold owns the pixel
pass candidate whose decision is emit                     stored peak
any other pass candidate                                  none
========================================================  =====================================

A and B are the boundaries of the whole wedge, not of its piece. A near-zone pixel whose span holds
neither boundary lies inside an azimuth gap, where no spoke arrived, so the walk interpolates it. A
pixel beyond the last valid cell finds no sample and interpolates absent cells, so it is written with
amplitude 0.


Writer and bank release
=======================

The writer takes a header beat with the azimuth and then 128 data beats, each of eight cells, and
writes them as 256 words into bank n mod 8 for spoke n, one word per cycle. It therefore accepts a
data beat every other cycle. Each bank keeps a valid flag, its azimuth and its count of valid words
(0 to 256). The spoke format and the treatment of short, long and stray spokes are given in the Radar
scan converter interface, section Spoke input.

Spoke k+1 reuses the bank of spoke k-7, which walk k may still read near the origin. The bank of
spoke k-7 is therefore freed during walk k by these rules.

* When the wedge is one piece and D7 = (a(k-4) - a(k-7)) mod 1024 lies in 1 to 4, the bank is freed
  as the walker starts the first row j with ``(2j+1)*D7 >= 240``.
* When the wedge is one piece and D7 > 4, the bank is freed at the start of the walk.
* In the remaining cases, a wedge of more than one piece among them, the bank is freed at the end of
  the walk.
* When walk k walks nothing, the bank is freed at once.

Before spoke 7 the bank that spoke k+1 takes holds no spoke and is free from the start. Banks k+2 to
7 are free as well, so the writer may fill them during walk k. They lie outside the window, so the
walk holds banks k+1 to 7 off for all of its pixels.

Reads of a freed bank are held off for the rest of the walk (its spoke-mask bit is 0). The walker
frees the bank ``RELEASE_DELAY`` = N + 11 cycles (29 at 18 iterations) after the pixel that triggers
the release leaves the walker. By then every pixel issued before it has passed the mapper's N + 5
cycles and the bank reads. The writer accepts the header of spoke k+1 only once that bank is free,
so a bank is never read and written at once.

The release row follows from the span of a far-zone pixel. Its angular span is w/r^2 radians with
``w = |x| + |y| <= sqrt(2)*r``, so its half span is at most ``(1024/(2*pi)) * sqrt(2)/(2r) = 115.2/r``
spokes. A pixel in row j of a frame lies at least (2j+1)/2 pixels from the origin, so its half span
is below 230.4/(2j+1) spokes. Its centre lies at or after a(k-4), so it can hold a(k-7) only when
that half span reaches D7. Requiring ``(2j+1)*D7 >= 240`` leaves 4% (240/230.4) for the rounding of h and
theta. For consecutive azimuths D7 = 3, 2j+1 >= 80 and the release row is 40, at 40.5 pixels where
the geometry needs 38.4. Evaluated over every azimuth, the last far-zone pixel that holds a(k-7)
lies in row 31 for D7 = 3 and in row 20 for D7 = 4, against release rows 40 and 30. When D7 > 4, no
far-zone pixel reaches a(k-7), because its half span is below four spokes, and near-zone pixels in
the walk use spokes k-4 and k-3 only.

For consecutive azimuths the bank is freed early in a walk of about 3,270 cycles, and a spoke takes
257 cycles to write. With spokes offered back to back, spoke k+1 is therefore complete long before
walk k ends.


Output
======

A record is 32 bits, {1'b1, 1'b0, px[10:0], py[10:0], amplitude[7:0]}. A packer pairs records into
64-bit beats, the first in ``pix_data[31:0]`` and the second in ``pix_data[63:32]``. A lone record
is sent with the upper half 0 once no other pixel is in the pipeline. The Radar scan converter
interface, section Pixel output, gives the beat rules. The video threshold acts on both records of
a beat as the beat is formed (see Video threshold).

The packer's next state does not wait for ``pix_ready``. The FIFO's count and read pointer and the
packer's pending flag are registered for both outcomes of a beat, sent or held back, and in the
next cycle a flag that records whether the beat was sent picks one of them. ``pix_ready`` therefore
reaches only the beat's clock gate, ``pix_valid``, that flag, the credits and the PIXEL_COUNT event,
each through one or two gates. Beats leave in the same cycles as they would with the state updated
at once, and no latency is added.

Issue is credit-based against a flop FIFO of 48 records, so nothing in the pipeline stalls. The
walker issues a pixel only against a free credit. A credit returns when a record leaves the FIFO, or
at the output select for an issued pixel that makes no record. To sustain one pixel per cycle with
``pix_ready`` high, the credits must cover the whole loop from issue through the mapper, the window,
the bank reads, the output select, the packer and the FIFO and back to the walker's credit count.
The loop is about 34 cycles at 18 iterations, and only the mapper's N + 5 of them depend on N. The
48 credits leave about 14 to spare. The interface fixes the latency of a pass, so timing closure
adds no stage to this loop (see 100 MHz grade).


Video threshold
===============

The video threshold suppresses receiver noise. Its register, record rule and activation are
specified in the Radar scan converter interface, section Video threshold. THRESHOLD and its pending
bit are registers of the register file, beside SCALE. THRESHOLD itself is the pending copy, since
it always holds the value that the next activation takes.

The active threshold is registered in the output packer beside the two amplitude fields that it
acts on, in front of ``pix_data[7:0]`` and ``pix_data[39:32]``. The lower field comes from the
packer's pending record, the upper one from the head of the record FIFO ahead of the gate that the
send strobe drives. The compare therefore never sees ``pix_ready``, whose input delay leaves only
the last gate in front of the beat register any time.

Activation
----------

The sequencer's drain step waits while either pending bit is set. Once the walker is idle and the
pipeline and output are empty, the step ends, and if THRESHOLD is pending its activation strobe
loads the active threshold from THRESHOLD in that cycle while the pending bit clears. A write
served in the same cycle sets the pending bit again, so it waits for the next activation.

Loading the active threshold at every drain, pending or not, would change no record. The core
reset clears all three registers to 0 together, every write of THRESHOLD sets the pending bit, and
the bit clears only in the cycle in which the active threshold takes THRESHOLD, so whenever the bit
is 0 the active threshold already equals THRESHOLD. An APB reset reaches none of the three, and a
value pending across it stays pending until its activation, so the equality holds there as well.

THRESHOLD, its pending bit and the active threshold have no clock gate of their own. They were
first added to the routed block, where an enable mux in front of each flop needed only a leaf of
the existing tree, while a new gate would have needed a new branch of it.

Every path of the threshold is a single-cycle path on ``clk`` and is timed with no exception. The
longest runs from THRESHOLD at the west end to the active register in the packer, about 3.8 mm.

The threshold was first built in release 1.1, as a functional ECO on the routed block of release
1.0 with its RTL kept as a patch. The release notes, section Release 1.1, describe that build,
its added cells and its port record. The sources now hold the threshold like every other function
of the block.


Pipeline
========

The pixel pipeline runs in this order: walker, mapper (N CORDIC stages and five span stages, a
latency of N + 5 cycles, 23 at 18 iterations), window, per-bank read slices, peak engine and
interpolator, near-zone merge, output select, packer and FIFO. The sideband (X, Y, pass, near,
released, context tag, last) travels with every stage. Four context entries carry the per-walk and
per-pass fields (banks, azimuths, pass mode, invD), so the sequencer prepares the next pass or walk
while the current one drains and no cycle is lost between them.

From the bank read address register the timing is fixed.

=====  ======================================================================================
Cycle  Event (sky130hd)
=====  ======================================================================================
0      per-bank read addresses leave their registers beside each bank
1      the SRAM latches them on the rising edge, and read data follows the falling edge
2      byte selector output registered beside each bank, 8 x 32 = 256 bits
3      the 256 bits arrive in the peak engine's input register after a full-cycle trip
4      peak tree and first interpolator stage, and the near-zone hold word arrives
5      window peak, interpolated value and near-zone merge meet at the output select
=====  ======================================================================================

Each spoke bank is read at word w on its read-only port 1 and at word w+1 on its read-write port 0,
which is free during walks. A byte selector beside the bank takes four consecutive cells from the
two words, so the window is not cut by a word boundary. The interpolator's latency equals the peak
tree's.

The interpolator first selects the banks of spokes k-4 and k-3, with one AND-OR over the eight
banks for each, and then the cells by the offset from the floor cell, so that the offset drives
four byte multiplexers and not one per bank. The azimuth weight t is formed in the interpolator's
second stage, from the azimuth offset dth that its first stage registers and the invD of the
pixel's context, which keeps the product off the path from the window.


Clocks, resets and modes
========================

=======  ===========  =========================  ======================================
Mode     ``clk``      ``pclk``                   Held by case analysis
=======  ===========  =========================  ======================================
func     10.0 ns      40 ns, asynchronous        ``scan_en`` = 0, ``test_mode`` = 0
shift    50 ns        50 ns                      ``scan_en`` = 1, ``test_mode`` = 1
=======  ===========  =========================  ======================================

Setup is signed off at ss, 1.60 V, 100 C and hold at ff, 1.95 V, -40 C, with 5% OCV. Setup
uncertainty is 375 ps and hold uncertainty 50 ps on both clocks.

Each reset asserts asynchronously and releases through its own two-flop synchronizer
(``rsc_reset_sync``), which ``test_mode`` bypasses. The outcome of each reset at the ports is given in
the Radar scan converter interface, section Resets. The minimum lengths follow from the crossings
that each reset must clear.

* ``rst_n`` low for at least 4 ``pclk`` cycles (160 ns). The APB side learns of a core reset through
  a two-flop synchronizer. One cycle goes to an edge that arrives just after a ``pclk`` edge, two to
  the synchronizer, and one to the bridge, which ends a waiting access with an error and drops its
  request. The core is then still in reset when the request falls, so it never serves that access
  afterwards. The core's own synchronizer needs 2 ``clk`` cycles (20 ns), which the 160 ns covers.
* ``presetn`` low for at least 2 ``pclk`` cycles and 3 ``clk`` cycles. The bridge drops its request
  at once, the core's request synchronizer needs two ``clk`` edges to see it fall, and one more for
  the acknowledge to fall. The bridge's acknowledge synchronizer is on ``presetn``, so it must stay in
  reset until then, or it would take the stale acknowledge for the next access. Two ``pclk`` cycles
  put a ``pclk`` edge inside the pulse at any phase, so an APB master on the same reset is idle
  before the bridge leaves reset. At the nominal clocks the ``pclk`` figure (80 ns) governs.

The address, data and direction held for the core are not on ``presetn``. A request that the core has
already seen therefore does not meet a changing bus.

The bridge's synchronizer of the core reset status is on ``presetn`` and restarts at "core in
reset". After ``presetn`` the bridge waits two ``pclk`` cycles for it to fill before it judges a
transfer, so an access in the first cycle after ``presetn`` alone waits and is then served, and is
not refused because of a stale status.


Clock gating
============

Integrated clock gates, behind the ``rsc_clock_gate`` wrapper, cover the pixel pipeline by stage
group, the writer, each register word and each SRAM port. A stage group's clock runs while a valid
pixel is in the group or entering it. ``test_mode`` forces every gate on for scan. The synthesized
netlist holds 157 gates on either kit, 18 of them on the SRAM ports. The layout copies a gate for
each cluster of its sinks (see Clock), and the copies share the gate's enable.

SRAM ports
----------

Each SRAM port is clocked by its own gate, enabled by the same signal that drives its select pin,
so the port sees an edge exactly in the cycles in which it is selected. An unselected port of the
kit's model drives an unknown word after every edge, and a gated one keeps its last word. No
result depends on either, since the read slice uses port 0's word only when it asked for it and
masks the cells of an absent word.

=================  ================================  ===============  ============  ===========
Port               Enable (select)                   Selected         Energy/edge   Saved
=================  ================================  ===============  ============  ===========
spoke bank, 0      ``write_enable | high_enable_0``  13 to 25%        9.59 pJ       9.9 mW (8)
spoke bank, 1      ``low_enable_0``                  16 to 32%        9.59 pJ       9.3 mW (8)
hold bank, 0       ``writes``                        1.5%             13.81 pJ      2.2 mW
hold bank, 1       ``access[2] && !read_hazard``     1.6%             13.81 pJ      2.2 mW
=================  ================================  ===============  ============  ===========

The selected share is that of the workload's 41,147 cycles, counted at each macro clock pin in the
gate-level run of the layout. The energy per edge is the typical Liberty's, and the Liberty
prices both edges of a cycle, so a port clocked in every cycle draws 1.92 mW (256x32) or 2.76 mW
(512x32) at 100 MHz. The savings in the table were measured on release 1.2 at 80 MHz (run 10),
where those figures are 1.53 and 2.21 mW. There the 18 ports drew 29.2 mW before gating and
5.6 mW after, which saved 23.6 mW (the macro part of sign-off's power figure fell from 86.2 to
62.6 mW, 57.0 of it the specification's fixed SRAM figures). The energy per cycle does not depend
on the clock, so each saving is 1.25 times as large at 100 MHz.

Every enable is a register output, or a gate of register outputs in the hold unit, launched at the
same ``clk`` edge. The gate's latch closes at the next rising edge at its clock pin, which the tree
delivers about 0.4 ns before the registers' (the leaf buffer below the gate), so the enable path has
10 - 0.375 (uncertainty) - 0.4 - 0.3 (the gate's setup) = 8.9 ns at ss (11.4 ns at release 1.2's
12.5 ns). The same signals already met setup at the macros' select pins, whose budget is shorter,
and both land at the same edge, so gating costs no cycle. A gate held off loses the port's reads or
writes and fails the bench (tests/faults/sram_*_gate_off.patch). A gate held on only clocks an
unselected port, which the idle watch of the testbench's gate cells reports in its second bench, and
which no run of the main bench sees.


Scan
====

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, shifted at 20 MHz in the shift
mode. The lengths must lie within 10% of each other. Chains are stitched by location after the
first global placement, from the west end where the scan pins are. A lockup latch is placed where a
chain passes from one clock to the other, and no chain ends on the first stage of a synchronizer.
The RTL declares the scan ports and ties ``scan_out`` low, and the flow connects the chains.

The layout of run 03 holds 7,345 scan flops, 88 on ``pclk`` and 7,257 on ``clk``, in chains of 918
and 919 flops. Chain 0 takes the 88 ``pclk`` flops first, then one lockup latch
(``sky130_fd_sc_hd__dlxtn_1``), then ``clk`` flops. Every other chain holds ``clk`` flops only.
``scan_en`` reaches the scan enable of all 7,345 flops through a buffer tree. The shift check passes
on every chain.


Floorplan
=========

Outline
-------

The outline follows from the area at 45% utilization of cells and macros over the core. The first
floorplan derived it from the synthesized cell area at 16 iterations (run 01).

======================================  =======================================================
Quantity                                Derivation
======================================  =======================================================
standard cells                          286,092 um2, synthesized
macros                                  8 x 479.78 x 397.50 + 683.10 x 416.54 = 1,810,239 um2
core area                               (286,092 + 1,810,239) / 0.45 = 4,658,513 um2
macro row                               8 x 479.78 + 683.10 + 8 x 60 = 5,001.34 um
core width                              5,001.34 + 2 x 75 end bands, on the site grid = 5,151.54 um
core height                             4,658,513 / 5,151.54 = 904.3 um, in whole rows 905.76 um
core                                    5,151.54 x 905.76 um = 4,666,059 um2, 5.69:1
die                                     core plus about 10 um on each side, on the site and row
                                        grid, 5,171.78 x 927.52 um = 4,796,929 um2, 5.58:1
======================================  =======================================================

Synthesis at 18 iterations leaves the core height unchanged in whole rows. The outline is frozen
with the RTL, and at RTL freeze it is fixed in the flow at these figures. The plan's estimate
before synthesis is kept below for comparison.

=====================  =================  ======================================================
Figure                 Estimate           Result
=====================  =================  ======================================================
cell area              0.40 mm2           0.286 mm2 (run 01)
core                   5,151 x 955 um     5,151.54 x 905.76 um
die                    5,171 x 975 um     5,171.78 x 927.52 um, 5.58:1
north band             120 um             122.3 um
south band             418 um             366.9 um under the hold bank
channels               60 um              60.26 um
end bands              75 um              75.4 um west, 72.7 um east
utilization            45%                49.1% of the placed core by cells, taps and macros
                                          (run 05)
=====================  =================  ======================================================

The estimate took 0.40 mm2 of cells (6,000 scan flops at 26 um2 and 31,000 other cells at 7.5 um2).
Synthesis gave less, so the core is about 49 um lower than planned and the south band about 51 um
shorter.

Macro row
---------

The nine macros stand in one row, from west to east B0, B1, B2, B3, the hold bank, B4, B5, B6, B7,
with 60.26 um channels between them (60 um on the site grid). All macros are mirrored about the x
axis (MX), so port 0, which writes spokes, faces north and the port 1 read bus faces south. The hold
bank sits at the centre of the block, above the peak engine. The top edges of the row are aimed 120
um below the core's top edge and snapped to 0.8 um above a multiple of 6.9 um, an offset that routes
clean against the SRAM pin grid. They lie at 794.30 um (115 x 6.9 + 0.8), which leaves a north band
of 122.3 um. Under MX the pins of each macro fall on these sides.

=============  ======================================  ======================================
Side           256x32 spoke bank                       512x32 hold bank
=============  ======================================  ======================================
north          din0, wmask0, dout0, clk0, addr0[0],    din0, wmask0, dout0, addr0[1:0],
               addr1[7:4]                              addr1[8:7]
south          dout1, clk1, addr1[0]                   dout1, clk1, addr1[1:0]
west           addr0[7:1], csb0, web0 (met3)           addr0[8:2], csb0, web0, clk0 (met3)
east           addr1[3:1], csb1 (met3)                 addr1[6:2], csb1 (met3)
supply         met4 ring, 1.74 um wide                 met4 ring, 1.74 um wide
=============  ======================================  ======================================

Four of the eight port-1 address pins of a spoke bank, and two of the nine of the hold bank, are on
the north edge. Those bits run up the channel beside the macro within their cycle.

Channels and bands
------------------

=========================  ======================================================================
Region                     Contents
=========================  ======================================================================
north edge, centre         ``spk_`` pins
north band, 122.3 um       spoke writer above the hold bank, write bus east and west to each
                           port 0
channels, 60.26 um         side pins, per-bank address registers, port-1 address bits from the
                           north edge, port-0 read data (dout0) from the north edge down to the
                           read slice
south band, 366.9 um       under each bank its read slice (address pair, byte selector, read
                           register). At the centre the sequencer and mapper to the west, the peak
                           engine, interpolator and near-zone hold under the hold bank, the
                           output FIFO to the east
south edge, centre         ``pix_`` pins, ``clk`` and ``rst_n`` at the middle
west end, 75.4 um          ``pclk``, ``presetn``, ``apb_`` pins and the APB bridge, scan and test pins
east end, 72.7 um          no pins
=========================  ======================================================================

The south band is 366.9 um high under the hold bank and 385.9 um under the spoke banks.

The 60 um channel width comes from its vertical wiring. A channel carries the port-0 read data of the
two macros beside it (2 x 32), their north-edge port-1 address bits (up to 8), about 20 side pins
and the clock branch, about 95 wires. Vertical met2 and met4 offer about 195 tracks in 60 um, so the
channel is about half full, which leaves room for the address registers, a 5 um halo on each macro
side and the three or four met4 straps of the power grid that cross it. Soft blockages keep global
placement out of the channels, while repair can still place buffers there.

The north band carries the write bus (32 data, 8 address, 4 mask and the per-bank selects, about 50
wires) and the port-0 read data along each macro's north edge to the nearest channel. The writer's
1,500 cells need about 45 um of height over the width of the hold bank. With the pin access of the
row, 122.3 um holds both. The south band takes the rest of the core height, close to 2 mm2, which
leaves room for the 256-bit return and its repeaters.

Pins
----

Pins sit on met2 along the north and south edges and on met3 at the west end, four tracks apart
(1.84 um and 2.72 um).

=====================  =======================================================  ======  =========
Edge                   Pins                                                     Count   Span
=====================  =======================================================  ======  =========
north, centre          ``spk_valid``, ``spk_ready``, ``spk_header``,            67      123 um
                       ``spk_data[63:0]``
south, centre          ``pix_data[31:0]``, ``pix_valid``, ``clk``, ``rst_n``,   68      125 um
                       ``pix_ready``, ``pix_data[63:32]``
west, centre           ``pclk``, ``presetn``, ``apb_*``, ``scan_*``,            101     275 um
                       ``test_mode``
=====================  =======================================================  ======  =========

Signals route on met1 to met4. met5 carries only the power grid.

Power grid
----------

==========================  ========================================================================
Layer                       Straps
==========================  ========================================================================
met1                        rails on every standard-cell row, 0.48 um
met4, vertical              VDD and VSS straps 1.6 um wide, each net every 27.14 um with the other
                            net halfway between, from the north and south die edges to the macro
                            halos. Over the bands, channels and ends they run the full height
                            (three or four in each channel)
met5, horizontal            VDD and VSS straps 1.6 um wide, each net every 27.2 um with the other net
                            halfway between, from the west to the east die edge over the whole
                            block, the macros included
macro grid                  met5 straps over each SRAM drop by via4 onto the east and west sides of
                            its met4 supply ring
==========================  ========================================================================

The block is fed at its boundary. The power pins are the strap ends on the die edge, met4 on the
north and south edges and met5 on the west and east edges, 444 points for VDD and 446 for VSS. The
sign-off power sources are those feed points, never all the straps. The drop is derived under
Budgets.

Clock
-----

``clk`` enters at the centre of the south edge and reaches every register and macro clock pin
through the same six cells, with one delay cell more below a branch that stays early. The tree is
built by the flow's own script before the tree builder
runs, and the builder keeps it as built.

=====  ===============================  ==========================================================
Level  Cells                            Placement and load
=====  ===============================  ==========================================================
1      2 ``clkbuf_16`` roots            at the centre of the south band, one for each half
2      2 ``clkinv_16``                  halfway to the outer taps of each half
3      4 ``clkinv_16``, split to 9      halfway between two taps, at most 12 tap cells each
4      8 taps, split to 75              ``clkbuf_16`` below each channel, at most 12 branch cells
                                        each (3 for groups more than 250 um from the line)
5      branch cells                     the design's clock gates (``sdlclkp``), copied for each
                                        cluster of at most 4 leaves within 150 um, and buffers
                                        over the free-running leaves, with a delay cell ahead of
                                        a branch that stays early
6      leaf buffers                     at most 12 sinks within 80 um
=====  ===============================  ==========================================================

Levels 1 to 4 form the trunk, which runs east and west along the middle of the south band. Each of
its cells sits halfway between the two points that it drives, so every tap is the same distance from
the root and the trunk is balanced by its shape. Levels 2 and 3 are inverters, which keep the
polarity at the taps and, in a trial at the tree, brought the taps 0.47 ns earlier than buffers did.
The trunk cells are placed on their line and fixed before the tree builder runs, at most 8 um off
it. The taps and the level above them are split into several cells on the line, so that no cell
drives more than 12 others (the split counts in the table are those of release 1.2's layout). Below
each tap every sink is clustered with its neighbours on the same gate, or with the free-running
sinks: a leaf buffer drives at most 12 sinks, and a branch cell at most 4 leaves. The branch cell of
a gated cluster is its clock gate, so the gated and the free branches pass the same number of cells
of like delay, and each gate sits at the centre of its sinks. The SRAM clock pins hang below their
port gates like any other sink.

Loads still differ from cluster to cluster, so each leaf and each branch cell is then sized, or
replaced by a delay cell (``clkdlybuf4s15_1``, ``clkdlybuf4s25_1``, and up to release 1.3
``clkdlybuf4s50_1``), where
that brings its sinks' mean arrival within 0.06 ns of the clock's mean. Sizing takes no cell that
would give a sink a slew over 0.20 ns at ss, or whose own output edge would pass 0.4 ns. A branch
whose sinks still arrive early, most often a gate copy over one small leaf, then gets a delay cell
at its clock input (``clkbuf_1``, ``clkbuf_2`` from release 1.4, or ``clkdlybuf4s15_1`` to
``clkdlybuf4s50_1``, whichever brings its sinks nearest the mean). The list of every clock net of the tree, gated nets included, is written with the tree
(``4_clock_nets.txt``). ``make clock-levels`` reports the tree level by level.

These limits come from the first layouts at 10 ns. With release 1.2's tree, the netlist
synthesized at 10 ns read 0.776 ns of skew at ss on the project's check (0.759 ns at sign-off),
over the 0.7 ns limit, for three reasons:

* Gate copies over five leaves, which sizing had made ``clkbuf_16``, were too slow to drive
  them. Branches of at most four leaves keep the load of a gate copy within its reach.
* An early gate copy over one small leaf could not be delayed by a slower leaf within the sink
  slew limit. The delay cell at its clock input delays the whole branch instead, and 19 branches
  take one.
* Free branches slowed to ``clkbuf_1`` drove 0.6 ns edges, whose delay grew after routing far
  more than the placement estimate showed. The 0.4 ns limit on a cell's own output keeps such
  edges out of the tree.

The sink slew limit went from 0.22 to 0.20 ns at the same time. On the same netlist the tree then
read 0.550 ns of skew at ss (0.505 ns at sign-off), and the clock slew at tt fell from 147 to
126 ps, against its limit of 150 ps.

======================  ======================  ==============  ==================================
Level                   Arrival at its output,  Stage delay     Free and gated branches
                        ss, mean (range)
======================  ======================  ==============  ==================================
port and roots          0.72                    0.57
2                       1.30 (1.27 to 1.34)     0.59
3                       1.71 (1.64 to 1.83)     0.40
taps                    2.11 (1.99 to 2.32)     0.40
branch cells            2.52 (2.30 to 2.82)     0.41            2.52 free, 2.53 gated
leaf buffers (sinks)    2.95 (2.60 to 3.17)     0.42            2.93 free, 2.95 gated, 2.89 SRAM
======================  ======================  ==============  ==================================

The figures are release 1.2's, the placement-based estimate of ``make clock-levels`` at the tree
(runs 09 and 10), with branches of up to six leaves, no delay cell ahead of a branch and a sink slew
limit of 0.22 ns. With the tree of release 1.3 (run 14) the estimate reads 2.11 ns at the taps,
2.47 ns free and 2.55 ns gated at the branch cells, and 2.89 ns free and 2.92 ns gated at the
sinks (2.70 to 3.24), and 143 registers and 6 SRAM clock pins sit seven cells below the port. After routing,
sign-off read a mean ``clk`` arrival of 2.86 ns at ss on the layout of run 10, and the project's
skew check 0.646 ns at ss over all registers and macro clock pins, the corner with the widest
spread (see Skew). The latest sinks are registers in the channels and the north band, whose branch
wires run up to 700 um from the trunk line.

``pclk`` enters at the west end. Its root buffer sits beside the pin, with the same leaf and branch
levels below it. The shift mode times ``clk`` and ``pclk`` as one source, so ``pclk`` is delayed at
its root with delay cells to the core clock's mean latency, and the shift paths between the clocks
meet hold.


Budgets
=======

The budgets below are those of the 10 ns clock at ss. Ports are timed from the mean clock arrival
at the port registers, so clock insertion cancels and every figure runs from a register's clock
pin. The results are those of release 1.3's release run (run 14) unless another run is named.
Run 12 laid out release 1.2's RTL synthesized at 10 ns, before the changes of release 1.3.
Release 1.2's figures at 12.5 ns are in the release notes, section Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Budget
     - Result
   * - available per ``clk`` cycle
     - 10 - 0.375 = 9.625 ns
     - worst setup slack +0.387 ns at ss, in the walker's ray step (+0.201 ns in run 12, between
       two CORDIC stages)
   * - return trip, register to register
     - about 3.5 ns for 2.3 mm, from B0 or B7 to the peak engine
     - 3.48 ns data path from B0 (run 04)
   * - SRAM read to read register (sky130hd)
     - falling edge 5.0 + data 0.53 + dout0 around the macro 0.7 + selector 0.8 = 7.0 ns, about
       1.1 ns of slack expected (see Paths)
     - +1.878 ns from ``dout0`` of B3 to its read register
   * - CORDIC stage, 22-bit add and select
     - about 4 ns with a carry network sized for speed, a Sklansky prefix adder in the RTL.
       Release 1.2's netlist, synthesized at 12.5 ns, takes 10.4 ns (run 12)
     - +0.936 ns with the prefix adder; +0.201 ns on release 1.2's RTL, eight ``fa_1`` cells at
       about 0.9 ns each (run 12)
   * - near-zone merge loop
     - compare, max, forward and lane select, about 3 ns
     - +0.878 ns within the hold unit
   * - ``spk_`` paths
     - 9.625 - 5.0 = 4.6 ns from pin to first register, and from clock pin to pin
     - +0.424 ns from ``spk_valid`` to a clock gate enable of the writer (+0.728 ns in run 12)
   * - ``pix_`` paths
     - 9.625 - 5.6 = 4.0 ns from pin to first register, and from clock pin to pin
     - +0.568 ns from ``pix_ready`` to the beat gate enable, +1.415 ns to the ``pix_data`` pins
       (+0.426 ns from ``pix_ready`` to the output FIFO's count in run 12)
   * - ``apb_`` paths (``pclk``)
     - 40 - 0.375 - 16 = 23.6 ns
     - +20.2 ns from ``apb_psel``
   * - SRAM port clock gate enables
     - 10 - 0.375 - 0.4 - 0.3 = 8.9 ns (see Clock gating)
     - +3.53 ns (spoke bank port 0), +3.65 ns (hold bank)
   * - hold
     - slack at least 0 at ff, with 50 ps uncertainty
     - worst slack +0.116 ns, SRAM inputs +0.164 ns (+0.113 ns in run 12)
   * - IR drop, each rail
     - 3%, grid sized for 48 mV, with 7.5 mW on each 256x32 and 11.25 mW on the 512x32
     - 7.32 mV sign-off; the project's check 8.49 mV on VDD, 9.84 mV on VSS
   * - skew
     - 0.7 ns over core registers and macro clock pins
     - 0.668 ns sign-off; the project's check 0.669 ns at ss, 0.392 ns at tt, 0.248 ns at ff
   * - scan
     - eight chains within 10%
     - 922 and 923 flops
   * - throughput
     - ``pixel_rate`` at least 0.97, aim 0.98
     - 0.973 on the workload

Slack through the SRAMs rests on their typical-only Liberty with a 10% derate, and the drop on the
specification's SRAM power, so these results are estimates.

Paths
-----

The longest data paths are the 256-bit return from the read slices of B0 and B7 to the peak engine,
about 2.3 mm in one full cycle, and the write bus over the same distance. A repeated met3 or met4 run
of 2.3 mm with the launch and capture flops takes about 3.5 ns at ss, well inside the cycle.

The sky130 SRAM read data follows the falling edge, 5.0 ns into the cycle (0.34 to 0.48 ns in the
typical-only Liberty, taken with a 10% derate to 0.53 ns), and is captured on the next rising edge.
The sum of its parts leaves about 2.6 ns of this half-cycle path. At 12.5 ns the sum left 3.8 ns,
but run 04 measured +2.33 ns (bank B3), so the path is about 1.5 ns longer than the sum. Moving
the clock to 10 ns takes 1.25 ns from a half-cycle path, which leaves about +1.1 ns.

A CORDIC stage is one 22-bit add or subtract with its select. The plan gave it about 4 ns, which is
what an adder takes when its carry network is sized for speed. Synthesis sizes each adder's carry
network to the clock that it is given, so at 12.5 ns, where the stage had room, it built a chain of
ten ``fa_2`` full-adder cells, and the stage took 10.4 ns from clock to data (run 12). Synthesized
at 10 ns, the stage runs through eight ``fa_1`` cells at about 0.9 ns each with carry-skip gates
between them and meets the clock by 0.201 ns. One iteration per stage keeps the mapper's cost linear
in N (about 500 cells per iteration).

The first and last register of each port sits beside its pins. The minimum input delay is 0, so
each input register needs data delay equal to its clock insertion delay to meet hold. Repair adds
it at the pins, and these buffers are counted in the repair estimate.

On release 1.2's RTL synthesized at 10 ns and routed (run 12), sign-off finds a worst setup slack
of +0.201 ns at ss in the functional mode, from ``g_cordic[7]`` to ``g_cordic[8]`` of the mapper,
and a worst hold slack of +0.113 ns at ff. On release 1.3's layout (run 14) it finds +0.387 ns at
ss, in the walker's ray step (``u_setup.step`` to ``prepared_r1``), with the CORDIC stage at
+0.936 ns, +21.88 ns in shift and +0.116 ns of hold at ff. On release 1.2's own layout at 12.5 ns (run 11) it found
+0.856 ns setup at ss in the functional mode, also between two CORDIC stages, +21.7 ns in shift,
+0.098 ns hold at ff, in shift from the registers' read data to the bridge, and 0.234 ns of skew
at the port registers.

IR drop
-------

The budget is 3% per rail. The slow corner's 1.60 V makes that 48 mV, and the grid is sized for it,
so 3% also holds at the typical 1.80 V where sign-off computes the drop. The specification puts
6 mW on each spoke bank and 9 mW on the hold bank, 57 mW in all, for the 80 MHz part. At 100 MHz
the limits scale them with the frequency to 7.5 and 11.25 mW, 71.25 mW in all. Release 1.2 drew
99.2 mW at the typical corner at 80 MHz, with the logic's power from the workload's activity (run
11; 124.0 mW in run 05).

Each SRAM takes its current through the east and west sides of its supply ring, from the met5
straps that cross it, about 15 of each net over a bank. Those straps run to the west and east die
edges, and every 27 um they meet a met4 strap of the same net in the bands, channels and ends,
whose ends lie 122 um away on the north edge and 367 to 386 um away on the south edge. The current
of any point therefore spreads over many parallel straps. The worst point is the hold bank at the
centre, farthest from the west and east edges.

With the supplies fed at the strap ends on the block edge (444 VDD and 446 VSS points), sign-off
computes 5.84 mV (0.32%) on the worse rail on the layout of run 11, release 1.2 at 80 MHz (8.10 mV
in run 05, before the SRAM ports were gated). The project's own drop check, with its own power
analysis of the workload, gives 6.75 mV on VDD and 7.83 mV on VSS, both at the supply pins of the
hold bank. Both are far inside the 48 mV, so the grid also has room for the 25% higher current at
100 MHz and for the typical-only SRAM power figures.

Skew
----

The clock tree spans 2.6 mm each way from the root. The trunk is balanced by its shape, every sink
passes the same six cells, or seven below a branch that stays early, and the leaves and branch
cells are sized towards the clock's mean arrival (see Clock). The spread is widest at ss, where the
registers in the channels and the north band, up to 700 um from the trunk line, arrive last. The
limit is 0.7 ns.

On release 1.2's layout (run 10) sign-off measures a skew of 0.626 ns, a mean ``clk`` arrival of
2.86 ns at ss and a clock slew of 137 ps at the typical corner, and the project's skew check reads
0.646 ns at ss, 0.340 ns at tt and 0.214 ns at ff over all registers and the 18 macro clock pins.
On release 1.2's RTL synthesized at 10 ns, the tree with branches of four leaves and delay cells
ahead of early branches reads 0.505 ns at sign-off and 0.550 ns on the project's check at ss, with
a clock slew of 126 ps at tt (commit c80d0d0). On release 1.3's layout (run 14) sign-off measures
0.668 ns, a mean ``clk`` arrival of 2.89 ns at ss and a clock slew of 131 ps at tt, and the project's
check reads 0.669 ns at ss, 0.392 ns at tt and 0.248 ns at ff, 0.031 ns under the limit at ss.

Power
-----

The goal is at most 130 mW on the workload at tt at 100 MHz, over the whole run, with the
specification's SRAM figures scaled to 100 MHz (7.5 mW a spoke bank, 11.25 mW the hold bank). The
workload's bench run takes the clock period as a plusarg, so its activity is at 100 MHz.

Release 1.2 had a goal of 100 mW at 80 MHz with the unscaled figures (6 and 9 mW). The table gives
its parts, which follow sign-off's own breakdown, against release 1.0's layout (124.0 mW, release
1.1 124.1 mW).

============================  =================  =================  ===========================
Part                          Release 1.0        Run 10             Change
============================  =================  =================  ===========================
SRAMs, fixed figures          57.0 mW            57.0 mW
SRAM clock pins               29.2 mW            5.6 mW             port gating
clock tree                    14.8 mW            13.6 mW            six cells a sink, fewer cells
registers and gates           14.2 mW            14.4 mW            299 gate copies added
other logic                   8.8 mW             8.6 mW             about 2,500 fewer repair cells
total                         124.0 mW           99.2 mW
============================  =================  =================  ===========================

Release 1.2 was 0.8 mW under its goal. Its energy per cycle gives 1.25 x 99.2 = 124 mW at
100 MHz (71.25 mW of it the SRAMs' fixed figures), about 6 mW under the goal of release 1.3. The
SRAM figures are the kit's typical Liberty and the specification's estimates, so every power
result is an estimate too.

Throughput
----------

A rotation holds 3,294,288 pixels, 32.9 ms at one per clock at 100 MHz. The writer overlaps the
walk, so with spokes offered back to back and ``pix_ready`` high the cost of a spoke is its 3,217
pixels on average plus the overhead below, for consecutive azimuths.

======================================================  ===============
Overhead per spoke                                      Cycles
======================================================  ===============
near-zone pass candidates                               51.3 (42 to 61)
empty rows near the origin, four-row lookahead          6.0 (up to 21)
changeover between pass and walk (prepared contexts)    0, budget 2
total                                                   about 57
======================================================  ===============

The rate is 3,217/(3,217 + overhead). It reaches 0.98 below 65.6 cycles and 0.97 below 99.5 cycles.
The estimate gives 0.982 (about 33.5 ms a rotation). The rate does not depend on N, since the mapper
only adds latency. The walker alone issues 0.985 records per busy cycle on 16 back-to-back spokes,
and 0.984 in the worst case, around azimuth 0.

The testbench measures ``pixel_rate`` as PIXEL_COUNT over BUSY_CYCLES on its workload of 16 spokes
at azimuths 100 to 115, offered back to back, SCALE 256, THRESHOLD 32, ``pix_ready`` high, counted
from a COUNTER_CLEAR before the first spoke, and gets 0.973 against the sign-off goal of 0.97
(34.0 ms). Since BUSY_CYCLES counts from the counter clear, the figure also carries the passes of
the first four spokes, which have no walk, and the final drain. This is why it lies below the
walker's rate.


100 MHz grade
=============

Release 1.3 is a faster grade of the block. ``clk`` runs at 10.0 ns at ss (100 MHz), and the
function, cycle behaviour, outline, pins, pin order, modes and kits are those of release 1.2, which
ran ``clk`` at 12.5 ns (80 MHz). Every other target stays. The port budgets stay 5.0, 5.6 and 16 ns,
because they describe the neighbours' own delays and wires, and the specification's SRAM power
figures are scaled with the frequency.

Cycle behaviour
---------------

The interface gives the busy cycles of a lone pass exactly, through the latency L = N + 36 cycles
from a spoke's completion to the last pixel leaving the pipeline, and the window peak is due five
cycles after the bank read address is registered (see Pipeline). The locked testbench checks both.
No stage is therefore added between spoke completion and the ``pix_`` pins, nor inside a loop that
must close in one cycle, such as the walker's row step or the hold bank's read-max-write. A stage
may be added only off that path, for example between the output FIFO's counters and the APB
registers. A different L would change the specification, the model and the locked testbench, and is
not part of this grade.

Measurement
-----------

Before any change to the RTL, run 12 laid out release 1.2 at 10 ns, once with its netlist
synthesized at 12.5 ns and once with its RTL synthesized at 10 ns.

=========================================  ======================  ================================
Netlist                                    Failing before repair   Routed, sign-off at ss and ff
=========================================  ======================  ================================
release 1.2's, synthesized at 12.5 ns      774, worst -8.984 ns    not routed
release 1.2's RTL, synthesized at 10 ns    242, worst -2.698 ns    setup +0.201 ns, hold +0.113 ns
release 1.3 (runs 13 and 14)               278, worst -6.907 ns    setup +0.387 ns, hold +0.116 ns
=========================================  ======================  ================================

The netlist built for 12.5 ns failed every class of the budgets, by 0.8 to 9 ns, because synthesis
sizes each adder's carry network to the clock that it is given. Its CORDIC stage took 10.4 ns (see
Paths). Synthesized at 10 ns, the same RTL met every timing check of sign-off, but the classes that
bind kept only 0.2 to 0.6 ns. Before repair, release 1.3's worst endpoints are clock gate enables
whose drivers synthesis left unsized for layout (``pix_ready`` to the beat gate copies, -6.907 ns
through a ``nor2_1`` with a 9.0 ns edge over seven gate copies), which the repair after the
tree sizes.

========================  =======  ==========================================================
Unit pair                 Slack    Worst path
========================  =======  ==========================================================
mapper to mapper          +0.201   CORDIC stage to stage, ``g_cordic[7]`` to ``g_cordic[8]``
walker to walker          +0.277   row step loop, ``u_rows.a_rd`` to ``u_rows.a_r0``
window to interpolator    +0.294   ``pixel_2`` to ``weight_0``
interpolator              +0.300   ``weight_4`` to ``value``
``pix_ready`` to output   +0.426   to the output FIFO's count
mapper to window          +0.518   ``u_span.sideband_e`` to ``azimuth_offset_1``
core reset to registers   +0.523   to the enable of the PIXEL_COUNT clock gate
walker to mapper          +0.555   ``u_issue.pixel_x`` to ``u_entry.sum_q``
========================  =======  ==========================================================

Closure
-------

Timing at 10 ns is closed by these means, all of which keep the cycle behaviour:

* Synthesis at the 10 ns clock, which sizes every adder written as an operator to the period.
* The form of the logic where a class binds: a prefix adder written out as gates, a term computed
  a cycle ahead, an enable taken off a loop, or logic moved between existing stages. The nodes of
  a prefix network written in gates are kept, because synthesis would otherwise fold it back into
  a chain of full adders wherever its estimate shows time to spare. Each change is bit-exact with
  the model.
* Placement and repair as in release 1.2, with repair set from the failing paths.
* The clock tree with the limits given under Clock. An early clock tap for the port registers is
  not used, since the ports are timed from the mean clock arrival.

=====================================  ========================================================
Class                                  Change of form in the RTL
=====================================  ========================================================
CORDIC stage to stage                  Sklansky prefix adders (see Mapper arithmetic)
walker row step, row stage gate        Brent-Kung prefix networks, the gate's enable off the
                                       loop (see Walk order)
window to interpolator, interpolator   azimuth weight a cycle later from registered terms, bank
                                       select ahead of the cell offset (see Pipeline)
``pix_ready`` to output                packer state registered for both outcomes of a beat (see
                                       Output)
=====================================  ========================================================

The die is frozen, so a larger netlist raises the starting utilization, which must stay within
45 +/- 0.5%. That allows at most 0.455 x 4,666,059 - 1,810,239 = 312,818 um2 of synthesized
cells, about 23,000 um2 (8%) over release 1.2's 289,789 um2. Synthesis at 10 ns alone takes
298,259 um2 (45.19%, run 12), which leaves about 14,500 um2 for the changes of form. Release 1.3
synthesizes to 302,041 um2 (45.27%, run 14).


Base for metal-only changes
===========================

Release 1.4 is release 1.3 laid out again as a base for changes made in metal alone. Its
function, RTL behaviour, clock, outline, pins, pin order, modes and targets are those of release
1.3. The layout adds 36 clusters of spare cells, and the low byte of ID becomes a metal revision
that a change of metal can set. A later fix then needs new masks only for met1 to met4, their
vias and the contacts up to met1, and every other mask of release 1.4 stays in use. Release 1.5
is the first such change (see Metal revision 0x02).

What a change may touch
-----------------------

A metal-only change may alter the signal wires and vias on met1 to met4, the contacts from li1
up to met1, and the fill of met1 to met4, which is removed where the change routes and put back
afterwards. Everything else is the base and stays exactly as released:

* every cell in its place and orientation, spares, fillers, taps, decaps and antenna diodes
  included
* the macros, the pins and the outline
* the met1 rails, the grid's met4 straps, met5 with its fill, and the grid's vias

A change therefore adds, removes and resizes no cell. It reconnects spare cells and tie outputs,
buffers or delays a net only with spare buffers, spare delay cells or a longer route, and meets
the antenna rule with a spare diode or a jump to a higher signal layer. Signals stop at met4,
since met5 carries only the grid, so a long met4 run takes a diode.

Spare clusters
--------------

A cluster is a fixed mix of 19 cells. Eighteen are packed in three rows around the cluster's
point, and its clock gate stands beside them.

=====================================  =====================================  =====
Role                                   Cell (``sky130_fd_sc_hd__``)           Count
=====================================  =====================================  =====
scan flop with reset                   ``sdfrtp_1``                           2
NAND2                                  ``nand2_2``                            2
NOR2                                   ``nor2_2``                             2
inverter                               ``inv_2``                              2
AND2, OR2, XOR2                        ``and2_1``, ``or2_1``, ``xor2_1``      1 each
MUX2                                   ``mux2_1``                             1
AOI21, OAI21                           ``a21oi_1``, ``o21ai_1``               1 each
buffer                                 ``buf_4``                              1
hold delay cell                        ``dlygate4sd3_1``                      1
antenna diode                          ``diode_2``                            1
tie cell with both outputs             ``conb_1``                             1
clock gate of the cluster's flops      ``sdlclkp_1``                          1
=====================================  =====================================  =====

The 36 clusters hold 684 cells, 72 of them flops, which is 1.7% of the 40,776 placed cells of
release 1.4 (run 17). The cell-origin report lists them as an origin of their own.
Spares are created after the first global placement and before the scan chains are stitched
(Design review, Release 1.4 plan, M5). Every spare cell but the clock gate is fixed in place
before detailed placement and the tree, and the tree builder moves each gate to its flops. All
spares but the flops and the gates are kept from repair and removal. The flops carry no such
mark, because it stops the tree builder at a sink.

Tie map
-------

In the base every spare input is tied, so that no spare cell switches or floats, while the spare
flops still shift with their chains.

============================================  ==================================================
Pin                                           Connection in the base
============================================  ==================================================
inputs of the logic cells, buffer and delay   the cluster tie's low output (``spare_NN_low``)
cell, MUX2 select included
flop D                                        the cluster tie's low output
flop RESET_B                                  the cluster tie's high output (``spare_NN_high``),
                                              so the flop is never held in reset
flop SCD and Q                                the scan chain
flop SCE                                      ``scan_en``
flop CLK                                      the cluster's gate (``spare_NN_clock``)
gate CLK                                      ``clk``, or ``pclk`` in ``spare_00`` and ``spare_01``
gate GATE and SCE                             ``test_mode``
antenna diode                                 unconnected
outputs of the logic cells, buffer and delay  unconnected
cell
============================================  ==================================================

The build differs from the first plan in two places (Design review, Release 1.4 plan, M1):

* Each cluster has its own clock gate, where the plan had one for each group of clusters. A
  change then touches only its own cluster, and each gate costs one branch of the tree.
* The gate's GATE follows ``test_mode``, as its SCE does, instead of the tie's low output. The
  gate's clock is CLK and (GATE or SCE), which is CLK and ``test_mode`` in either form, so the
  gate is shut in the functional mode and open in test. With GATE tied low, sign-off's timer
  propagated the constant and passed over SCE, so it saw the spare flops' clock stopped in shift
  as well, and 21 scan endpoints behind spare flops were unconstrained in both modes (run 15,
  layout B).

``make spare-report``, part of ``make check-layout``, reads the final layout and lists each
cluster's place, contents and clock, the reach, the clusters nearest each unit, the spare flops
by chain and clock and the revision's tie cells. It fails on a missing cluster or cell, on any
pin wired otherwise than this table says, and on a cell out of reach. ``make spare-report-bad``
moves RESET_B of ``spare_10_flop_0`` onto the low output in a copy of the layout and passes only
if the report fails on that pin.

Placement of the clusters
-------------------------

One row of clusters runs along the middle of the north band and one along the middle of the
south band, and one cluster stands in each of the eight channels and at each end of the macro
row, at the row's middle height. Every standard cell must lie within 350 um (Manhattan) of a
cluster. A cluster in the middle of a band of depth d reaches the whole band for half its pitch p
on either side when d/2 + p/2 <= 350 um, so the pitch along a band is at most 700 um - d, with d
taken where the band is deepest.

===========  ===========  ==============  ========  ==========
Region       Depth d      Pitch at most   Clusters  Pitch
===========  ===========  ==============  ========  ==========
south band   385.9 um     314.1 um        17        303.0 um
north band   122.3 um     577.7 um        9         572.4 um
channels     \-           \-              8         \-
ends         \-           \-              2         \-
===========  ===========  ==============  ========  ==========

The band rows start half a pitch from the core's west edge and use the whole core width of
5,151.54 um. The APB bridge lies at the west end and in the south band beside it, so the clusters
west of the middle of bank B0 and below the macro row's top, ``spare_00`` at the west end and
``spare_01`` in the south band, clock their flops from ``pclk`` (Design review, Release 1.4 plan,
M4). A third, in the north band, once took ``pclk`` as well, and stretched the ``pclk`` root's net
along the north band until four of its branches missed the slew limit (run 15).

On the layout of release 1.4 (run 17, which rebuilt layout C of run 15 to the bit) the spare
report gives these figures:

===============================================  ===============================================
Figure                                           Result
===============================================  ===============================================
clusters, cells                                  36, 684
connections of the tie map checked               2,088, none different
largest distance to the nearest cluster          342.4 um, a mapper register to ``spare_22``
95th percentile                                  276.2 um
cells over 350 um                                0 of 40,092
clusters nearest the cells of a unit             at least 3 in each of the 19 units of 20 or
                                                 more flops (fewest in ``g_slice[0]``)
spare flops by chain                             16 in chain 0, 24 in chain 4, 32 in chain 7
spare flops by clock                             68 on ``clk``, 4 on ``pclk``
metal revision                                   0x01 from 8 tie cells
===============================================  ===============================================

Spare flops in the chains and on the tree
-----------------------------------------

The spare flops are stitched by location like every other flop, so they fall into the chains
that pass their clusters. In release 1.4 the chains hold 931 and 932 flops. The four ``pclk``
spare flops lie in chain 0 among its 92 ``pclk`` flops, ahead of the lockup latch. A lockup latch
takes the clock of the last working flop before it and never a spare flop's. A spare gate never
opens in the functional mode, and a latch on its clock would make the tree copy the gate.

Each spare gate is a gated group that fits in one leaf, so the tree keeps it whole at the tap
nearest its cluster and balances its branch with the others. In the functional mode the spare
gates are shut, and the project's skew check leaves out the spare flops behind them, 68 on the
release layout. In shift they are timed, and the skew figures of both modes cover every other
sink.

A change that uses a spare flop connects its D, moves its RESET_B from the tie to the reset net
of its clock domain after that domain's synchronizer, and moves its gate's GATE from ``test_mode``
to the enable that it needs, or to the tie's high output for a flop clocked in every cycle. The
tree's cells stay as they are.

Metal revision
--------------

ID (0x000) reads 0x52534301. Its low byte is the metal revision, 0x01 in release 1.4, and every
metal-only release sets a new one. ``rsc_revision`` states the value as ``METAL_REVISION`` in
RTL that both kits share. Each bit is a module of its own that synthesis keeps in place, so the
netlist holds one ``conb_1`` tie cell per bit (``u_regs.u_revision.g_bit[I].u_bit``), and its
output enters a gate of the register read path as a real input. In release 1.4 bit 0 takes the
tie's high output and bits 1 to 7 its low output. A change flips one bit by moving one gate
input from one output of its tie to the other.

The floorplan's tie repair puts a new tie cell beside every tied pin and removes the old one,
which would lose these eight cells and their names. A hook after synthesis keeps them from it and
stops the flow unless it finds exactly eight. The IHP reference reads the same value, and both
netlists are proved equal to the RTL.

Clock tree
----------

The spare gates add 36 gated groups to the tree, nine of them in the north band, where release
1.3's latest registers already were. On release 1.3's tree the first base read 0.801 ns of skew
at ss (run 15, layout A). The tap's split cell over the north band's branches stood on the trunk
line in the south band and drove its wire round the hold bank (0.521 ns, with a 0.413 ns edge),
and the writer's gate behind it took 0.650 ns on that edge. The writer and the walker's row stage
arrived at up to 3.66 ns. Four changes of the tree followed.

=======================================================  ==========================================
Change                                                   Effect at ss
=======================================================  ==========================================
the split cell over a far group stands in the nearest    the writer's and the row gate's branches
channel, halfway up to the group, so that the tap and    from 3.66 to 3.44 ns
that cell each drive half of the way round the macros
a gated group that fits one leaf stays whole at the tap  no spare gate is copied, and gate copies
nearest its centre                                       fall from 354 to 320
``clkbuf_1`` and ``clkbuf_2`` may stand ahead of an      91 such steps, 160 free branch cells
early branch, a finer step than the delay cells          against 73 in release 1.3
``clkdlybuf4s50_1`` is left out of the sizing of         a lone register behind it had set the
leaves and branch cells, and stays a choice ahead of     skew alone at 0.691 ns, 0.14 ns after any
a branch                                                 other sink (run 15, layout B')
=======================================================  ==========================================

The structure under Clock holds otherwise. On the release layout the tree's estimate reads
2.14 ns at the taps and 2.98 ns at the sinks on average (2.77 to 3.30 ns), and 858 registers and
5 SRAM clock pins sit seven cells below the port. Repair aims at 0.25 ns of setup slack, because
routed slack comes out about 0.15 ns under the global route's estimate.

Margins
-------

The base leaves room for a later change, which adds wires and loads to the nets that it touches.

=========================================  ======================  ===========================
Margin                                     Aim                     Release 1.4 (run 17)
=========================================  ======================  ===========================
skew at ss, project's check                at most 0.650 ns        0.564 ns, 136 ps under 0.7
setup slack, func mode at ss               at least +0.387 ns      +0.431 ns
power on the workload at tt                at most 130 mW          125.59 mW, spares included
=========================================  ======================  ===========================

Release 1.3 left 31 ps of skew, with its latest sinks in the north band. The plan put the spare
gates' clock pins and branches at about 1 mW. The clock tree of release 1.4 draws 17.73 mW against
release 1.3's 17.67 mW.

Metal-only trial
----------------

A trial change shows that the base can be changed in metal alone and signed off. It runs on a
copy of the routed base by the functional ECO method of release 1.1, and is not released. The
project's sources stay as they are. The trial's changes are patches in ``eco/metal/`` at commit
ff9cd04, which ``make metal-source`` applies to a copy of the RTL, the model, the testbench and
the cases: ``METAL_REVISION`` 0x02, a sticky output stall flag in STATUS bit 5 (set in a cycle in
which ``pix_valid`` is high and ``pix_ready`` low, cleared by the core reset), the testbench's ID
of 0x52534302 with a check of the flag at the end of every run, and one new case,
``output_stall``. ``make metal-synth`` synthesizes the patched RTL, which the changed layout is
proved equal to.

``make metal-eco`` is the flow stage that release 1.5 uses. It copies the base's routed
database from before the fill into the trial's own build folder and makes the change there:

* The stall flag takes a ``clk`` spare flop of the cluster nearest ``pix_valid``, reset from the
  core reset after its synchronizer, with its gate opened.
* Its next state comes from an OAI21 and two inverters, with the spare delay cell on
  ``pix_ready`` for hold at the port.
* Spare buffers of the clusters on the way repeat the flag every 450 um at most across the block.
* A NAND2, a NOR2 and an OR2 beside the read register of STATUS bit 5 merge the flag into the
  read value. The select of the STATUS read is found in the base by its logic function, not by a
  net's name.
* Revision bits 0 and 1 move to their ties' other outputs, which gives 0x02.

Only the changed nets are routed, on met1 to met4, while every other net is held as it stands. An
antenna is cured by a jump to a higher layer first and by the nearest free spare diode after.
The stage then checks that no cell was added, removed, moved or resized, that every net is
routed and that no held net changed, and the flow's fill, report and stream stages follow as on
the base. ``make metal-bench`` runs the patched testbench at gate level on the trial's routed
netlist. It reads ID after every reset and sets, clears and reads the flag, so it fails on the
base's netlist. ``make metal-signoff`` runs sign-off on level
``rsc_metal``, whose limits equal the block's: the frozen check against the routed base (ports,
pins, pin order, outline and the base layers, with met5 and via4 held), equivalence to the
patched RTL, routing, antenna, DRC, LVS and timing in both modes.

On the release layout (run 16) the change reconnected 18 cells: the flop, gate, logic and first
repeater of ``spare_13``, five more repeaters, three gates of ``spare_01``, the read gates of the
two revision bits that change and STATUS bit 5's read register. It routed 31 nets again, their wire
from 2,137 to 5,029 um, and used no spare diode. Fill came out of met2 to met4 where the new wires
run and went back after them, 798 shapes fewer in all, and met5's 76,160 fill shapes stayed.
Sign-off of ``rsc_metal`` passed its 16 checks with no cell added, removed, resized or moved.

================================  ===============  ===============
Figure                            Base (run 17)    Trial (run 16)
================================  ===============  ===============
setup slack, func mode at ss      +0.431 ns        +0.430 ns
hold slack at ff                  +0.116 ns        +0.116 ns
clock skew, sign-off              0.580 ns         0.578 ns
wire                              2.940 m          2.943 m
================================  ===============  ===============

The stage took 2 minutes on four threads from the routed base, 6 s of it for the change itself,
and sign-off of ``rsc_metal`` 30 minutes on six threads, nearly all of it in DRC.


Metal revision 0x02
===================

Release 1.5 is release 1.4 changed in metal alone, the first such change on the base. Release 1.4
is signed off at commit 904380d (run 17). A change of this kind is what chip integration asks for
once the base layers are committed to masks, so every cell in its place and orientation, the pins,
the outline and every layer that the change does not route on stay exactly as released. Only
signal wires, their vias and their fill change. The block ``rsc`` stays as released in 1.4, and
release 1.5 is signed off as its level ``rsc_metal``.

Function
--------

The display software asks for two changes, both in the register file's view of the spoke input. A
COUNTER_CLEAR write also clears SPOKE_ERRORS and SHORT_SPOKES, so that one write starts a common
interval for every statistic. STATUS bit 5, header_held, is a sticky flag that is set when the
writer refuses a header because the header's bank is still being walked while CTRL.enable is 1,
which shows that the converter has fallen behind the radar. A COUNTER_CLEAR write and the core
reset clear it. ID reads 0x52534302. The Radar scan converter interface, section Registers, gives
the exact rules and the values of release 1.4, since a part in the field may be either.

The flag follows the writer's own refusal, not the port. ``spk_ready`` is a register raised only
for a beat already seen waiting, so it is low in the first cycle of every header, and a flag set on
``spk_ready`` low at the port would be set by every spoke (Design review, Release 1.5 plan, N1).
A header shown through a core reset waits for CTRL.enable, which the reset leaves at 0, so only
refusals with CTRL.enable at 1 set the flag and STATUS still reads 0 after a core reset (N2). The
refusal passes through one register, as the writer's stray-beat and short-spoke events do, so the
flag and the counts meet a clear in the same cycle (N4).

Nothing on the pixel path, in the writer's handshake, in throughput or in the cycle behaviour at
``spk_`` and ``pix_`` changes, so the record stream of every bench run equals release 1.4's.

Sources
-------

Release 1.5 is made by the method of release 1.1 and of the trial. The project's RTL, model,
testbench and cases stay as released in 1.4, the testbench and cases as locked, and the change is
a set of patches in ``eco/metal/`` that ``make metal-source`` applies to copies. These patches take
the place of the trial's, and the trial (run 16) is rebuilt from commit ff9cd04, the last that
holds its patches. ``make metal-cases`` writes the patch of the cases from the patched model, and
``make metal-synth`` synthesizes the patched RTL, which the changed layout is proved equal to.

In the patched RTL the writer registers ``header_refused`` from a header offered outside an open
spoke with CTRL.enable at 1 and its bank busy. The register file holds ``header_held``, whose next
state is ``header_refused | (header_held & ~counter_clear)``, and reads it as STATUS bit 5. The
clears of SPOKE_ERRORS and SHORT_SPOKES take ``counter_clear`` as a further term, and
``METAL_REVISION`` is 0x02.

Change on the routed base
-------------------------

``make metal-eco`` makes the change on a copy of release 1.4's routed database from before the
fill, with the trial's stage. It reconnects spare cells and tie outputs, routes only the changed
nets while every other net is held, and checks that no cell was added, removed, resized or moved.

* The COUNTER_CLEAR decode joins the clear of SPOKE_ERRORS and of SHORT_SPOKES at the root of
  each clear's buffer tree, so both the enable of each count's clock gate and its next state
  follow. The root's base driver moves to a new net and a spare gate drives the root in its place.
  The spoke-errors clear is held in the base as its complement, so it takes an AND2 with
  ``~COUNTER_CLEAR`` (in ``spare_03``). The short-spokes clear is true, so it takes an OR2 with
  COUNTER_CLEAR and the cluster's buffer onto the root's 11 loads (in ``spare_01``, whose gates
  serve although its flops are on ``pclk``). The change takes the decoded clear nets where the
  base netlist holds them. Where synthesis folded a clear into its counter, the change rebuilds
  the net from spare gates, and its run record says so.
* The base's only copy of ``~COUNTER_CLEAR`` is a weak ``or2_1``, so each cluster that needs the
  complement inverts the ``buf_12`` copy of the true value with its own spare inverter.
* Spare gates of ``spare_18``, 150 um from the writer's registers, form the refusal from the
  writer's own nets (a header offered, no spoke open, CTRL.enable, the bank's busy bit), and a
  ``clk`` spare flop of the same cluster registers it. The busy term is ``~header_ok``, whose only
  copy is a weak ``buf_1`` 200 um away, so it enters on the OAI21's light B1 pin, which keeps its
  slew at ss within 0.75 ns.
* One net carries the registered refusal west to a ``clk`` spare flop that holds the flag, in
  ``spare_02`` at the west end of the north band, about 550 um from the register file. Spare gates
  there form the flag's next state. ``spare_00`` and ``spare_01`` clock their flops from
  ``pclk``, and ``spare_03``, the nearest ``clk`` cluster to the register file, has its gate's
  GATE and SCE on a branch of ``test_mode`` that runs on met4. Opening that gate would cut the GATE
  branch, and the SCE branch would then break the antenna rule on met2 (partial ratio 519 against
  400) without GATE's gate area if held, or change met4 if routed again. The change therefore
  passes over any cluster whose opened gate would leave such a net behind.
* The flag is merged into the read value of STATUS bit 5 beside the read register. The true copies
  of the STATUS select hang on a weak ``and2_0`` or on a net with met4, so the select's complement
  is read at ``spare_03``, where a NOR2 with the access's write bit and a NAND2 with the flag form
  the read term, and a NAND2 of complements in ``spare_01`` merges it into the register's D input.
* Both flops take the core reset net after its synchronizer on RESET_B, and the GATE of each of
  their clusters' clock gates moves from ``test_mode``, where the base has it, to the tie's high
  output. SCE stays on ``test_mode``. A GATE on the tie's low output would read as a stopped clock
  in sign-off's timer.
* Revision bit 0 moves to its tie's low output and bit 1 to its tie's high output, which gives
  0x02.

Opening a cluster's gate also clocks that cluster's other spare flop in every cycle. The spare
report names such flops, so that no later change plans them as gated registers (N6).

The refusal's net runs west along the north band from ``spare_18`` to ``spare_02``, repeated by
the buffers of clusters that alternate between the north band and the channels, with met2 down
into each channel and met3 along the band. The flag's own net then runs down the west end
through ``spare_00`` to the read term at ``spare_03``. Each repeated hop is sized from the antenna
limit of its layer for the receiving pin and from the slew limit, not from a fixed distance, and
each value is taken from the copy in its buffer tree that reaches the spare within those limits
with the least slowing, with the wire taken at twice the LEF's capacitance. The long vertical runs
lie on met2, whose thin metal allows a longer hop within the antenna ratio, and the met3 runs are
kept within their limit. With met4 held, a fixed repeat of 450 um at most would stop the net at
its first hop, since the north band's clusters stand 572 um apart, and one met3 hop of that
length into a ``buf_4`` input breaks the antenna ratio with no free layer above to jump to (N3).
An antenna is cured by a jump up to met3 first and by the nearest free spare diode after.

A base net that loses a pin keeps its other wires, and only the branch to the lost pin is cut, so
that no wire of the base on a held layer is ripped up (N5). This covers the ``test_mode`` leaf at
each opened gate, the clear nets of the counts, the D net of the read bit and the revision bits.

Masks
-----

A metal-only change is priced by the masks that it cuts again, so release 1.5 routes on as few
layers as timing and the antenna rule allow. Its signal routes lie on met1 to met3, with met4, via3
and met4's fill held as well as met5, via4 and met5's fill. Fill is removed and redone only on the
layers that the change routes on. If met4 must carry part of the change, the run record names the
net and the reason, and via3 and met4 join the changed masks.

=======================================  =======================================================
Target                                   Release 1.5
=======================================  =======================================================
cells added, removed, resized and moved  0 of each
layers of the change's routes            met1 to met3
held layers                              met4, via3, met5, via4, the fill of met4 and met5, and
                                         every layer below mcon
changed masks                            mcon, met1, via, met2, via2, met3 and the fill of met1 to
                                         met3 at most
=======================================  =======================================================

The project's changed-mask list compares release 1.5's GDS with release 1.4's layer by layer and
gives each layer that differs with its name, its GDS layer and datatype, and the shapes added and
removed. It fails on a changed layer outside the set above, on a layer that it cannot name and on
a file that it cannot read, and a copy of release 1.5's GDS with one shape added on a base layer
must make it fail. The Integration notes carry the list as the masks to order.

Sign-off
--------

Level ``rsc_metal``, whose locked limits equal the block's, is signed off in full on the release
layout, not only in the checks that a change of metal touches. Its run covers lock, design, the
bench with the patched testbench and cases, gate-level simulation, coverage and mutants of the
patched RTL at the block's bars, equivalence to the resynthesized patched RTL, crossings,
structure, timing in both modes at every corner, placement, routing, antennas, the grid, power on
the workload within 130 mW, IR drop, DRC and LVS. Its frozen check runs against release 1.4's
routed DEF and keeps the ports, pins, pin order, outline and base layers, with met4, via3, met5
and via4 named as held. Its goals hold the cells added, removed, resized and moved at 0, and the
release bars follow with ``--release`` after a run with ``--record``.

``make signoff`` rebuilds the block ``rsc`` to the bit of release 1.4, whose DEF and GDS must equal
those of run 17, and signs it off as before. It then builds the metal level and runs its sign-off.
The project's own checks run on release 1.5's layout as on the base:

* skew and IR drop per rail
* the scan shift through all eight chains, with the used spare flops in their chains
* the four-state check, with STATUS bit 5 and the flag known after reset
* the spare report, which lists the spares that the change uses as used, checks the rest against
  the tie map, gives the reach over the unused spares and names the flops clocked in every cycle
* the record stream of the twelve bench runs, equal to that of release 1.4's netlist
* the changed-mask list

The IHP reference of release 1.5 is synthesized from the patched RTL (``make metal-reference``),
so that the shipping part and the second source keep one function. It must meet 80 MHz at slow, be
proved equal to the patched RTL and give a pixel stream equal to that of release 1.5's sky130hd
netlist.

Tests
-----

The patched testbench reads ID 0x52534302 after every reset, and every locked check of release
1.4's bench still holds. The locked run threshold_change shows a header through a core reset and
still finds STATUS at 0 after it. New cases, written from the interface, cover the flag and the
clear:

* a header held while its bank is busy with CTRL.enable at 1 sets the flag, which reads 1 until a
  COUNTER_CLEAR write clears it
* a refusal whose event falls in the cycle of the clear leaves the flag at 1
* a COUNTER_CLEAR write clears SPOKE_ERRORS and SHORT_SPOKES, and an event in its cycle is counted
  after it
* a header held while CTRL.enable is 0, and a paced run in which every header is taken in its
  second cycle with CTRL.enable at 1 and its bank free, both end with the flag at 0
* the core reset alone, the APB reset alone and both together, with the flag set and in
  mid-traffic, each followed by an access in the first cycle after the reset ends

The patched testbench passes at gate level on release 1.5's routed netlist and fails on release
1.4's. Each new behaviour is caught by a mutant of the patched RTL or a fault entry of level
``rsc_metal`` that fails a named run, the refusal term among them (N1).

Result
------

On release 1.4's layout (run 18) the change reconnected 35 cells, 30 of them spares in 12
clusters, and routed 59 nets again, their wire from 4,304 to 14,182 um. No cell was added,
removed, resized or moved, no spare diode was needed, and no antenna or routing violation was
left. Every route lies on met1 to met3, and the changed-mask list finds eight masks changed (mcon,
met1, via, met2, via2, met3 and the fill of met2 and met3), with met4, via3, met5 and via4 equal
to release 1.4's. The change itself takes about 15 s, and 52 s on eight threads with the fill,
the reports and the GDS. Sign-off of ``rsc_metal`` in full on this layout (run 19) passed its 31 checks, the 14 faults
among them. Its frozen check counts 60 nets routed again, one more than the stage, because it
counts the changed fill as a net. The fallback to a spare diode was tried once on a scratch copy
and routed clean. The release run (run 20) rebuilt the change to the bit, and level ``rsc_metal``
passed sign-off and ``--release`` there.

================================  ===============  ===============
Figure                            Base (run 17)    Release 1.5
================================  ===============  ===============
setup slack, func mode at ss      +0.431 ns        +0.431 ns
setup slack, shift mode at ss     +21.734 ns       +21.734 ns
hold slack at ff                  +0.116 ns        +0.116 ns
clock skew at ss, own check       0.564 ns         0.563 ns
power, workload at tt             125.59 mW        125.64 mW
IR drop, sign-off                 7.40 mV          7.40 mV
wire                              2.940 m          2.950 m
spare reach, largest              342.4 um         342.4 um
================================  ===============  ===============

The IHP reference synthesized from the patched RTL meets setup at slow at 80 MHz with
+3.287 ns and is proved equal to the patched RTL. Its stream check against release 1.5's routed
sky130hd netlist passes on the patched bench (38,607 records in 41,147 cycles from both starts).


Release 1.6
===========

Release 1.6 lays the block out again from the patched sources, in release 1.4's outline with its
pins and pin order, so that it takes release 1.5's place in the chip. The patches add to release
1.5's function the mend of the first walks' window: each walk's context carries the banks of
spokes k-7 to k (spokes 0 to k before spoke 7), and the window ANDs them into the spoke mask
(sections Per-pixel results, and Writer and bank release). ID reads 0x52534303. Release 1.5 holds
off only the bank after spoke k during walk k before spoke 7, so a spoke that completes in one of
banks k+2 to 7 while the walk runs enters its spoke mask, and the records of walks 4 and 5 after a
core reset then depend on when later spokes complete.

Layout
------

The mend holds eight bank bits in each of the four walk contexts, 32 flops with their load
enables, and a term in each of the eight lanes of the window's spoke mask. A change in metal would
need about 40 spare cells near the sequencer and the window, and the patched RTL would need a
second form, one bit a context, for the changed layout to be proved equal to it. The release is
therefore a new layout by the block's flow. ``make metal-final`` runs the block's rules with the
level's folder ``build/rsc_metal/`` and the patched RTL, and every floorplan value of the block
holds: the outline of 5,171.78 x 927.52 um sized from release 1.4's frozen cell area, the macro
row, the pins, the grid, the clock tree's structure, the 36 spare clusters and the eight revision
ties. The patches add 659 cells and 38 registers to release 1.4's synthesized netlist (28,689
cells, 0.14% more area), so the starting utilization stays within the block's 45%.

Release 1.5's change in metal (``flow/metal_eco.tcl``, ``scripts/mask_list.py`` with
``eco/metal/masks.txt``, ``scripts/metal_picture.tcl``) stays in the tree but is not part of the
build, and runs as released at commit 6e43fc6, which rebuilds release 1.5 to the bit of run 18.

Sign-off
--------

Level ``rsc_metal``, whose locked limits equal the block's, is the release's layout and is signed
off in full, as the block is. Its frozen check runs against release 1.4's routed DEF and keeps the
ports, pin shapes, pin order and outline. Its faults are the 14 of release 1.5's change, whose
revision fault now plants 0x02, and the 3 of the window mend. The project's own checks on the
layout (``make metal-checks``) are those of the block, with the skew held to 0.65 ns, 50 ps inside
the block's limit:

* skew at every corner, drop per rail and starting utilization
* the scan shift through all eight chains and the four-state check of the patched RTL
* the spare report with revision 0x03, and its bad copy
* the block's floorplan check on the placed database
* outline, pins and pin order against release 1.4's routed DEF
* the hand-off views and their checks
* the gate-level runs of the patched testbench, the ``first_spokes`` run among them
* the record stream of the twelve locked runs, equal to that of release 1.4's routed netlist

The IHP reference is synthesized from the patched RTL (``make metal-reference``), and its stream
is compared with this layout's routed netlist.

Tests
-----

The patched testbench reads ID 0x52534303 after every reset. Its ``first_spokes`` run offers spokes
at azimuths 640 and 645 to 648 with every cell 0 and then late spokes at 642 and 643 with every
cell 255, so that walk 4 may read spokes 5 and 6 only if it reads outside its window. The run fails
on release 1.5's RTL and routed netlist (record 448, counted from 0, pixel (908, 1135), 0x9C646FFF
for 0x9C646F00) and passes on the patched RTL and on this layout's routed netlist.

Result
------

Run 25 laid the level out in about two and a half minutes on eight threads and signed it off in
full (31 checks), with the frozen check finding the ports, pins, pin order and outline unchanged.
The layout passes every floorplan check of the block. Setup, hold and power lie within a few
hundredths of release 1.5's, and the skew keeps more margin.

================================  ======================  ======================
Figure                            Release 1.5 (run 20)    Release 1.6 (run 25)
================================  ======================  ======================
setup slack, func mode at ss      +0.431 ns               +0.448 ns
setup slack, shift mode at ss     +21.73 ns               +21.72 ns
hold slack at ff                  +0.116 ns               +0.111 ns
clock skew at ss, own check       0.563 ns                0.416 ns
power, workload at tt             125.64 mW               125.85 mW
IR drop, sign-off                 7.40 mV                 7.36 mV
wire                              2.950 m                 3.132 m
spare reach, largest              994.7 um (buffers)      343.8 um
================================  ======================  ======================

Release 1.5's spare reach is that of its unused buffers after its change took 11 of them; release
1.6 uses no spare.

Compact derivative
==================

Release 1.6 also adds the level ``rsc_compact``, a second layout of its function for a lower-cost
display console. That console offers the converter a slot of at most 2,400 um east to west by
1,600 um north to south, with the video neighbour on the north side, the frame-buffer neighbour
on the south side and the APB bus from the west, as for the block. The derivative is built from
the patched sources of section Release 1.6, so ID reads 0x52534303. Its clock,
modes, ports, port budgets and targets are those of the block, and the interface and function are
not restated here. The block ``rsc`` stays as released and rebuilds to the bit.

The derivative is laid out by the block's flow and hooks, which read its own floorplan values
from ``flow/compact/config.mk`` (``make compact-<target>``, build folder
``build/rsc_compact/``). Figures below come from the derivative's floorplan runs (run 21) unless
another run is named.

==========================  =======================================================
Item                        Value
==========================  =======================================================
sign-off level              ``rsc_compact``, the block's limits with a die-area goal
slot                        at most 2,400 x 1,600 um, long sides north and south
die-area goal               at most 3.80 mm2 (release 1.5: 4.797 mm2)
starting utilization        60% of cells (synthesized, with the spares) and macros
clock                       ``clk`` 10 ns, ``pclk`` 40 ns, shift 50 ns
==========================  =======================================================

Outline
-------

The nine macros do not fit one row in the slot, so the eight spoke banks stand in two rows of
four that face a middle band, and the hold bank stands at the east end of that band. From south
to north the core stacks a south band, the south row, a strip, the hold bank, a strip, the north
row and a north band. The core height follows from that stack, with each macro's port 0 face
moved onto the SRAM pin grid. A bottom face with pins stands 0.8 um below a multiple of 6.9 um,
and the top face of the north row 0.8 um above one. The core width follows from the area at 60%
starting utilization of the synthesized cells, the spare cells and the macros, and must be no
less than a row of four banks with its channels and end bands.

======================================  =======================================================
Quantity                                Derivation
======================================  =======================================================
standard cells                          302,511 um2 synthesized (28,261 cells) and 5,714 um2 of
                                        spare clusters, 308,225 um2
macros                                  8 x 479.78 x 397.50 + 683.10 x 416.54 = 1,810,239 um2
core area from utilization              (308,225 + 1,810,239) / 0.60 = 3,530,773 um2
south row, port 0 face (bottom)         10.88 + 145 south band = 155.88, on the grid 157.90 um
hold bank, port 0 face (bottom)         157.90 + 397.50 + 60 strip = 615.40, on the grid
                                        620.20 um
north row, port 0 face (top)            620.20 + 416.54 + 80 strip + 397.50 = 1,514.24, on the
                                        grid 1,518.80 um
core height                             1,518.80 + 60 north band - 10.88, in whole rows
                                        1,569.44 um (577 rows)
row of banks                            4 x 479.78 + 3 x 90 channels = 2,189.12 um
core width                              the larger of 3,530,773 / 1,569.44 = 2,249.7 um and
                                        2,189.12 + 2 x 45 end bands = 2,279.12 um, on the site
                                        grid 2,279.30 um
core                                    2,279.30 x 1,569.44 um = 3,577,225 um2, 1.45:1
die                                     core plus 10.12 um east and west and 10.88 um north and
                                        south, 2,299.54 x 1,591.20 um = 3.659 mm2
slot margins                            100.46 um east to west, 8.80 um north to south
starting utilization                    (308,225 + 1,810,239) / 3,577,225 = 59.2%
======================================  =======================================================

The width is set by the rows, not by the area, so the starting utilization comes out just under
60%. The die is 23.7% smaller than release 1.5's. The outline is fixed at the cell area of the
first floorplan (``FROZEN_CELL_AREA``), and the flow stops if the die leaves the slot. The plan's
rough fit is kept below for comparison.

=====================  =================  ======================================================
Figure                 Rough fit          Result
=====================  =================  ======================================================
core                   2,280 x 1,552 um   2,279.30 x 1,569.44 um
die                    2,300 x 1,572 um   2,299.54 x 1,591.20 um, 3.659 mm2
north band             100 um             61.52 um
south band             100 um             147.02 um
strips                 70 um each         84.56 um north, 64.80 um south of the hold bank
channels               90 um              89.70 um outer, 90.16 um in the middle
end bands              \-                 45.08 um west, 45.54 um east
=====================  =================  ======================================================

The bands moved from the rough fit where the units behind the pins needed it. The output FIFO and
packer (3,143 cells) take 1,300 um of a 147 um south band, and the writer's 291 cells need about
40 um of the north band. An end band holds a spare cluster beside the macro halo, which a 36 um
band could not legalize.

Macros
------

The rows are centred east to west, and the hold bank ends flush with their east end, so it faces
all of B3 and B7 and the east 113.6 um of B2 and B6. In the middle of the band it would face two
banks of each row, and its strips would have to carry their read data and addresses as well as
its own pins (Design review, Release 1.6 plan, C2). The north row is mirrored so that every port
0 faces its band, and the two banks east of the middle of each row are turned about the y axis
as well.

=========  ========================  =========  =========  ===========  ==============
Bank       Instance                  x, um      y, um      Orientation  Port 0 face
=========  ========================  =========  =========  ===========  ==============
B0         ``g_slice[0]``            55.20      1,121.30   MX           north, top
B1         ``g_slice[1]``            624.68     1,121.30   MX           north, top
B2         ``g_slice[2]``            1,194.62   1,121.30   R180         north, top
B3         ``g_slice[3]``            1,764.10   1,121.30   R180         north, top
hold bank  ``u_hold``                1,560.78   620.20     R0           south, bottom
B4         ``g_slice[4]``            55.20      157.90     R0           south, bottom
B5         ``g_slice[5]``            624.68     157.90     R0           south, bottom
B6         ``g_slice[6]``            1,194.62   157.90     MY           south, bottom
B7         ``g_slice[7]``            1,764.10   157.90     MY           south, bottom
=========  ========================  =========  =========  ===========  ==============

The places are the lower-left corners of the macros, whose instances end in ``.bank.memory``.
Port 1 of every spoke bank faces the middle band, and port 1 of the hold bank faces the north
strip. The port 0 pins of a 256x32 bank (address, mask, write and read data) lie in the 335 um of
its face nearest its port 0 side pins. Under MX and R0 they sit at the west end of the face, and
the bank's port 0 read data leave west. Under R180 and MY they sit at the east end, and the data
leave east. Port 0 reads word w+1 during walks, so these 32 bits of each bank must reach its read
slice in the middle band. The turn gives the data of B0 and B4 the west end band as their nearest
way down, those of B1 and B5 the channel west of them, those of B2 and B6 the channel east of
them, and those of B3 and B7 the east end band. The middle channels then hold only port 1 side
pins, and they are left to the write bus to the south row, the clock root and the resets.

===========  ==========  ===========  =====================  =====================
Orientation  Banks       Port 0 face  Port 0 side pins       Port 1 side pins
===========  ==========  ===========  =====================  =====================
MX           B0, B1      north        west                   east
R180         B2, B3      north        east                   west
R0           B4, B5      south        west                   east
MY           B6, B7      south        east                   west
R0           hold bank   south        west                   east
===========  ==========  ===========  =====================  =====================

The side pins are the port's address bits, chip select and write enable on met3 and met4. As in
the block, part of each port 1 address lies on the face that holds port 0, and those bits run
through the channel beside the bank within their cycle.

With each bottom face 0.8 um above a grid line, as the block places its top faces, global
routing overflowed by two tracks at the south-west corner of the hold bank and at B6 (run 21).
Bottom faces 0.8 um below a grid line keep the tracks of the router's cells along their pins, and
global routing then ends with no overflow.

Regions
-------

Every region and blockage is found from the placed macros and the pins, not from fixed figures.

=========  ==================  ==================  =====  ================================
Region     x, um               y, um               Cells  Contents
=========  ==================  ==================  =====  ================================
slice 0    10.2 to 580.0       1,061.3 to 1,101.3  163    read slice of B0
slice 1    579.7 to 1,149.5    1,061.3 to 1,101.3  156    read slice of B1
slice 2    1,149.6 to 1,540.8  1,061.3 to 1,101.3  166    read slice of B2, west of the
                                                          hold bank
slice 3    1,719.1 to 2,288.9  1,061.3 to 1,101.3  163    read slice of B3, alone in the
                                                          north strip
slice 4    10.2 to 580.0       575.4 to 615.4      156    read slice of B4
slice 5    579.7 to 1,149.5    575.4 to 615.4      173    read slice of B5
slice 6    1,149.6 to 1,540.8  575.4 to 615.4      161    read slice of B6, west of the
                                                          hold bank
slice 7    1,719.1 to 2,288.9  575.4 to 600.2      165    read slice of B7, alone in the
                                                          south strip
writer     949.8 to 1,349.8    1,538.8 to 1,580.3  291    spoke writer, 400 um centred on
                                                          the ``spk_`` pins
output     499.8 to 1,799.8    10.9 to 137.9       3,143  output FIFO and packer, 1,300 um
                                                          centred on the ``pix_`` pins,
                                                          alone in its part of the band
packer     over the pins       lowest 7 rows       73     ``pix_`` registers and the
                                                          packer's credit and count
                                                          registers
hold       1,460.8 to 1,540.8  620.2 to 1,036.7    455    near-zone hold, at the hold
                                                          bank's west end
datapath   1,160.8 to 1,460.8  620.2 to 1,036.7    5,484  peak engine and interpolator,
                                                          west of the near-zone hold
=========  ==================  ==================  =====  ================================

A slice covers its bank's width and half a channel on either side, 40 um deep beyond the 20 um pin
row band of the port 1 face. A slice whose bank reaches over the hold bank with its middle west of
it stays west of the hold bank, and the slices of B3 and B7 are the only cells in their strips.
The sequencer, mapper and walker fill the rest of the middle band, and the APB bridge its west
end. The writer's bank azimuths and word counts (``u_writer.g_meta``) are read by the window and
the sequencer on every pixel, so they are left out of the writer's region and stand beside their
readers, as in the block.

Each ``pix_`` register stands over its own pin in the lowest row with room, and the packer's
credit and count registers stand over ``pix_ready``. They are fixed until global placement has
ended and are then free for legalization and repair. Left to global placement, the ``pix_``
registers spread with the FIFO up to 600 um from their pins.

Soft blockages keep global placement out of the channels, out of a 20 um pin row band on both
faces of every macro, out of the end bands beside both rows, out of the north band outside the
writer's region and out of the south band outside the output region. The macro placer's own soft
blockages over the strips and the north band's corners are removed, since the plan puts read
slices and spare clusters there. Global placement still leaves a few gates in the channels (26 in
6 channels in run 21), and these move to the nearer mouth of their channel before legalization.
Repair buffers and the clock tree may still stand in a channel. The placer's density is 0.55,
about the starting utilization of the middle band, which holds most of the logic.

The regions took their form in these steps of run 21:

=========================================  ==================================================
Change                                     Reason
=========================================  ==================================================
end bands blocked, then a placer density   at density 0.45 cells spread into the end bands,
of 0.55, the bands blocked outside the     the strips and the north band, and sequencer and
writer and output regions and the strip    window registers in the north strip overflowed it
slices made exclusive                      by 544 tracks. After the change 10 tracks were
                                           left, at the south band's centre
south band 145 um, north band 60 um,       the FIFO's entries and the gate copies' enables
south strip 60 um                          overflowed the centre of a 125 um south band
the output FIFO and packer in one          every trial that moved the FIFO into the middle
exclusive region of 1,300 um in the south  band or the south row's middle channel, or split it
band                                       from the packer, overflowed, by up to 2,286% of a
                                           routing cell's tracks in that channel
``pix_`` registers over their own pins     spread with the FIFO, they stood up to 600 um from
                                           their pins
=========================================  ==================================================

The unit report (``make compact-unit-places``) measures each register and clock gate that faces
a port, through at most two cells of logic, to the nearest pin of its group, against 150 um
(Design review, Release 1.6 plan, C4). On the final layout of run 23 it reads:

============================  ==============================  ==========  ==========
Unit and ports                Registers and clock gates       Mean        Largest
============================  ==============================  ==========  ==========
writer, ``spk_``              94 registers, 3 clock gates     42.7 um     92.9 um
output, ``pix_``              65 registers                    17.0 um     29.9 um
output, ``pix_ready``         4 registers, 2 clock gates      26.5 um     33.4 um
============================  ==============================  ==========  ==========

The port budgets that these distances serve are timed by sign-off, which passed them in run 23.
The worst input path at ss, +0.696 ns, runs from ``spk_valid`` to a clock gate of the writer, and
the worst from ``pix_ready`` (+1.120 ns) to ``pix_valid``.

Channels and strips
-------------------

Each through-flow is given a channel. The end bands and the outer channels take the port 0 read
data of one bank each to its slice, beside the side pins of the banks on either side. The middle
channel of the north row takes the write bus from the writer down to the middle band, and the
middle channel of the south row takes it on to the south row's port 0 faces, with the records
from the middle band to the output FIFO, the clock root and ``rst_n``. The strips carry the hold
bank's own pins and the read data of the banks that it faces, one in each row. Every channel is
about 90 um wide, since the outer channels also carry side pins and the middle ones two flows.

The routed layout keeps to this only in part. Each bank's port 0 data pass through buffers along
its port 0 face before they turn down, and the router takes part of the bits down the channel on
the bank's other side. The middle channels therefore also carry port 0 data of the banks beside
them, and the outer channels some of B0's, B3's, B4's and B7's.

The tables below are generated from the routed DEF of run 23 by ``scripts/channel_wires.py``,
which is given the DEF and the technology and SRAM LEFs. A channel or end band is cut across at
the middle height of its row, and a strip is cut along at the middle of the hold bank. Nets are
the routed nets whose wires cross the cut, clock nets included, and Clock counts the clock nets
among them. Each layer whose preferred direction crosses the cut gives its wires there against
its tracks between the macros, less every track whose wire would not keep its spacing to a met4
strap or a met1 rail. Other counts the wires that cross against their layer's direction, and Use
is the share of those tracks taken.

Channels and end bands, cut across at the middle of the row:

============  ========  ====  =====  ==========  ========  =====  ===
Region        Span, um  Nets  Clock  met2        met4      Other  Use
============  ========  ====  =====  ==========  ========  =====  ===
west end, B0  45.08     26    2      14 of 98    13 of 43  0      19%
B0 and B1     89.70     61    4      29 of 195   31 of 85  1      21%
B1 and B2     90.16     149   4      87 of 196   62 of 85  1      53%
B2 and B3     89.70     49    3      23 of 195   26 of 85  0      18%
east end, B3  45.54     25    2      14 of 99    13 of 44  0      19%
west end, B4  45.08     27    2      18 of 98    11 of 43  0      21%
B4 and B5     89.70     97    18     51 of 195   45 of 85  1      34%
B5 and B6     90.16     203   41     130 of 196  72 of 85  1      72%
B6 and B7     89.70     73    15     33 of 195   40 of 85  0      26%
east end, B7  45.54     34    2      22 of 99    14 of 44  0      25%
============  ========  ====  =====  ==========  ========  =====  ===

Strips, cut along at the middle of the hold bank:

======================  ========  ====  =====  =========  =========  =====  ===
Region                  Span, um  Nets  Clock  met1       met3       Other  Use
======================  ========  ====  =====  =========  =========  =====  ===
north strip, hold bank  84.56     84    4      43 of 193  41 of 124  0      26%
south strip, hold bank  64.80     64    3      33 of 150  31 of 95   0      26%
======================  ========  ====  =====  =========  =========  =====  ===

The south row's middle channel is the fullest, at 72% of its tracks, with the write bus, the
records and credits, ``scan_en`` branches and 41 clock nets (the root and the branches to far
groups in the south band). Both strips use under 30% of their tracks. The tracks are those of the
routing grid, which the global router counts, and the detailed router can place met4 wires between
them. Global routing ended with no overflow (Design review, Release 1.6 plan, C2 and C3).

Pins
----

The pins keep release 1.4's order and sides. The long edges space their pins eight met2 tracks
apart, twice the block's pitch, so that each group spans about 250 um and the writer and the
packer behind it stay within 150 um of every pin of the group. Positions are pin centres, from
west to east on the north and south edges and from south to north on the west edge.

=====  ============================================  =====  =====  =========  ========  =========
Edge   Pins in order                                 Count  Layer  First, um  Step, um  Last, um
=====  ============================================  =====  =====  =========  ========  =========
north  ``spk_data[0]`` to ``[63]``, ``spk_header``,  67     met2   1,028.33   3.68      1,271.21
       ``spk_ready``, ``spk_valid``
south  ``pix_data[0]`` to ``[31]``, ``pix_valid``,   68     met2   1,026.49   3.68      1,273.05
       ``clk``, ``rst_n``, ``pix_ready``,
       ``pix_data[32]`` to ``[63]``
west   ``apb_paddr[0]`` to ``[11]``,                 101    met3   659.26     2.72      931.26
       ``apb_penable``, ``apb_prdata[0]`` to
       ``[31]``, ``apb_pready``, ``apb_psel``,
       ``apb_pslverr``, ``apb_pwdata[0]`` to
       ``[31]``, ``apb_pwrite``, ``pclk``,
       ``presetn``, ``scan_en``, ``scan_in[0]``
       to ``[7]``, ``scan_out[0]`` to ``[7]``,
       ``test_mode``
=====  ============================================  =====  =====  =========  ========  =========

Each group is centred on its edge. ``clk`` lies at x 1,147.93 um and ``rst_n`` at 1,151.61 um,
beside the die's centre line at 1,149.77 um, and ``pclk`` at y 879.58 um. The west pins are met3
shapes 1 um deep into the die, the north and south pins met2 shapes 1 um deep. The east edge has
no pins.

Power grid
----------

The grid is the block's: met1 rails on every row, met4 straps 1.6 um wide with each net every
27.14 um, met5 straps 1.6 um wide with each net every 27.2 um over the whole die, and met5 straps
dropped onto each SRAM's met4 supply ring (see Floorplan, Power grid). The straps run out to the
die edge, and the block is fed at their ends there.

=====================  ======  ======  ==========================================
Edge                   VDD     VSS     Feed points
=====================  ======  ======  ==========================================
north and south        83      84      on each edge, met4 strap ends
west and east          57      58      on each edge, met5 strap ends
all                    280     284
=====================  ======  ======  ==========================================

The feed points are the sign-off power sources in ``signoff/rsc_compact_power.toml``, written
from the final layout by ``make compact-check-ir`` and ``make compact-power-sources``. The grid
is sized for 48 mV per rail with each 256x32 bank at 7.5 mW and the hold bank at 11.25 mW. The
project's drop check reads 8.54 mV on VDD and 8.35 mV on VSS on the layout of run 23, both worst
at the hold bank's supply pins. Sign-off reads 5.35 mV on the same layout.

Clock
-----

``clk`` enters at the south edge centre. Its root climbs the middle channel of the south row to a
balanced trunk along the middle of the middle band, at y 838.3 um, west of the hold bank. The
trunk keeps the block's structure (see Floorplan, Clock) with these places.

============  ======================  ===========================================================
Level         Cells                   Place
============  ======================  ===========================================================
root          3 ``clkbuf_16``         beside the pin in the south band, in the middle channel of
                                      the south row at mid height, and on the trunk line above
                                      the channel
trunk roots   2 ``clkbuf_16``         at the middle of the trunk, x 763 um, one for each half
2             2 ``clkinv_16``         halfway to the outer taps of each half
3             4 ``clkinv_16``         halfway between two taps, split so that none drives more
                                      than 12 tap cells
taps          8 ``clkbuf_16``         at x 104.2, 292.4, 480.6, 668.8, 857.1, 1,045.3, 1,233.5
                                      and 1,421.7 um, eight equal parts of the band from the core's
                                      west edge to half a channel before the hold bank, split
                                      into 134 more cells
branch cells  532 gate copies and     as in the block, with at most 4 leaves each
              free buffers
leaves        1,641 leaf buffers      at most 12 sinks within 80 um each
============  ======================  ===========================================================

Branch cells more than 250 um from the trunk line are grouped by up to eight, and the tap's split
cell over such a group stands in the channel nearest it, halfway out to it. In groups of three, the
output FIFO's branches alone sent about fifty clock nets down the middle channel of the south row.
The split cells stand up to 412.7 um off the trunk line.

Leaves and branch cells are sized to bring their sinks' mean arrival near the clock's mean, as in
the block. The sinks crowd the taps in the middle of the band, so the taps over the rest are then
slowed towards the mean as well. In run 21 that took 36 of the 142 tap cells in its first round,
and 177 delay cells stand ahead of early branches. The project's skew check reads 0.648 ns at ss
in the functional mode on the final layout of run 23, and 0.571 ns on that of run 25, against
0.650 ns (0.7 ns less 50 ps of margin). Its earliest sink is a mapper register and its latest one of the walker's sine
registers.

``pclk`` enters at the west end. Its root buffer stands 10 um east of the pin, and its tree serves
the APB bridge and the two ``pclk`` spare clusters beside it only (Design review, Release 1.6 plan,
C7), 17 leaves in all. Every ``pclk`` cell lies west of x 205 um, between y 690 and 980 um. Delay
cells at the root match its latency to ``clk``'s for the shift mode, as in the block (3.745 against
3.576 ns in the placement estimate of run 21).

Spare cells
-----------

The derivative is a base for metal-only changes as release 1.4 is. Its 31 clusters hold release
1.4's mix (see Base for metal-only changes, Spare clusters) and one test buffer each, 20 cells a
cluster and 620 in all. A later metal change on this layout takes the block's next free metal
revision. The eight revision ties give 0x03 (0x02 in run 23, before release 1.6's revision).

==============================================  ========  ===================================
Row of clusters                                 Clusters  Clock
==============================================  ========  ===================================
north band, y 1,549.6 um                        4         ``clk``
channels and ends of the north row, y 1,320.0   5         ``clk``
north strip, y 1,079.0 um                       2         ``clk``
middle band west of the hold bank, two lines    8         ``clk``, the two west of the middle
at y 979.8 and 696.9 um                                   of B0 on ``pclk``
south strip, y 587.8 um                         2         ``clk``
channels and ends of the south row, y 356.6     5         ``clk``
south band, y 84.4 um                           5         ``clk``
==============================================  ========  ===================================

The ``pclk`` clusters, ``spare_02`` and ``spare_03``, stand beside the APB bridge at x 204 um.
Every other cluster clocks its flops from ``clk``.

Release 1.5 found that a spare gate's ``test_mode`` branch on met4 left the gate's other pin over
the antenna limit once a change had moved GATE to its new enable, so the nearest cluster could not
be used. In the derivative each cluster's gate takes GATE and SCE from a ``buf_2`` of its own
(``spare_NN_test``) beside it, fixed in place and kept from repair once the scan stitching has
hung its input on the ``test_mode`` tree. A change that opens the gate then leaves SCE alone on
at most 52 um of met1 to met3, within the antenna rule for that pin alone. The spare report reads
every branch's routed wires and fails one off met1 to met3 or over the limit.

Release 1.5's change used 11 of 36 spare buffers and cut the unused buffers' reach to 994.7 um.
The spare report therefore gives the buffers' reach with a cross-block net's worth of them taken,
one every 470 um along the die's middle line in each direction.

=================================================  ==============================================
Figure, spare report on run 23                     Result
=================================================  ==============================================
clusters, cells                                    31, 620
connections of the tie map checked                 1,891, none different
largest distance to the nearest cluster            336.7 um, 95th percentile 272.8 um, 0 of 38,952
                                                   cells over 350 um
clusters nearest the cells of a unit               at least 2 in each of the 19 units of 20 or
                                                   more flops (fewest in ``g_slice[0]``)
spare flops by chain                               4 in chain 0, 24 in chain 2, 6 in chains 4
                                                   and 6, 22 in chain 7
spare flops by clock                               58 on ``clk``, 4 on ``pclk``
``test_mode`` branches                             31, none off met1 to met3, none over the
                                                   antenna limit, worst ``spare_16`` at a met1
                                                   side-area ratio of 127.3 against 400
unused buffers' reach                              336.7 um with all 31
with an east-to-west net of 2,299.5 um             4 buffers taken, 509.6 um, 95th percentile
                                                   396.1 um
with a north-to-south net of 1,591.2 um            3 buffers taken, 532.8 um, 95th percentile
                                                   305.2 um
metal revision                                     0x02 from 8 tie cells
=================================================  ==============================================

Checks
------

The floorplan check holds the placed stack to the level's own values: rows B0 to B3 north and B4
to B7 south, the orientations above, port 0 faces on the pin grid, the hold bank flush with the
rows' east end, the bands, strips and channels, and the starting utilization (Design review,
Release 1.6 plan, C6). The slot check holds the die to the slot in both directions on the placed
and the final DEF, and fails on a copy grown 1 um past the slot in either direction (C1).


IHP reference and port record
=============================

The IHP reference is the same RTL with the IHP wrappers, synthesized at slow, 1.08 V, 125 C. Its
post-synthesis setup timing must meet 80 MHz under the same uncertainty and port budgets, with hold
reported. On a sustained workload of under 50,000 cycles its gate-level pixel stream must equal the
sky130hd netlist's, record for record.

The reference keeps its own limits at 80 MHz, while the sky130hd block runs at 100 MHz.
``make reference-timing-10ns`` times the delivered reference with ``clk`` at 10 ns and the bounds
that follow from it, and reports the result for information only. Release 1.2's reference reads
+0.546 ns of setup slack at slow there, and release 1.3's +0.750 ns (the delivered netlist of run 14,
SHA-256 3781af68..., which meets 80 MHz with +3.250 ns).

The port record lists every memory, clock cell and constraint that differs between the kits.
Uncertainty, case analysis and port budgets are the same in both.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 34

   * - Item
     - sky130hd
     - IHP SG13G2
     - Reason
   * - core clock
     - ``clk`` 10.0 ns, with the ``rst_n`` release and the crossings bounded by 10 ns and the scan
       ports at 2.0 ns
     - ``clk`` 12.5 ns, with those bounds at 12.5 ns and the scan ports at 2.5 ns
     - the sky130hd block is the 100 MHz grade, and the reference keeps its 80 MHz limits
   * - spoke bank, 8
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``, 190,713 um2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 96,267 um2
     - each kit's 256x32 memory with a write port and a read port
   * - hold bank, 1
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``, 284,538 um2
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 150,650 um2
     - each kit's 512x32 memory
   * - read data
     - after the falling edge, a half-cycle path that the constraints state
     - after the rising edge, 6.885 ns at slow on the 512x32
     - macro design. Both wrappers keep a one-cycle read
   * - write mask
     - ``wmask0``, one bit per byte
     - ``A_BM``, one bit per data bit
     - the IHP wrapper repeats each byte bit eight times
   * - port controls
     - ``csb``, ``web``, active low
     - ``MEN``, ``WEN``, ``REN``, active high
     - macro interface
   * - BIST and delay pins
     - none
     - BIST inputs tied off, ``A_DLY`` and ``B_DLY`` tied to 1
     - BIST is not used, and the kit specifies the delay setting
   * - SRAM timing views
     - typical only, with a 10% derate
     - slow, typical and fast, with the cells' 5%
     - the sky130 macros come with a typical Liberty only
   * - SRAM pin slew
     - the 0.04 ns limit of the address and mask pins dropped in a run-time copy of the view, with
       ``set_max_transition`` 0.75 ns
     - the view's own 0.595 ns
     - no cell meets 0.04 ns, and the limit stopped repair. Sign-off lists those pins as a macro
       pin exception
   * - antenna
     - a run-time LEF copy adds antenna gate area
     - none
     - the SRAM LEF lacks the gate area
   * - clock gate
     - ``sky130_fd_sc_hd__sdlclkp_2``, 157, 18 of them on the SRAM ports; the layout sizes them
       and adds 299 copies, one for each cluster of a gate's sinks
     - ``sg13g2_slgcp_1``, 157, 18 of them on the SRAM ports
     - each kit's integrated clock gate with test enable
   * - port driver
     - ``sky130_fd_sc_hd__buf_4``
     - ``sg13g2_buf_4``
     - each kit's buffer as the modelled driver of every input
   * - corners
     - setup at ss 1.60 V 100 C, hold at ff 1.95 V -40 C
     - setup at slow 1.08 V 125 C, hold at fast 1.32 V -40 C
     - each kit's sign-off corners
   * - macro input hold
     - met by repair at placement
     - 0.80 ns (address) to 1.03 ns (data, mask) at slow, more than a flop's clock-to-output
     - reported after synthesis and left to an IHP layout, which needs hold buffers there
   * - scan cells
     - every flop swapped for its scan twin (``sky130_fd_sc_hd__sdf*``) after the floorplan, one
       lockup latch ``sky130_fd_sc_hd__dlxtn_1``
     - none, plain flops
     - scan is inserted by the layout flow, and the reference has no layout
   * - clock tree cells
     - ``sky130_fd_sc_hd__clkbuf_16`` roots and taps, ``sky130_fd_sc_hd__clkinv_16`` trunk
       levels, ``clkbuf`` and ``clkdlybuf4s`` branch and leaf cells, and
       ``sky130_fd_sc_hd__clkdlybuf4s50_1`` on ``pclk``
     - none, ideal clocks
     - the tree is built at layout
   * - reference netlist
     - the synthesized netlist, placed and repaired by the layout flow
     - the synthesized netlist with buffer trees on every net over the library's fan-out, slew or
       capacitance limit (281 buffers)
     - IHP synthesis leaves the buffering of reset and test-mode nets to layout, and the reference
       has no layout, so its delivered netlist is buffered after synthesis

Both kits are synthesized with the same settings, each to its own constraints, so the sky130hd
netlist is sized for 10 ns and the reference for 12.5 ns. The figures below are release 1.2's and,
where marked, release 1.3's (run 14). Areas include the nine macros. The sky130hd layout figures come from run 10 and the synthesis
figures from commit 973f156, which release 1.2's flow changes do not touch. Synthesized at 10 ns,
release 1.2's RTL gives 27,942 sky130hd cells and 298,259 um2 of standard cells, against 25,554
and 289,789 um2 at 12.5 ns (run 12).

==========================================  ======  ==============
Netlist                                     Cells   Area, um2
==========================================  ======  ==============
sky130hd, synthesized                       25,554  2,100,028.0
sky130hd, routed, without taps and fill     35,064  2,240,467
IHP SG13G2, synthesized                     34,176  1,534,668.1
IHP SG13G2, delivered reference             34,467  1,536,800.0
sky130hd, synthesized, release 1.3          28,173  2,112,279.8
sky130hd, routed, release 1.3               39,665  2,259,730
IHP SG13G2, synthesized, release 1.3        34,880  1,544,070.6
IHP SG13G2, delivered, release 1.3          35,172  1,546,226.1
==========================================  ======  ==============

IHP maps this RTL to 1.33 times the cells of sky130hd, while its memories take about half the area.
The routed sky130hd cells come from these sources (``make cell-origins``, by the first stage whose
database holds each cell), on the layout of run 10 and, for comparison, release 1.0's:

====================================  ======  =====  ===============================  ==========
Origin                                Cells   Share  Added at                         1.0
====================================  ======  =====  ===============================  ==========
synthesized logic                     25,139  71.7%  synthesis                        24,969
timing repair                          4,045  11.5%  4,014 after the tree, 31 at the  8,008
                                                     floorplan
design-rule repair                     2,537   7.2%  2,460 after placement, 77 after  931
                                                     global route
clock tree                             1,533   4.4%  tree build (269 delay cells)     1,375
hold buffers                             718   2.0%  560 after the tree, 158 after    1,205
                                                     global route
scan enable and test-mode trees          354   1.0%  placement                        355
clock gate copies                        299   0.9%  tree build                       \-
port buffers                             224   0.6%  placement (99 delay cells)       172
antenna diodes and buffers               159   0.5%  global and detailed route        183
tie cells                                 55   0.2%  floorplan                        58
scan lockup latch                          1   0.0%  scan stitching                   1
total                                 35,064                                          37,257
====================================  ======  =====  ===============================  ==========

Release 1.0's timing-driven global placement kept 7,410 buffers on long nets, which the router kept
in the netlist. Placement now keeps none of them (``GPL_KEEP_OVERFLOW = 0``): the repair after
placement buffers the nets that break a slew or capacitance limit, and the repair after the tree
those that miss setup, 6,582 cells in all against 8,939. Hold buffers are a small share. The ports'
99 delay cells hold the inputs, whose minimum delay is 0. The port budgets count from the mean
clock arrival, so a shorter tree does not remove them (Design review, Release 1.2 plan, P4).

On release 1.2's RTL the reference's setup slack at slow is -1.552 ns on the synthesized netlist,
whose reset and test-mode nets synthesis leaves unbuffered (435 nets over the slew limit). The
delivered reference carries buffer trees on every net over the library's limits (1,728 buffers in
all), and its worst setup slack at slow is +3.046 ns as written, so it meets 80 MHz. At fast, 477 of
the 500 timed SRAM input pins miss hold by up to 0.263 ns (Design review, finding R8), and 46 other
endpoints miss by less, since the minimum input delay is 0. An IHP layout repairs both. One tie cell
drives the reset pins of about 7,200 flops that have no reset, which an IHP layout splits, as the
sky130hd flow does. The delivered reference is proved equal to the RTL by the equivalence checker,
its 18 SRAM port gates included.

Both the sky130hd netlist and the delivered reference run the sustained workload at gate level,
from all ones and from a random start, and match the expected records record for record (38,607
records in 41,147 cycles, with THRESHOLD written to 0x20), so their pixel streams are identical.


RTL freeze
==========

The RTL is frozen at the commit that the README names. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test, and its commit names that reason. The
outline is fixed in the flow at the freeze, at the figures given under Floorplan.
