==============================
Radar scan converter interface
==============================

The block takes radar spokes on its north edge and sends pixel records to the frame buffer on its
south edge, both as valid/ready streams on the core clock ``clk``. An APB3 slave on its own clock
``pclk`` at the west end reaches a register file that lives in the core clock domain. This document
specifies what is seen at the ports and registers of release 1.6. The Radar scan converter plan
gives the arithmetic behind the records and the order in which they are issued. Releases 1.5 and
1.4 differ in ID, in the records of the first walks after a core reset, and release 1.4 also in
STATUS bit 5 and in what a COUNTER_CLEAR write clears (see Registers, section Earlier releases).


Ports
=====

=================  =====  =====  ==============  ====================================================
Port               Dir    Width  Clock           Function
=================  =====  =====  ==============  ====================================================
``clk``            in     1                      core clock, 100 MHz
``rst_n``          in     1      asynchronous    core reset, active low
``spk_valid``      in     1      ``clk``         spoke beat valid
``spk_ready``      out    1      ``clk``         spoke beat ready
``spk_header``     in     1      ``clk``         the beat is a header
``spk_data``       in     64     ``clk``         azimuth on a header, eight cells on a data beat
``pix_valid``      out    1      ``clk``         pixel beat valid
``pix_ready``      in     1      ``clk``         pixel beat ready
``pix_data``       out    64     ``clk``         two records
``pclk``           in     1                      APB clock, 25 MHz, asynchronous to ``clk``
``presetn``        in     1      asynchronous    APB reset, active low
``apb_psel``       in     1      ``pclk``        APB select
``apb_penable``    in     1      ``pclk``        APB enable
``apb_pwrite``     in     1      ``pclk``        APB direction, 1 for a write
``apb_paddr``      in     12     ``pclk``        APB byte address
``apb_pwdata``     in     32     ``pclk``        APB write data
``apb_prdata``     out    32     ``pclk``        APB read data
``apb_pready``     out    1      ``pclk``        APB ready
``apb_pslverr``    out    1      ``pclk``        APB error response
``scan_en``        in     1      static          scan shift enable
``test_mode``      in     1      static          test mode, clock gates on and reset synchronizers
                                                 bypassed
``scan_in``        in     8      shift clock     scan chain inputs
``scan_out``       out    8      shift clock     scan chain outputs
=================  =====  =====  ==============  ====================================================

In functional operation ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored. The timing
budgets at the ports are given in the Integration notes, section Clocks and budgets.


Streams
=======

The spoke input and the pixel output follow the same valid/ready rules.

* A beat transfers on a rising edge of ``clk`` at which valid and ready are both high.
* Valid does not wait for ready. Once valid is high it stays high, and the data (with
  ``spk_header``) stays unchanged, until the beat transfers.
* Ready may change in any cycle, whether valid is high or not.
* While the core is in reset, and until its reset synchronizer releases, ``spk_ready`` and
  ``pix_valid`` are low.

``spk_ready`` and ``pix_valid`` are driven from registers beside the pins. A core reset is the one
exception to the hold rule, since ``pix_valid`` falls at once.


Spoke input
===========

A spoke is one header beat followed by 128 data beats.

======================  ===========================================================================
Beat                    Content
======================  ===========================================================================
header                  ``spk_header`` = 1, azimuth in ``spk_data[9:0]``, bits 63:10 ignored
data beat j, 0 to 127   ``spk_header`` = 0, cell 8j+i in ``spk_data[8i+7:8i]`` for i = 0 to 7
======================  ===========================================================================

Data beat j is written as words 2j (``spk_data[31:0]``) and 2j+1 (``spk_data[63:32]``) of the bank,
and byte lane b of word w holds cell 4w+b. Spoke n goes to bank n mod 8, counting from 0 after a
core reset. The writer stores one word per cycle, so it accepts at most one data beat every other
cycle. A spoke offered back to back therefore takes 258 cycles from header to header.

The writer takes a header only when CTRL.enable is 1 and the bank of the new spoke is free, which
it is once the walk that still reads its old spoke has released it (Radar scan converter plan,
section Writer and bank release). While a header waits, ``spk_ready`` is low. Because ``spk_ready``
is registered, the waiting header itself may already have transferred.

A spoke is complete after its 128th data beat, or when a header arrives before that. Each completed
spoke is passed and walked as the plan describes.

=========================================  ====================================================
Case                                       Outcome
=========================================  ====================================================
data beat with no spoke open (after a      accepted, dropped, SPOKE_ERRORS counts it
core reset, or after 128 data beats)
header after fewer than 128 data beats     the open spoke ends short with 2 x (beats received)
                                           valid words, SHORT_SPOKES counts it, and the header
                                           then opens the next spoke
header right after a header                the first spoke ends short with no valid words
data beat while CTRL.enable is 0           accepted as usual, so an open spoke still completes
                                           and a stray beat is still counted
=========================================  ====================================================

Cells past the valid words of a short spoke read as absent, which the plan treats as 0.


Pixel output
============

A record is 32 bits.

=======  ======================================
Bits     Field
=======  ======================================
31       valid, always 1
30       0
29:19    px, column, 0 at the west edge
18:8     py, row, 0 at the north edge
7:0      amplitude
=======  ======================================

A beat carries the first record in ``pix_data[31:0]`` and the second in ``pix_data[63:32]``. A lone
record is sent with ``pix_data[63:32]`` = 0 once no other pixel is in the pipeline, so bit 63 tells
whether the upper half holds a record. The lower half always holds one.

Records leave in the issue order that the plan fixes, and a pixel outside the disc is not written.
The amplitude field is the one left by the video threshold (see Video threshold).
Which records share a beat depends on timing, because a lone record is sent only when the pipeline
holds no further pixel. The sequence of records does not. Verification therefore compares records in
order and ignores beat boundaries.


Registers
=========

The registers are 32 bits at word-aligned offsets of ``apb_paddr``, and the full 12-bit address is
decoded. Bits not listed read 0 and are ignored on write.

==========  ==============  ===============  ============  ================================================
Offset      Name            Access           Reset         Content
==========  ==============  ===============  ============  ================================================
0x000       ID              RO               0x52534303    identification, metal revision in bits 7:0
0x004       CTRL            RW               0             bit 0 enable
0x008       SCALE           RW               256           bits 9:0 range scale x 256, 64 to 640
0x00C       STATUS          RO               0             status fields, listed below
0x010       SPOKE_ERRORS    RO, write        0             bits 15:0 dropped beats, saturating
                            clears
0x014       SHORT_SPOKES    RO, write        0             bits 15:0 short spokes, saturating
                            clears
0x018       BUSY_CYCLES     RO               0             busy cycles, 32 bits, wrapping
0x01C       PIXEL_COUNT     RO               0             records accepted at ``pix_``, 32 bits, wrapping
0x020       COUNTER_CLEAR   WO               none          a write clears BUSY_CYCLES, PIXEL_COUNT,
                                                           SPOKE_ERRORS, SHORT_SPOKES and
                                                           STATUS.header_held
0x024       THRESHOLD       RW               0             bits 7:0 video threshold
==========  ==============  ===============  ============  ================================================

ID bits 31:8 hold 0x525343 ("RSC" in ASCII). Bits 7:0 hold the metal revision, 0x03 in release
1.6, so ID reads 0x52534303. Release 1.5 reads 0x52534302 and release 1.4 0x52534301. Every change
of function gives a new metal revision, so that a change made in metal alone can give one too, and
bits 31:8 stay.

CTRL.enable lets the writer take headers. It has no other effect, so completed spokes are still
passed and walked while it is 0.

A SCALE write whose 32-bit value lies in 64 to 640 is taken, reads back at once, and sets
STATUS.scale_pending. The value becomes active between spokes, when the next spoke has completed
and the pipeline and output are empty. STATUS.scale_pending then clears. If several values are
written before that, the last one applies. Video threshold, section Activation, gives the exact
point. Even a write of the active value restarts the near zone (see Concurrent events).

======  ===================  =================================================================
Bits    Field                Meaning
======  ===================  =================================================================
0       walking              a completed spoke waits, or a pass or walk is in progress
1       pipeline             a pixel is in the pipeline, a record is in the output FIFO, or a
                             beat is offered at ``pix_``
2       scale_pending        a SCALE value has been written and is not yet active
3       lead_valid           the leading azimuth is valid
4       threshold_pending    a THRESHOLD value has been written and is not yet active
5       header_held          sticky, a header has been refused while CTRL.enable was 1 because
                             its bank was still being walked (see Header held)
25:16   lead_azimuth         the leading azimuth, meaningful only while lead_valid is 1
======  ===================  =================================================================

BUSY_CYCLES counts the core cycles in which STATUS.walking or STATUS.pipeline is 1, that is, a spoke
waits or is being passed or walked, or a pixel, record or beat is anywhere between the walker and
``pix_``. PIXEL_COUNT adds the valid records of each beat accepted at ``pix_``, one or two. Their
ratio over a sustained run is the throughput figure.

A write to COUNTER_CLEAR, whatever the data, clears BUSY_CYCLES, PIXEL_COUNT, SPOKE_ERRORS,
SHORT_SPOKES and STATUS.header_held in one core cycle, so that one write starts a common interval
for every statistic. A write to SPOKE_ERRORS or SHORT_SPOKES, whatever the data, clears that count
alone. The two 16-bit counts stop at 0xFFFF and stay there until cleared. BUSY_CYCLES and
PIXEL_COUNT wrap modulo 2^32, after 42.9 s of busy time at 100 MHz, so software takes differences
modulo 2^32.

A clear acts in the core cycle in which its write is served (see APB bridge). The writer registers
each stray beat and each short spoke at the ``clk`` edge at which it is seen at ``spk_``, and the
event falls in the core cycle that follows that edge. For a stray beat this is the edge that
transfers it, and for a short spoke the first edge at which the header that ends it is offered. An
event in the cycle of a clear is counted after the clear, so the counter then reads 1, or 2 for
PIXEL_COUNT after a beat with two records.

Busy cycles of a lone pass
--------------------------

The walker issues one pixel per cycle. A near-zone pass issues each of its candidates (Radar scan
converter plan, section Sweep candidates) in one cycle, and rows and columns outside the near zone
take no cycle, nor does the change from one sweep to the next. A pass stands alone when its spoke
completes while the core is idle, the spoke walks no wedge, and ``pix_ready`` stays high. Let n be
the number of its candidates, r the position of the last candidate that makes a record (the first
candidate is 0), and L = N + 36 cycles, where N is ``CORDIC_ITERATIONS`` (L = 54 at the default 18).
BUSY_CYCLES then rises by exactly the count below.

=========================  ==============================
Records made by the pass   BUSY_CYCLES increase
=========================  ==============================
none                       n + L
an even number             max(n + L, r + L + 3)
an odd number              max(n + L + 2, r + L + 4)
=========================  ==============================

L is the time from the spoke's completion to the last pixel leaving the pipeline. A beat that a
late record closes adds up to three cycles beyond the pipeline, and a lone last record waits until
the pipeline is empty (see Pixel output).

Passes of spokes that complete one after the other, while the pass before is still in the
pipeline, form a group, and the count holds for a group whose passes walk no wedge and of which
only the last makes records. Each pass starts at the later of its spoke's completion and the end of
the previous pass's n candidate cycles, and is busy for the count of the table from its start.
BUSY_CYCLES then rises by the length of the union of the passes' busy intervals. A spoke completes
at the clock edge that takes its last beat, or, for a spoke shorter than 128 beats, at the first
edge at which the next header is offered.

Header held
-----------

STATUS.header_held shows that the converter has fallen behind the radar. The writer refuses a
header at a ``clk`` edge at which all of these hold:

* a header is offered (``spk_valid`` and ``spk_header`` high) while no spoke is open
* CTRL.enable is 1
* the bank of the new spoke is busy, because the walk that still reads its old spoke has not
  released it (see Spoke input)

The refusal is registered at that edge, as a stray beat or a short spoke is, so its event falls in
the core cycle that follows the edge, and the flag is 1 from the end of that cycle. It then stays 1
until a COUNTER_CLEAR write or a core reset clears it. A header offered in mid-spoke ends the open
spoke at its first edge and is judged as above from the next edge on.

A header that waits only for CTRL.enable never sets the flag, nor does a header whose bank is free
when it is offered with CTRL.enable at 1, which is taken in its second cycle. Note that
``spk_ready`` is registered and rises only for a beat already seen waiting, so it is low in the
first cycle of every header, and the flag does not follow from ``spk_ready`` at the port.

A refusal whose event falls in the cycle of a COUNTER_CLEAR write leaves the flag at 1, as a
counted event in the cycle of a clear is counted after it. Writes to SPOKE_ERRORS and
SHORT_SPOKES leave the flag as it is, and STATUS cannot be written (see Error responses). A core
reset clears the flag, and an APB reset alone leaves it as it is. After a core reset CTRL.enable is
0, so a header offered through the reset waits without setting the flag.

Error responses
---------------

An access ends with ``apb_pslverr`` and has no effect in these cases:

* a read or write of an address not in the table, an unaligned one included
* a write to ID, STATUS, BUSY_CYCLES or PIXEL_COUNT
* a write to SCALE of a value outside 64 to 640
* any access while the bridge sees the core in reset (see Resets)

``apb_prdata`` is 0 on writes and on responses with ``apb_pslverr``. A read of
COUNTER_CLEAR returns 0 without error. An access to THRESHOLD ends with an error only while the
bridge sees the core in reset.

Earlier releases
----------------

Release 1.5 is release 1.4 changed in metal alone, and release 1.6 lays release 1.5's function out
again with the mend of the first walks' window. A part in the field may be any of the three. They
differ in these items and in nothing else that the ports show.

==========================  ========================  ========================  ========================
Item                        Release 1.6               Release 1.5               Release 1.4
==========================  ========================  ========================  ========================
ID                          0x52534303                0x52534302                0x52534301
COUNTER_CLEAR write         clears BUSY_CYCLES,       as release 1.6            clears BUSY_CYCLES and
                            PIXEL_COUNT,                                        PIXEL_COUNT
                            SPOKE_ERRORS,
                            SHORT_SPOKES and
                            STATUS.header_held
STATUS bit 5                header_held               header_held               reads 0
far-zone records of walks   samples of spokes k-7     may also take samples of  as release 1.5
4 and 5 after a core reset  to k only (spokes 0 to    a spoke that completes
                            k before spoke 7)         during the walk in one
                                                      of banks k+2 to 7
==========================  ========================  ========================  ========================

Software tells the releases apart by ID bits 7:0, which read 0x03 in release 1.6, 0x02 in release
1.5 and 0x01 in release 1.4. In release 1.4 SPOKE_ERRORS and SHORT_SPOKES are cleared only by a
write to their own offset and by the core reset, so a common interval for all four statistics takes
three writes, which are served in different core cycles. Releases 1.5 and 1.4 hold off only the
bank after spoke k during walk k before spoke 7, so the first walks after a core reset can take a
later spoke, completed while they run, into a far-zone pixel whose span holds its azimuth, and their
records then depend on when that spoke completes. The streams of every other walk, the cycle
behaviour at ``spk_`` and ``pix_``, the other registers, the error responses and the resets are
the same in all three releases.


Video threshold
===============

The video threshold suppresses receiver noise in the picture. THRESHOLD holds an 8-bit amplitude,
and a record whose amplitude is below the active threshold leaves with amplitude 0. A written value
does not act at once. It is pending until the next activation, the point between spokes at which a
SCALE value also becomes active.

Record rule
-----------

The threshold acts on both records of a beat as the beat is formed at ``pix_``, whatever made the
amplitude (window peak, interpolation or near-zone peak). A record whose amplitude is below the
active threshold leaves with amplitude 0, and its px and py are unchanged. A record whose amplitude
is equal to or above the active threshold leaves unchanged. Every record is still written, because
the frame buffer keeps each pixel until its next rotation and a suppressed pixel must overwrite its
old value. The number and order of the records, and PIXEL_COUNT, therefore do not depend on the
threshold. Threshold 0 passes every record, and threshold 255 sets every amplitude below 255 to 0.

Writes and reads
----------------

A write to THRESHOLD is taken whatever its data. Bits 7:0 of the data become the written value, bits 31:8 are
ignored, and STATUS.threshold_pending is set. A read returns the last value written, whether it is
active yet or not. The active threshold cannot be read, but it equals the value read whenever
STATUS.threshold_pending is 0. If several values are written before one activation, the last one
applies.

Activation
----------

When the sequencer takes up the next completed spoke, it first enters its drain step. If
STATUS.scale_pending or STATUS.threshold_pending is 1, it waits there until the walker is idle and
no pixel, record or beat is left between the walker and ``pix_``. The pending values of both
registers then become active in the same core cycle, the activation, and both pending bits clear.
With nothing pending the spoke goes on without waiting, and no activation takes place.

Every record of the earlier spokes has been accepted at ``pix_`` before the activation, and the pass
and walk of the spoke taken up, and of every later spoke, use the new values. The records of one
spoke therefore always meet one threshold. A THRESHOLD activation alone leaves the leading azimuth
valid, unlike a SCALE activation, so the near zone goes on without a restart.

The activation takes the THRESHOLD value of a write served in an earlier core cycle. A write served
in the cycle of the activation stays pending, so STATUS.threshold_pending stays 1, the activation
takes the value written before it, and the new value becomes active at the next activation. A SCALE
value takes one cycle longer to reach the sequencer, so the activation takes a SCALE write only if
it was served at least two cycles earlier, and one served in the cycle before the activation, or in
it, waits for the next one. Writes of both registers served before that become active together.

While a walk is in progress, a pending value makes the next spoke wait in the drain step until the
last pixel of the previous walk has left the pipeline, which it would otherwise follow without a
gap. With spokes back to back, each activation therefore costs one drain of about N + 36 cycles,
where N is ``CORDIC_ITERATIONS`` (about 54 cycles at the default 18), and longer while ``pix_ready``
holds the output back. Writes that meet at one activation share its drain. BUSY_CYCLES counts the
drain, so each activation during a sustained run lowers the throughput figure. A write while the
core is idle, before the first spoke for example, costs no cycle, since nothing is left to drain
when the next spoke is taken up.

A core reset clears THRESHOLD, STATUS.threshold_pending and the active threshold to 0. An APB reset
alone changes none of them, so a value pending at an APB reset stays pending and becomes active at
the next activation. SCALE and its pending value behave the same way at either reset, with 256 in
place of 0.

At threshold 0 every amplitude leaves as computed, so the record stream is the one that the plan
defines for the same input, record for record. This holds even when THRESHOLD is written with 0
during traffic, since such an activation leaves the leading azimuth valid and costs only its drain.


APB bridge
==========

The bridge follows APB3. An access starts with the setup phase, ``apb_psel`` high with
``apb_penable`` low, and the master holds address, data and direction until ``apb_pready`` is high.
At the setup phase the bridge captures ``apb_paddr``, ``apb_pwdata`` and ``apb_pwrite`` into held
registers and raises its request. The request crosses to the core through a two-flop synchronizer.
On the request's rise the core serves the access in one cycle, places the read data and the error
flag in a response register, and raises its acknowledge. The acknowledge crosses back through a
two-flop synchronizer, and the bridge then gives one cycle of ``apb_pready`` with ``apb_prdata`` and
``apb_pslverr``. The request falls with ``apb_pready``, the core drops its acknowledge in turn, and
the next access starts only after the bridge has seen the acknowledge fall.

An access takes about four to six ``pclk`` cycles, and a following access waits about three more
for the handshake to return to idle. The count varies with the phase of the two clocks, so
verification must not assume it.

The held address, data and direction are not on ``presetn``, and the response register is not on
``rst_n``. It changes only when an access is served. Register reads are taken in the core cycle in
which the access is served, so a 32-bit counter is read consistently.

The bridge learns of a core reset through a two-flop synchronizer on ``pclk``, which ``presetn``
sets to "core in reset". While it shows the core in reset, a new access ends at once, in the cycle
after its setup phase, with ``apb_pslverr``, and an access waiting for the acknowledge ends the
same way. Because the synchronizer restarts at "core in reset" after ``presetn``, the bridge waits
two ``pclk`` cycles for it to fill before it judges a transfer. An access that opens in those cycles
waits with ``apb_pready`` low.


Resets
======

Each reset asserts asynchronously and releases through a two-flop synchronizer in its own clock.
``test_mode`` bypasses both synchronizers, so in test mode the reset pins act directly.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - Part
     - ``rst_n`` alone
     - ``presetn`` alone
     - Both together
   * - spoke input
     - ``spk_ready`` low. A spoke in progress is lost, and the source starts again with a header
     - no effect
     - as ``rst_n`` alone
   * - pixel output
     - ``pix_valid`` low at once. Records not yet accepted are lost
     - no effect
     - as ``rst_n`` alone
   * - core state
     - pipeline and FIFO emptied, all banks empty, spoke numbering from 0, leading azimuth and
       wedge end invalid, pending scale dropped, pending and active thresholds cleared
     - no effect
     - as ``rst_n`` alone
   * - registers
     - reset values of the register table
     - no effect
     - as ``rst_n`` alone
   * - STATUS.header_held
     - 0
     - unchanged
     - 0
   * - APB
     - each access ends with ``apb_pslverr`` and has no effect (see Concurrent events for an
       access already waiting)
     - bridge idle and ``apb_pready`` low. An access in progress is abandoned. If the core has
       seen its request, it serves it once with the held address and data
     - bridge idle and ``apb_pready`` low, as ``presetn`` alone

The two resets may be released in either order.

The hold bank is not cleared. The first pass after a core reset only starts pixels, so no byte
stored before the reset is merged.

==============  ======================================================  ================================
Reset           Minimum length                                          Reason
==============  ======================================================  ================================
``rst_n``       4 ``pclk`` cycles (160 ns at 25 MHz)                    the bridge must see the core in
                                                                        reset and end a waiting access
                                                                        while the core is still in reset
``presetn``     2 ``pclk`` cycles and 3 ``clk`` cycles                  the core must see the request
                                                                        fall and drop its acknowledge
                                                                        before the bridge leaves reset
==============  ======================================================  ================================

The Radar scan converter plan, section Clocks, resets and modes, derives these lengths.

After ``rst_n`` rises, ``spk_ready`` stays low for two or three ``clk`` cycles while the synchronizer
releases. Data beats are then accepted and counted as stray, and a header waits until CTRL.enable
is set. On the APB side, an access whose setup phase falls on the first ``pclk`` edge after ``rst_n``
rises alone ends with ``apb_pslverr`` and has no effect. One whose setup phase falls on the fifth
edge or later is served. Between those, either outcome can occur.

After ``presetn`` rises, the bridge leaves reset two or three ``pclk`` edges later, and its view of
the core restarts from "core in reset" and takes two more ``pclk`` cycles to fill. An access started
in the first cycle after ``presetn`` rises waits with ``apb_pready`` low until then. It is then
served if the bridge sees the core running, as it always does after ``presetn`` alone, and
otherwise ends with ``apb_pslverr`` and has no effect.


Concurrent events
=================

Where two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Event
     - Outcome
   * - APB access during a core reset
     - A new access ends with ``apb_pslverr`` and has no effect. An access already waiting ends
       with ``apb_pslverr``, unless the core served it and its acknowledge reached the bridge
       first, in which case it ends without error and a read returns the value read before the
       reset, not a reset value. In both cases the registers hold their reset values afterwards.
   * - APB reset during an access
     - The master sees no response. If the core saw the request, it serves it exactly once with the
       held address, data and direction. The target register holds either its old or its new
       value, not a mixture, and no other register changes.
   * - Access in the first cycle after a reset ends
     - See Resets. After ``rst_n`` alone, the access ends with ``apb_pslverr`` and has no effect.
       After ``presetn``, alone or with ``rst_n``, it waits until the bridge has left reset and
       filled its view of the core, and is then served if that view shows the core running, and
       otherwise ends with ``apb_pslverr`` and has no effect.
   * - Hold-bank read and write of one word in consecutive cycles
     - Each read-max-write of a near-zone pixel sees every earlier write in issue order, including
       a write to the same word in the previous cycle and writes to other byte lanes of the word.
       Each record equals the reference model's.
   * - Spoke bank read and spoke write
     - Cannot meet. The header of spoke k+1 waits until walk k has released the bank of spoke k-7,
       and the first write waits until the earlier pixels have read.
   * - Header in mid-spoke
     - The open spoke ends short, SHORT_SPOKES counts it, and the header opens the next spoke. The
       short spoke is passed and walked, with the missing cells absent.
   * - Extra data beats after 128
     - Accepted, dropped and counted in SPOKE_ERRORS.
   * - Stray data beats without a header
     - Accepted, dropped and counted in SPOKE_ERRORS, whatever CTRL.enable holds.
   * - Back-pressure at the last beat of a wedge
     - ``pix_valid`` stays high and the beat stays unchanged until accepted. The FIFO fills and the
       walker stops issuing. No record is lost or reordered, and the next walk's records follow in
       issue order. A lone last record is paired with the next record if one is in the pipeline
       before the beat is formed. Once offered, a beat does not change. While the walk cannot end,
       its bank release may wait, and with it the next header.
   * - Range-scale change during a rotation
     - Applies between spokes, at the next completed spoke, once the pipeline and output are empty.
       Records of earlier spokes use the old scale. The leading azimuth becomes invalid, so the
       next pass starts afresh. Near-zone pixels that were open are abandoned and not written in
       that rotation. Far-zone walking goes on without a gap.
   * - SCALE write in the core cycle in which a spoke completes
     - The new scale applies at that spoke or at the next one. The order is free.
   * - THRESHOLD write during traffic
     - Applies from the next activation on (Video threshold, section Activation). Records of the
       spokes taken up before it keep the old threshold, no record is lost, and the near zone goes
       on. The activation costs one drain.
   * - THRESHOLD write near an activation, or with a reset
     - Video threshold, section Activation, gives the outcome of a write in the cycle of an
       activation, of writes of both registers before one activation, and of each reset alone with
       a value pending.
   * - Spoke behind the leading azimuth (step 0, or 512 or more)
     - Its pass only merges into open pixels that hold both its azimuth and the leading azimuth,
       and the leading azimuth stays. When it becomes spoke k-3, no wedge is walked and the wedge
       end stays, so no pixel is written twice. Its samples still enter the peak of pixels of
       neighbouring walks whose span holds its azimuth.
   * - Skipped azimuths, a step of 2 to 511 spokes
     - The gap is walked as one wedge in pieces of up to 64 spokes. Far-zone pixels in the gap
       interpolate between the spokes on either side, and near-zone pixels whose span holds neither
       boundary are interpolated by the walk. From a step of 9 the pass runs the old and new sweeps.
       The bank is released at the end of a walk of more than one piece.
   * - Forward jump of 512 spokes or more
     - Treated as a late spoke by the pass and the walk, so nothing new is walked until the
       azimuths come back within 511 spokes ahead of the wedge end.
   * - CTRL.enable cleared mid-spoke
     - The open spoke completes and is passed and walked. The next header waits with
       ``spk_ready`` low until enable is set. Stray beats are still accepted and counted.
   * - CTRL.enable changed in the cycle a header is taken
     - The header is taken or waits. The order is free.
   * - Counter event in the cycle of its clear
     - The clear applies first and the event is counted after it. This holds for a COUNTER_CLEAR
       write as for a write to the count's own offset.
   * - Refused header in the cycle of a COUNTER_CLEAR write
     - The clear applies first and the refusal sets STATUS.header_held after it, so the flag reads
       1 (see Registers, section Header held).
   * - CTRL.enable set while a header waits for its bank
     - STATUS.header_held is set if an edge sees CTRL.enable at 1 while the bank is still busy,
       and stays as it was if the bank is released first. Where the release and the CTRL write
       fall in one core cycle, the outcome is free.
   * - Counter saturation
     - SPOKE_ERRORS and SHORT_SPOKES stop at 0xFFFF until a write clears them. BUSY_CYCLES and
       PIXEL_COUNT wrap to 0 after 0xFFFFFFFF.
   * - Register read during traffic
     - The value is the one held in the core cycle in which the access is served.


Worked example
==============

Spokes arrive at azimuths 124 to 135 at range scale 1 (SCALE = 256). All cells are 0 except cell
500 of the spoke at azimuth 128, which is 255. Azimuth 128 is 45 degrees clockwise from north, so
the echo lies 500 pixels from the centre toward the north-east, at (353.6, 353.6) pixels east and
north of the centre.

That point falls in pixel (1377, 670), whose centre is at X = Y = 707, 353.5 pixels east and north.
The pixel lies on the boundary ray of azimuth 128, so it belongs to wedge [128, 129), which is walked
after the spoke at azimuth 132 completes. Its span holds azimuth 128 and cell 500 (the mapper values
are listed in the Radar scan converter plan, section Mapper arithmetic), so it takes the peak 255.
Its record is 0xAB0A9EFF.

No other pixel holds a sample of the echo, and the pixels around it are interpolated between the
spokes on either side. The records near the echo with a non-zero amplitude, at the default 18
iterations and in stream order, are these.

============  ==========  ==========  ====================================
Pixel         Amplitude   Record      Written after the spoke at azimuth
============  ==========  ==========  ====================================
(1375, 669)   16          0xAAFA9D10  131
(1376, 669)   123         0xAB029D7B  131
(1377, 669)   75          0xAB0A9D4B  131
(1376, 668)   29          0xAB029C1D  131
(1377, 670)   255         0xAB0A9EFF  132
(1378, 670)   74          0xAB129E4A  132
(1378, 671)   124         0xAB129F7C  132
(1378, 672)   16          0xAB12A010  132
(1379, 671)   29          0xAB1A9F1D  132
============  ==========  ==========  ====================================

All other records of this stream have amplitude 0. The reference model reproduces this example in
its self-check.
