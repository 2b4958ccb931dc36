Courser-FFT specification
=========================

Courser-FFT is the range engine of one detector quadrant of an FMCW flash
lidar. For every pixel it takes a chirp of 1,024 real beat samples, finds the
occupied part of the spectrum with a coarse 128-point FFT while the samples
stream in, and then resolves each occupied coarse bin at eight times the
resolution with Goertzel lanes that re-read the stored samples. One 64-bit
detection record per resolved bin leaves on an AXI4-Stream port in the fabric
clock domain.

The block is one flat ASAP7 level, ``courser_fft``, closed at 1.2 GHz. The
ports and registers are specified in :doc:`interface`, the coarse spectrum
arithmetic in :doc:`coarse_spectrum`, the zoom bank and finalize arithmetic in
:doc:`zoom_bank`, and the floorplan and clocking in :doc:`physical`.

Data flow
---------

.. code-block:: text

   sample port -> ingress -> pixel buffers (8 x 256x64) -> coarse FFT -> coarse power (2 x 64x21)
                                   |                                          | flags
                                   +------> zoom groups <---- scheduler <-----+
                                               |    ^ coefficients (256x34)
                                               v
                                           finalize -> detection FIFO (128x64) -> stream port

We write every sample into a pixel buffer first, and both the coarse FFT and
the zoom groups read the buffers. The FFT therefore never needs padding that
could collide with the next pixel's samples, which wait in their own buffer
while the FFT drains (see `Coarse spectrum`_).

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Macros
   * - Clock mux, resets
     - ``clock_mux``, ``reset_sync``, ``sync_cell``
     - clk_lr, clk_sr, clk_scan
     - none
   * - Ingress
     - ``sample_ingress``
     - clk_eng
     - none
   * - Pixel buffers
     - ``pixel_buffers``, 8 x ``pixel_ram``
     - clk_eng
     - 8 x fakeram_256x64
   * - Coarse spectrum
     - ``coarse_fft``, ``coarse_power``, 2 x ``coarse_ram``
     - clk_eng
     - 2 x fakeram7_64x21
   * - Scheduler
     - ``bin_scheduler``
     - clk_eng
     - none
   * - Zoom bank
     - LANE_GROUPS x ``zoom_group``, 4 x ``goertzel_lane`` each, ``clock_gate``
     - clk_eng, gated per group
     - none
   * - Coefficient table
     - ``twiddle_table``, ``twiddle_ram``
     - clk_eng
     - fakeram7_256x34
   * - Finalize
     - ``finalize``
     - clk_eng
     - none
   * - Detection FIFO and stream
     - ``detection_fifo``, ``detection_ram``, ``stream_out``
     - clk_eng to clk_fab
     - fakeregfile_128x64
   * - Control
     - ``ahb_regs``, ``config_sync``
     - clk_fab, clk_eng
     - none

LANE_GROUPS is a parameter of ``courser_fft`` with the value 2 (see
`Size`_). It is never overridden at instantiation.

Ingress
-------

A full register slice sits at the sample port, so ``sample_ready`` comes from a
flop. A beat is taken on a rising clk_eng edge where ``sample_valid`` and
``sample_ready`` are both high. A beat with ``sample_pixel_start`` high opens a
pixel with the ID ``sample_pixel_id``; the ID of other beats is ignored. A
pixel is exactly 1,024 samples, packed four to a 64-bit word (sample 4w+i in
bits 16i+15 to 16i of word w) into the pixel buffer that was allocated at the
pixel start, lowest free buffer first.

- A pixel start before the 1,024th sample aborts the open pixel: its buffer is
  released and the abort counter increments. The new pixel then opens as
  usual.
- Samples after the 1,024th without a new start, and samples before the first
  start after reset, are taken and dropped, and the dropped-sample counter
  increments for each.
- If no buffer is free at a pixel start, the beat waits in the slice and
  ``sample_ready`` falls until a buffer is released. A start also waits, with
  buffers free, once 14 started pixels are queued behind the pixel whose bins
  are being assigned to groups, until that pixel's last bin is assigned. Empty
  and aborted pixels count.
- A pixel is saturated if any of its samples is -32,768 or +32,767. The flag
  travels with each of the pixel's records.
- While ENABLE is 0, ``sample_ready`` is low. An open pixel stays open and
  continues when ENABLE returns to 1.
- An ABORT command aborts the open pixel, as a pixel start would, and is
  counted as an abort. It is meant for a source that stopped in mid-pixel.

Pixel buffers
-------------

Eight 256x64 single-port macros hold one pixel each. A buffer is allocated at
a pixel start and released when its pixel is aborted, when its pixel is found
empty, or when every pass of its pixel has read its last word. Each macro
serves at most one access a cycle: ingress writes have priority over coarse FFT
reads of the same buffer, and zoom groups read in fixed slots of the 8-cycle
word period (group g in slot 2g), so group reads never collide with each other,
and never with a write or an FFT read, which touch only buffers of pixels that
are not yet flagged. A read returns its word three cycles after the request.

Coarse spectrum
---------------

The coarse FFT reads each pixel's buffer behind the ingress writer and takes
the top 12 bits of each sample. Each 128-sample segment (eight per pixel) is
multiplied by a periodic Hann window and transformed by a 128-point
radix-2\ :sup:`2` single-path delay-feedback FFT at one sample per cycle. It
stalls when it reaches the writer. The power of bins 0 to 63 of the eight
segments is summed into one 64x21 macro while the other holds the previous
pixel's sum. The arithmetic is given exactly in :doc:`coarse_spectrum`.

The FFT starts a pixel's first segment only when all 32 of its words have
been written, and a pixel that is aborted before then puts none of its samples
into the FFT. When a pixel's last segment has entered the FFT and the next
pixel's first segment is not complete, the FFT at once pushes one segment of
zeros through to drain it. If that next pixel has been aborted, the zero
segment that marks its abort does the draining. The zero segment is never
interrupted, and samples that arrive meanwhile wait in their buffer. Stalls
within a pixel's later segments are allowed, because the previous pixel has
drained by then. A pixel therefore never waits for the next one, and the next
pixel's samples never mix with padding.

The flag rule below marks the occupied bins of a pixel. It is applied to the
final powers of the pixel's last segment as they are written to the bank, so
the flag event comes 5 cycles after the pixel's last bin is written and the
banks swap. With P[b] the summed power of bin b and ``beats(a)`` true when
128 P[a] >= 151 P[a+1], bin b is flagged when all of these hold:

- b >= 1 (bin 0 holds the DC term and is never flagged, but takes part in the
  test of bin 1);
- P[b] > THRESHOLD;
- ``beats(b)``, taken as true for b = 63;
- not ``beats(b-1)``.

The ratio 151/128 = 1.180 is the power ratio of two adjacent coarse bins under
the Hann window for a tone at fine frequency 8b + 3.5, the boundary between the
fine bins that groups b and b+1 resolve. A tone therefore flags the one coarse
bin whose fine range 8b-4 to 8b+3 holds the fine bin nearest to it. For
example, a tone at fine frequency 83.8 flags bin 11 (fine bins 84 to 91), and
a tone at 83.4 flags bin 10 (fine bins 76 to 83). A tone within about one fine
bin of a group boundary peaks at the group's first or last fine bin, and its
record is marked EDGE.

Only the first BIN_CAP flagged bins, in ascending order, are kept; the others
are counted as dropped bins. THRESHOLD and BIN_CAP are sampled when bin 0 of a
pixel's last segment is written. The held bank can be read over AHB-Lite until
the next swap.

The last segment delivers its bins in bit-reversed order, the even bins first
and bin 63 last. Every bin of a segment carries the marks of its segment
(first, last, aborted and the pixel's buffer), because the flag rule reads
them on each bin of the last segment. The even powers are held in registers,
and each odd bin settles ``beats()`` with both of its neighbours. Bins 0 to
61 are ranked for BIN_CAP while bin 63 passes the last two stages of the flag
rule, and bins 62 and 63 join them in the flag event.

Scheduler
---------

The scheduler keeps a 64-bit mask of unresolved bins for each pixel buffer. It
serves pixels oldest first and, within a pixel, bins in ascending order. Each
zoom group has a one-deep queue for its next pass, so that the group can load
the next pass's coefficients while a pass runs and start it with no idle
cycle. A buffer is released when its mask is empty and every pass of its pixel
has read its last word. A pixel with no flagged bin is released at once and
still sends one record marked empty.

Records leave in pixel order, each pixel's records together and in ascending
coarse bin order, and ``m_axis_tlast`` marks each pixel's last record. For
every pass it assigns, the scheduler hands finalize an order entry that names
the group, and for an empty pixel it hands one entry marked empty, but only
after every older pixel's passes have been handed over. Finalize takes the
entries in order and waits for the named group's result, so records keep the
order of the entries however the groups' passes overlap. An empty pixel's
record therefore waits until every older pixel has sent its last record.

Zoom bank
---------

A pass resolves coarse bin b into fine bins 8b-4 to 8b+3 of a 1,024-point
DFT. Lane j of the group takes fine bins k = 8b-4+2j and k+1, and interleaves
them: each word is read once every 8 cycles and each sample is offered for two
cycles, once per bin. A pass reads the 256 words of its buffer from word 0 and
lasts 2,048 cycles. Every pass starts at word 0, so a pass's result does not
depend on when it started. Each group's clock has its own clock gate, which is
enabled for a pass and its drain, and always while the engine reset is
asserted so that the group's synchronous resets take effect. The loop structure
and the arithmetic are given in :doc:`zoom_bank`.

Finalize
--------

For each fine bin finalize forms the complex bin value and its power, picks the
peak of the group's eight bins (the upper bin on a tie), and refines it by
three-point parabolic interpolation on power with a sequential divider. A peak
at either end of the group is flagged as an edge and not interpolated. One
multiplier pair is shared by all groups. It is busy for 16 cycles of a record,
so the records of one round overlap and leave 16 cycles apart, the first one
43 cycles after its group's result is valid. The arithmetic is in :doc:`zoom_bank`, and
the record layout in :doc:`interface`.

Detection FIFO and stream
-------------------------

Records cross to clk_fab through the 128x64 register file (write clock clk_eng,
read clock clk_fab) with Gray-coded pointers, a first-word fall-through head
register and a full register slice at the stream port, so ``m_axis_tvalid``,
``m_axis_tdata`` and ``m_axis_tlast`` come from flops. A full FIFO holds
finalize, which holds the groups, which hold buffer release, which finally
drops ``sample_ready``.

Control
-------

The AHB-Lite subordinate runs on clk_fab, is registered at its pins, and
inserts at least one wait state on every read. Configuration (ENABLE,
THRESHOLD, BIN_CAP) reaches clk_eng as one bundle through a toggle handshake,
and is sent again after every engine reset. Table writes, coarse readback,
counter reads and the ABORT command are request and acknowledge handshakes
into clk_eng. The handshake rules and the outcome of every collision are in
:doc:`interface`.

Rate change
-----------

The engine runs on clk_lr (long range) or clk_sr (short range), selected by a
glitch-free clock mux inside the block. A change is requested by writing
CTRL.RATE and runs as follows.

1. The request reaches clk_eng. Ingress accepts the rest of the open pixel, if
   any, and then holds ``sample_ready`` low.
2. The engine drains: every buffer released, the FFT, the flag rule, groups
   and finalize idle, and the FIFO write side idle.
3. The new select is sent to both source domains. The mux stops the old clock
   after a complete low phase and starts the new one after a complete low
   phase, so no high or low phase of clk_eng is shorter than the shorter of the
   two source phases.
4. The mux reports the new selection back to clk_fab, and hardware clears
   CTRL.ENABLE. STATUS.RATE_SELECTED then shows the new rate and
   STATUS.SWITCHING returns to 0.
5. Software moves the sample source to the new clock and writes ENABLE = 1.
   ``sample_ready`` cannot rise before that write, so the source never sends
   at the old rate into the new clock.

A source that stops in mid-pixel never completes step 1: software then writes
CTRL.ABORT, which aborts and counts the partial pixel. No sample that ingress
took is lost or duplicated by a switch.

Resets
------

Each domain has its own active-low asynchronous reset input. Both domains use
synchronous resets inside, from reset synchronizers, because ASAP7 has no scan
flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect in its own domain
     - What the other side sees
   * - ``rst_eng_n``
     - 64 ns (51 clk_sr cycles)
     - ``sample_ready`` is cleared on a clk_eng edge of the selected clock, at
       the latest on the fourth edge after ``rst_eng_n`` falls (a two-stage
       synchronizer and the port reset flop), and the engine logic is reset on
       the next edge. Beats taken before ``sample_ready`` falls are discarded
       by the reset. The mux then returns to
       clk_lr and stays there while the reset lasts. Open pixels, buffers,
       passes and records in the engine are discarded; engine counters clear.
     - The detection FIFO is flushed. The flush starts when the fabric side
       sees the reset, at most six clk_fab cycles after ``rst_eng_n`` falls.
       Records that left the FIFO before then, including the one in the
       stream slice, still go out. If the stream had sent part of a pixel's
       records, one record flagged aborted with ``m_axis_tlast`` closes it. AHB
       requests to engine resources get ERROR while the reset is seen and for
       the one outstanding when it is seen. After the release, the requested
       rate is restored and the configuration is sent again before
       ``sample_ready`` can rise.
   * - ``rst_fab_n``
     - 32 ns (16 clk_fab cycles)
     - Registers return to their reset values, except CTRL.RATE, which is
       loaded from the reported selection at the release so that a fabric
       reset never switches the clock. ``m_axis_tvalid`` clears as the reset
       is asserted.
     - The reset bundle (ENABLE = 0) reaches the engine, which holds
       ``sample_ready`` low. The detection FIFO is flushed, and the engine
       discards the rest of any pixel whose records it was writing, so the
       stream restarts at a pixel boundary.

The bounds in edges and clk_fab cycles hold while the selected clock runs.
With clk_sr stopped in short range, the mux returns to clk_lr about 29 ns
after ``rst_eng_n`` falls, and the engine reset and the FIFO flush follow
within about 35 ns. The minimum lengths cover the synchronizers, a clock
switch back to clk_lr, and the handshake channels, which are reset as a whole:
both resets reach both ends of every channel through synchronizers, so a reset
of one side never leaves a toggle with the wrong parity.

Latency and throughput
----------------------

.. list-table:: Latency from a pixel's last sample, at most LANE_GROUPS flagged bins, idle engine
   :header-rows: 1

   * - Step
     - FFT one segment behind (clk_eng cycles)
     - Behind a zero segment
   * - Last sample to the last word written
     - 2
     - 2
   * - Last word written to the flag event (coarse spectrum, Latency)
     - 294
     - 416
   * - Flag event to the scheduler's assignment
     - 5
     - 5
   * - Assignment to the pass start (coefficient load, slot wait)
     - 32
     - 32
   * - Zoom pass, first sample in the lanes to the result
     - 2,050
     - 2,050
   * - Finalize, result to the first record in the detection FIFO
     - 43
     - 43
   * - FIFO crossing and stream register (long range)
     - 16
     - 16
   * - Total for one flagged bin
     - 2,442
     - 2,564
   * - Each further flagged bin, up to LANE_GROUPS
     - 16
     - 16
   * - Total for two bins
     - 2,458
     - 2,580
   * - Total for three bins (LANE_GROUPS = 3)
     - 2,474
     - 2,596

Samples at full rate leave the FFT one segment behind the writer. A zero
segment that starts just before the next pixel's first segment completes
makes that pixel and the pixels behind it wait up to 122 cycles longer, until
the samples pause and the FFT catches up. The groups of one round finish
within about 20 cycles of each other, and finalize, whose multiplier pair is
busy for 16 cycles of a record, sends their records 16 cycles apart. Each row
is the longest that the top-level testbench showed for its step over every
flagged pixel of the workload and of the pause cases, at either rate (a
probed copy of the bench at commit 2d7de48, whose finalize has the schedule
of the present RTL), except the coarse row, which is the coarse spectrum's
bound. In short range the stream step takes about 10 cycles.

The bench's pause cases hold the source off for 0 to 130 cycles ahead of a
pixel in full-rate traffic, for pixels of one bin and of LANE_GROUPS bins, in
long and in short range, and ``FIGURE latency_cycles`` is the worst over them
and the workload. ``make check-latency-groups`` runs the three-bin pause case
with LANE_GROUPS = 3. Measured at commit 2d7de48: the workload 2,438.5
cycles, one bin behind a zero segment 2,558.3, two bins 2,573.1 in long range
and 2,571.9 in short range, three bins with LANE_GROUPS = 3 2,588.4 and
2,589.3, each at a pause of 6 to 8 cycles.

A pixel with more flagged bins than there are free groups needs a further pass
of 2,048 cycles for each further LANE_GROUPS bins. At one occupied bin per
pixel and two groups, the engine sustains one pixel per 1,024 cycles.

Size
----

LANE_GROUPS is 2 or 3, whichever brings the placed cell count nearest 50,000;
the sustained rate needs at least two. The first synthesis of the full RTL
with two groups gave 94,736 cells (15,684 flops), and a third group adds about
18,800, so LANE_GROUPS is 2. The planned size is corrected to about 95,000
synthesized cells and about 105,000 placed instances with the tree, hold and
repair buffers.

.. list-table:: Cells by unit at the first synthesis (LANE_GROUPS = 2)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - Coarse FFT
     - 23,597
     - 4,059
   * - Zoom group (each of two)
     - 18,709 and 18,933
     - 3,002
   * - Finalize
     - 12,164
     - 1,443
   * - Scheduler
     - 6,952
     - 1,304
   * - Coarse power
     - 4,527
     - 568
   * - Pixel buffers (registers around the macros)
     - 4,317
     - 1,176
   * - Ingress
     - 1,451
     - 307
   * - Control, FIFO and stream
     - 3,331
     - 695
   * - Twiddle table
     - 271
     - 84

The flag rule on the last segment (see `RTL freeze`_) holds the even powers
and the flag state in registers. With it, ``make synth`` gives coarse power
10,342 cells and 1,527 flops, against 4,283 and 569 on the frozen RTL, and the
block 99,605 cells (16,864 flops), against 93,526.

Finalize overlaps the records of one round (see `Finalize`_). Synthesized
alone with the flow's settings for the block, it maps to 12,709 cells and 1,541
flops (1,736 um2), against 12,222 cells and 1,443 flops (1,670 um2) for the
serial schedule.

The plan's estimate of 50,000 assumed 9,000 cells per group and 11,000 for the
coarse spectrum. The lanes' two-cycle loop (Booth partial products of a
32x18 product, carry-save rows and a 48-bit carry-propagate add per lane),
the FFT's flop delay lines (about 2,700 bits) and finalize's pipelined
multipliers and divider account for most of the difference.

RTL freeze
----------

The RTL is frozen at commit 541489e, the RTL of the first routed layout (run
r03). Every later RTL change needs a reason from a report, a review or a
failing test, and its commit message names that reason. From the freeze on,
continuous integration also runs the line and branch coverage of the
top-level testbench (90% of each).

.. list-table:: RTL changes after the freeze
   :header-rows: 1

   * - Commit
     - Change and reason
     - Before
     - After
   * - 0d9c8fb, e0abeb9, 357b5cb
     - Coarse power applies the flag rule to the last segment's powers as they
       are written, in place of a scan of the held bank, and ranks bins 0 to
       61 for BIN_CAP while bin 63 passes the last two stages of the rule.
       Reason: a pixel behind the FFT's zero segment missed the latency limit
       (see `Latency and throughput`_).
     - Last bank write to flag event 69 cycles. Latency behind a zero segment
       2,646 cycles by the table, 2,629.4 measured. Coarse power 4,283 cells,
       569 flops.
     - 5 cycles. 2,581 by the table, 2,564.6 measured. Coarse power 10,342
       cells, 1,527 flops (+6,059 cells, +958 flops, ``make synth``).
   * - b9bb317, c13bf5e, 7b43da1
     - Finalize overlaps the records of one round: the next entry's bin reads
       and products start 16 cycles after the previous entry's, while the
       fraction terms and the divider finish the previous record, and the
       first quotient bit comes from the sign of P[+1] - P[-1]. Reason: a
       pixel with LANE_GROUPS flagged bins behind the FFT's zero segment
       missed the latency limit, because the records of a round left about
       50 cycles apart (bench pause cases with LANE_GROUPS bins).
     - Records of a round about 50 cycles apart, the first 49 cycles after
       its group's result. Two bins behind a zero segment 2,616.7 cycles,
       three bins (LANE_GROUPS = 3) 2,667.2. Finalize 12,164 cells, 1,443
       flops.
     - 16 cycles apart, the first after 43. 2,573.1 and 2,588.4 cycles (see
       `Latency and throughput`_). Finalize 12,861 cells, 1,539 flops, block
       100,290 cells (``make synth``).
   * - 9e9aae7, 41c65dd
     - The clock mux's backstop completes 29 clk_lr cycles into an engine
       reset, after a running clk_sr side has followed a dropped request, and
       its release waits until the clk_sr request synchronizer has been
       refilled. Reason: the backstop could clear the clk_sr gate's enable
       between clk_sr edges while clk_sr ran, and a clk_sr stopped in
       mid-switch left a request that the enable followed after the reset
       (engine reset case of the clock switching test).
     - 15 stages (13.3 ns) and a two-stage release. The case failed 185 of
       600 sweep trials and 796 of 1,200 stale-request trials.
     - 28 stages (24.2 ns) and a five-stage release. The case passes. The
       rate restore after an engine reset ends 6 clk_sr edges after the 30th
       clk_lr edge (interface, Resets).
