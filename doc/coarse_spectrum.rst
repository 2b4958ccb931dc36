Coarse spectrum
===============

The coarse spectrum finds the occupied part of each pixel's spectrum. The FFT
reads the pixel's buffer about one segment behind the ingress writer, windows
each 128-sample segment and transforms it in a 128-point radix-2\ :sup:`2`
single-path delay-feedback (SDF) FFT at one sample per cycle. The power of
bins 0 to 63 is summed over the pixel's eight segments in one 64x21 bank while
the other bank holds the previous pixel. The flag rule marks the occupied
bins as the last segment's powers are written, the banks swap at the end of
the pixel, and one flag event goes to the scheduler.

All arithmetic is exact integer arithmetic. The Python model
``model/coarse.py`` computes the same values bit for bit, stage by stage
(``fft_nodes``), and it is the reference for the testbenches. The modules are
``coarse_fft`` (reader, control and the FFT built from ``hann_window``,
``fft_stage``, ``fft_twiddle`` and ``fft_eighth``) and ``coarse_power``
(squarer, banks in two ``coarse_ram`` wrappers, flag rule and readback).

Arithmetic
----------

Window
~~~~~~

Sample m of a segment (m = 0 to 127) is x, a 16-bit word of the buffer. The
FFT takes its top 12 bits and the periodic Hann window:

.. code-block:: text

   a    = x >> 4
   W[m] = round(32768 (0.5 - 0.5 cos(2 pi m / 128)))   m = 0 to 64,  W[128-m] = W[m]
   y    = (a W[m] + 1024) >> 11                          16-bit signed
   u    = (y + 8) >> 4                                   12-bit signed, FFT input

Every shift in this chapter is arithmetic (it rounds towards minus infinity),
and round() rounds half up. The ROM holds W[0] = 0 to W[64] = 32,768. The
hardware computes u in one step as (a W[m] + 17408) >> 15, which is the same
value, because adding 8 after a shift by 11 is adding 2\ :sup:`14` before it.
The window keeps its own count of input positions and a table index that
rises to 64 and falls back to 1, so the feeder's counter does not also drive
the table. The weight leaves the table as nine radix-4 Booth digits, and the
product is summed as described in `Pipelining`_.

FFT structure
~~~~~~~~~~~~~

The FFT is the usual decimation-in-frequency radix-2\ :sup:`2` SDF pipeline.
Stage i pairs elements p and p + D\ :sub:`i` of each block of 2 D\ :sub:`i`
and writes a + b to p and a - b to p + D\ :sub:`i`. A BF2II stage first
multiplies b by -j in the second half of every block of 4 D\ :sub:`i`. Every
butterfly is exact. The data are real up to stage 1.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Delay line
     - Output width
     - Output range seen
   * - input
     - u
     -
     - 12
     - -2,048 to 2,047
   * - 1
     - BF2I
     - 64 (real)
     - 13
     - -2,048 to 2,048
   * - 2
     - BF2II
     - 32
     - 14
     - -4,096 to 4,096
   * - T128
     - twiddle W128
     -
     - 14
     - -4,096 to 4,095
   * - 3
     - BF2I
     - 16
     - 15
     - -8,192 to 8,191
   * - 4
     - BF2II
     - 8
     - 16
     - -16,384 to 16,381
   * - T32
     - twiddle W32
     -
     - 16
     - -16,384 to 16,381
   * - 5
     - BF2I
     - 4
     - 17
     - -32,768 to 32,761
   * - 6
     - BF2II
     - 2
     - 18
     - -65,536 to 65,523
   * - T8
     - twiddle W8
     -
     - 18
     - -65,536 to 65,523
   * - 7
     - BF2I
     - 1
     - 18
     - -131,070 to 131,041

The ranges are the extremes over every node when the input is driven with the
sign pattern that maximizes that node, full-scale. Every width but the output
keeps one bit of headroom, so no node overflows for any input. The output X[k]
is the DFT of y divided by 16 (DFT of u), 18-bit signed. With uniform random
full-scale samples, the complex rounding error against a floating-point DFT of
y / 16 is 4.1 LSB rms and at most 16 LSB in magnitude over all 128 outputs, and
2.9 LSB rms in each real or imaginary part.

Twiddles
~~~~~~~~

After a BF2II pair of span D the block is N = 4 D points (128, 32 and 8). An
element at position p of the block, with quarter g = p div D and n = p mod D,
is multiplied by W\ :sub:`N`\ :sup:`e` = exp(-2 pi j e / N) with
e = n f and f = 0, 2, 1, 3 for g = 0, 1, 2, 3. For N = 128 and 32 the
coefficients are Q1.12:

.. code-block:: text

   c = round(4096 cos(2 pi e / N)),  s = round(4096 sin(2 pi e / N))
   re' = (re c + im s + 2048) >> 12
   im' = (im c - re s + 2048) >> 12

Each unit forms re c + im s and im c - re s directly, from one table of W128
(W32\ :sup:`e` is W128\ :sup:`4e`) that holds c and s as 14-bit values. The
coefficients leave the table as seven radix-4 Booth digits each, so each
output is the sum of fourteen digit multiples of re or im and one row of
constants. The sums are exact, so the result is the formula above. The
coefficient registers hold the twiddle of the next input, an exponent register
that of the input after it, and the unit's counter runs one position further
ahead, so the table is read straight from a flop.

W8 needs only 1/sqrt(2), K = 2,896 = 16 x 181, on the sum and difference of
the parts, with R(t) = (181 t + 128) >> 8, which equals (K t + 2048) >> 12:

.. list-table::
   :header-rows: 1

   * - Position p
     - e
     - re'
     - im'
   * - 0, 1, 2, 4, 6
     - 0
     - re
     - im
   * - 3
     - 2
     - im
     - -re
   * - 5
     - 1
     - R(re + im)
     - R(im - re)
   * - 7
     - 3
     - R(im - re)
     - -R(re + im)

For e = 2 and 3 the unit passes the imaginary part with its sign inverted and
a flag, and the last butterfly subtracts it instead of adding. The products
181 (re + im) + 128 and 181 (im - re) + 128 are each the sum of the shifted
parts (181 = 128 + 32 + 16 + 4 + 1) and a constant, with -re taken as its
complement and the 181 missing ones added to the constant.

Pipelining
~~~~~~~~~~

The flow synthesizes a unit to a delay target of one clock period and then
recovers area up to that target, so an adder becomes a ripple-carry chain
wherever the chain fits the target, and such a stage is left with little
margin once placed. When one path of the unit misses the target, the others
are relaxed as far, so a single long stage costs margin everywhere. A stage is
therefore only safe if its ripple form is short. The window and the three
twiddle units keep every carry within 14 bits. Their products are summed in carry-save form, each level turning three
rows into a sum row and a carry row, until two rows are left. The two rows are
then added in two cycles, the low bits first, with the carry registered in
between. A negative Booth multiple enters as its complement, and the one that
completes it is placed in a free column of the next row, or in the constant
row for the top digit.

.. list-table:: Pipeline of the arithmetic units
   :header-rows: 1

   * - Unit
     - Cycles
     - Work per cycle
   * - ``hann_window``
     - 4
     - table and digits; multiples and tree (10 rows to 2); bits 0 to 13;
       bits 14 to 26
   * - ``fft_stage``
     - 1
     - butterfly
   * - ``fft_twiddle``
     - 5
     - table and digits; multiples and tree (15 rows to 4); tree (4 rows to
       2); bits 0 to 13; the other bits
   * - ``fft_eighth``
     - 3
     - tree (11 rows to 2); bits 0 to 12; the other bits and the selection

A sample therefore takes 24 cycles through the window and the FFT, on top of
the wait in the delay lines.

Output order
~~~~~~~~~~~~

Output n of a segment (n = 0 to 127, in time order) is bin k = bitrev7(n), so
bins 0 to 63 are the even n, and bin k of an even n = 2 m is bitrev6(m). The
FFT sends these 64 bins and drops the odd n. A segment's output 0 leaves with
its own last sample, and outputs 1 to 127 leave while the next segment enters,
one per input sample. Stage i's position counter starts, at reset, at the
negative of the delays ahead of it (64, 96, 112, 120, 124, 126 and 127 for the
output), so every stage finds its place in the segment by counting its valid
inputs.

Power
~~~~~

For segment s (0 to 7) of a pixel and bin k (0 to 63):

.. code-block:: text

   T[s][k] = (re^2 + im^2) >> 15
   P[k]    = min(T[0][k] + ... + T[7][k], 2^21 - 1)    summed in order, saturating

A full-scale tone (amplitude 32,767) at a bin centre gives about
2\ :sup:`16` at the FFT output and P = 1,048,352, half the 21-bit range, so no
tone saturates bins 1 to 63, and two tones of the same bin or a square wave
have room. A full-scale DC level does saturate bin 0. A tone 40 dB below full scale gives P of about 105 and one 30 dB below
about 1,050. The full 21-bit range spans only 33 dB above 2\ :sup:`10`, so no
shift puts a tone 40 dB down well above 2\ :sup:`10` without saturating a
full-scale tone. We keep the shift at 15 and the default THRESHOLD of 0x400
then sits about 30 dB below full scale.

Flag rule
~~~~~~~~~

With ``beats(a)`` true when 128 P[a] >= 151 P[a+1], and true for a = 63, bin b
is flagged when b >= 1, P[b] > THRESHOLD, ``beats(b)`` and not
``beats(b-1)``. Flagged bins are kept in ascending order up to BIN_CAP (0 or
more than 64 acts as 64), and the rest are counted in DROPPED_BINS.

The ratio comes from the Hann response of a bin at distance d from a tone,
whose magnitude is H(d) = sin(pi d) / (pi d (1 - d^2)) for d below 1. A tone at fine frequency 8b + 3.5
(f cycles per 1,024 samples is a coarse position of f / 8) is 0.4375 bins from
bin b and 0.5625 from bin b+1, so

.. code-block:: text

   P[b] / P[b+1] = (H(0.4375) / H(0.5625))^2 = 1.1815 = 151.23 / 128

and the tone at the boundary still beats the upper bin. Bin b therefore takes
tones from 8b - 4.5 to 8b + 3.5, whose peak falls in fine bins 8b - 4 to
8b + 3. For the tone x[n] = round(16,384 cos(2 pi 83.8 n / 1,024)), rounded
half up, the model gives P[9..12] = 8,767, 195,035, 182,488 and 6,458. Bin 10
does not beat bin 11 (24,964,480 < 27,555,688) and bin 11 beats bin 12, so only
bin 11 is flagged. At 83.4 bin 10 beats bin 11 (26,499,584 >= 25,592,839) and
is the one flagged.

Operation
---------

Reading the buffers
~~~~~~~~~~~~~~~~~~~

``coarse_fft`` keeps the buffer numbers of up to eight started pixels in a
queue, in start order, with an aborted bit for each. A count of the words
written to the newest pixel follows the write port, including a write in the
current cycle, and older pixels are complete or aborted. The reader requests
no word of a pixel before its first segment (words 0 to 31) is written, and
after that the next word of its pixel once it is written and the three-entry
word queue has room for it. A request is held until ``rd_ack``, and its data,
which arrives three cycles after the acknowledge, is stored as four 12-bit
samples (bits 16i+15 to 16i+4 of the word). The feeder takes one sample a
cycle from the queue and stalls when the queue is empty, so the FFT stalls
with it: every stage moves only on a valid input.

Draining
~~~~~~~~

Each segment carries a tag (buffer, first, last, aborted) that comes out with
its bins. A pixel's last segment therefore waits in the delay lines until the
next segment enters. The rule is:

- A pixel's first segment enters only when all 32 of its words are written.
  Its later segments enter at the writer's pace and may stall, since the
  previous pixel has drained by then.
- When a pixel's last segment has entered and the next pixel's first segment
  is complete, that segment follows at once. Its first word is at most a read
  latency away.
- Otherwise the feeder pushes a segment of 128 zeros with an empty tag, at
  once. The zero segment is never interrupted, and words that arrive
  meanwhile wait in the queue and in the buffer.
- If the next pixel was aborted before its first segment was complete, its
  token is waited for instead, and the zero segment that carries its abort
  drains the last one (see `Aborts`_).

A pixel's flags therefore never wait for the next pixel. In continuous
traffic the first segment of every pixel is complete by the time the previous
pixel's last segment has entered, so the FFT runs about one segment behind
the writer and pushes no zero segments. For example, if a pixel is followed by
ten samples of the next and then by a pause of 10,000 cycles, the next pixel's
first segment is not complete, and a zero segment drains the first pixel
straight away.

A drain costs a segment of FFT time. If the next pixel's first segment
completes just after a zero segment has started, that pixel enters up to 127
cycles later than it would have, and in gapless traffic the pixels behind it
keep the longer lag until a pause in the samples lets the FFT catch up.

Aborts
~~~~~~

When ``pix_abort`` names the pixel the reader is on, the reader stops
requesting its words and puts a token into the word queue behind the words
already requested. A pixel that is aborted while still queued, or before its
first segment was complete, gets only the token, so none of its samples enter
the FFT. When the feeder meets the token it tags the current segment last and
aborted and fills the rest of it with zeros. If the pixel's samples ended at a
segment boundary, or none entered at all, the feeder pushes one whole zero
segment with that tag. An aborted pixel can therefore take up to one segment
of FFT time more than the writer spent on it. The aborted pixel then drains
like any other, and its bins are ignored by ``coarse_power``, which sends one
flag event with ``flag_aborted`` set at its last bin, long after the reader's
last request. The scheduler must keep the buffer allocated until that event,
so the queue never holds more than eight pixels.

Clock gating
~~~~~~~~~~~~

The delay lines hold most of the FFT's flops (2,708 bits over the seven
stages) and move only on a valid input. Each stage's lines therefore run on a
clock of their own from a ``clock_gate``, enabled by the stage's valid input,
instead of through a hold multiplexer on every bit. The valid inputs come
straight from flops, so the enable paths are short. The lines have no reset,
so the gates need no enable while ``rst`` is asserted. The test enable of the
seven gates is the ``scan_en`` input of ``coarse_fft``, which is connected to
the block's scan enable.

Banks
~~~~~

``coarse_power`` takes a bin only on an even cycle (one cycle of wait at
most, since bins are at least two cycles apart) and handles it in four steps.
The real part is squared in the issue cycle and the imaginary part in the
next, each as three 9x9 products that are added, with the real square, in the
following cycle. The squarer's operand comes from a register that is loaded a
cycle ahead, so that the choice between the two parts is made before the
products rather than in front of them. The accumulating bank is read in step 1, on an odd cycle, the
sum and saturation are formed in step 3 and the bank is written in step 4, on
an even cycle, so reads and writes never meet on its single port. Segment 0
writes its terms without reading, and an aborted pixel's bins neither read
nor write. After the last write of a pixel (bin 63 of its last segment) the
banks swap.

Flag rule
~~~~~~~~~

The flag rule runs on the last segment's powers as they are written. The last
segment delivers its bins in bit-reversed order, the even bins first and bin
63 last, one bin every other cycle. THRESHOLD and BIN_CAP are sampled when bin
0 is written. Each even power is kept in a register as it is written, and each
odd bin, when it arrives, settles ``beats()`` with both of its neighbours and
so decides the rule for itself and for the even bins around it. Bins 0 to 61
are ranked for BIN_CAP while bin 63 passes the last two stages of the rule,
and bins 62 and 63 join them in the flag event. The flag event (``flag_valid``
for one cycle, ``flag_buf``, ``flag_mask`` with bit b set for each kept bin)
leaves 5 cycles after the last bank write. An aborted pixel's event has a zero
mask and waits for a running flag rule, so events keep the start order.

Readback
~~~~~~~~

A ``crd_req`` reads the held bank in the next cycle, since the flag rule
never reads it. ``crd_ack`` and ``crd_data`` come three cycles after the
read. A request that meets a swap returns one whole word of either the older
or the newer pixel's bank.

Interface between the modules
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``fft_out_valid``
     - 1
     - Bin valid, at most every second cycle
   * - ``fft_out_bin``
     - 6
     - Bin k, in bit-reversed order within a segment
   * - ``fft_out_re``, ``fft_out_im``
     - 18
     - X[k], signed
   * - ``fft_out_first``
     - 1
     - Segment 0 of its pixel
   * - ``fft_out_last``
     - 1
     - Segment 7, or the aborted pixel's final segment
   * - ``fft_out_buf``
     - 3
     - Buffer of the pixel
   * - ``fft_out_aborted``
     - 1
     - The pixel was aborted and its bins are ignored

The bin outputs come from the last stage's register and the tag registers.

Latency
-------

The table gives the latency from the write of a pixel's last word to its flag
event for full-rate samples. The FFT normally runs one segment behind the
writer. The longest lag is reached when the pixel's first segment completed
just after a zero segment had started.

.. list-table:: From the last word written, full-rate samples
   :header-rows: 1

   * - Step
     - One-segment lag
     - Longest lag
   * - Read, word queue and feeder to the last sample entering
     - 133
     - 255
   * - Draining segment to bin 63 (position 125 of 128)
     - 126
     - 126
   * - Window, FFT and twiddle pipeline
     - 24
     - 24
   * - Bin to the last bank write
     - 6
     - 6
   * - Last bank write to the flag event
     - 5
     - 5
   * - Total
     - 294
     - 416

The latency is the same whether the next pixel follows back to back or
nothing follows, because the last segment is pushed out as soon as it has
entered, by the next pixel's first segment or by a zero segment. Depending on
how the lag was reached, the first row can be up to 4 cycles longer. When the
samples of a pixel's later segments arrive with gaps, the FFT catches up with
the writer, and the first row drops to 9 cycles (170 in total).

A gap of 6 to 127 cycles without samples ahead of a pixel in otherwise
full-rate traffic makes the pixel wait behind a zero segment. Its lag grows by
up to 122 cycles, most for the shortest such gap, and the longer lag stays
with the pixels behind it until the samples pause. The flag event of a
complete pixel comes at most 416 cycles after its last word. An aborted pixel
can add up to one segment to the lag of the pixels behind it, so the limit
holds only for pixels with no abort ahead of them since the FFT last caught up
with the writer.
