Zoom bank and finalize
======================

A zoom pass resolves one flagged coarse bin b into the eight fine bins
k = 8b-4 to 8b+3 of a 1,024-point DFT. It runs in one zoom group, whose four
Goertzel lanes each carry two of the fine bins through a shared two-cycle loop
while the group re-reads the pixel's buffer from word 0. At the end of the pass
the group holds the final Goertzel states, and finalize turns them into one
detection record: the power of every fine bin, the peak, a parabolic fraction
and the peak power in floating point. The coefficients come from a 256-entry
quarter-wave table that software loads before the engine is enabled.

Everything below is exact integer arithmetic. The Python model
``model/zoom.py`` computes the same values bit for bit, and it is the
reference for the testbenches.

Arithmetic
----------

Coefficient table
~~~~~~~~~~~~~~~~~

Entry t (0 to 255) of the table holds

.. code-block:: text

   C[t] = round(65536 cos(2 pi t / 1024))
   S[t] = round(65536 sin(2 pi t / 1024))

as 17-bit unsigned values (C[0] = 65536), packed as the 34-bit word
(S[t] << 17) | C[t]. A fine bin k takes the coefficient pair (cq, sq):

.. list-table::
   :header-rows: 1

   * - Fine bin
     - cq
     - sq
   * - 4 <= k < 256
     - C[k]
     - S[k]
   * - 256 <= k < 512
     - -S[k-256]
     - C[k-256]

The group reads entry k mod 256 and applies the second-quadrant rule itself
when bit 8 of k is set. For example, k = 300 reads entry 44 (word 0x888EF6BA)
and uses cq = -17,479, sq = 63,162.

Goertzel recursion
~~~~~~~~~~~~~~~~~~

With x[n] the 16-bit samples of the pixel in buffer order (n = 0 to 1,023) and
c = 2 cq, which fits 18-bit signed Q2.16 because k >= 4, each fine bin runs

.. code-block:: text

   s[-1] = s[-2] = 0
   s[n]  = wrap32(x[n] + floor(c s[n-1] / 2^16) - s[n-2])
   s1 = s[1023],  s2 = s[1022]

The floor is taken on the exact 50-bit product, and wrap32 keeps the low 32
bits as a two's complement number, so the state may overflow and wrap. Only
bits 16 to 47 of the product reach the state, so the hardware works modulo
2\ :sup:`48`.

Bin power
~~~~~~~~~

.. code-block:: text

   Re = s1 - floor(cq s2 / 2^16)
   Im = floor(sq s2 / 2^16)
   R  = wrap24(Re >> 2),  I = wrap24(Im >> 2)
   P  = R^2 + I^2          (48-bit unsigned)

The shift is arithmetic, and wrap24 keeps the low 24 bits as a signed number.
A full-scale tone gives Re and Im of about 1.7 x 10\ :sup:`7` in magnitude,
and no 16-bit input gets much beyond 2.1 x 10\ :sup:`7`, so the 26 bits that
survive are enough and the wrap does not occur in practice.

Peak, fraction and power
~~~~~~~~~~~~~~~~~~~~~~~~

Let P[p] be the power of fine bin 8b-4+p, p = 0 to 7. The peak p* is the index
of the largest P, and the highest index wins a tie. A peak at p* = 0 or 7 is an
edge, and its fraction is zero. Otherwise, with Pm, P0 and Pp the powers at
p*-1, p* and p*+1,

.. code-block:: text

   D        = 2 P0 - Pm - Pp          (> 0, because Pm <= P0 and Pp < P0)
   fraction = floor(128 (Pp - Pm) / D)

which lies in -128 to +127 and is stored as 8-bit two's complement in 1/256
bin. The tie rule is what keeps +128 out of range. The peak power P0 is stored
as an exponent e and a 16-bit mantissa m. If P0 = 0 both are zero, otherwise
e is the position of the leading one and m holds the 16 bits below it,
zero-filled:

.. code-block:: text

   e = bitlength(P0) - 1
   m = ((P0 << 16) >> e) & 0xFFFF

The record is packed as in the detection record table of :doc:`interface`,
with FINE_BIN = 8b-4+p* and the pass's pixel ID and saturation flag. An empty
pixel gets a record with only PIXEL_ID, SATURATED and EMPTY set.

Worked example
~~~~~~~~~~~~~~

A tone x[n] = round(30000 cos(2 pi 85.3 n / 1024)) resolved in coarse bin 11
covers fine bins 84 to 91. Bin 85 (cq = 56,823, sq = 32,652) ends with
s1 = 21,283,603 and s2 = 10,639,692, so Re = 12,058,457, Im = 5,301,013,
R = 3,014,614, I = 1,325,253 and P = 10,844,193,083,005, the largest of the
eight. Its neighbours are Pm = 580,403,711,368 (bin 84) and
Pp = 1,968,418,525,725 (bin 86), which gives D = 19,139,563,928,917 and a
fraction of floor(128 x 1,388,014,814,357 / D) = 9. P0 has 44 significant
bits, so e = 43 and m = 15,259. The record is 0x2A52CAA1359DCD80 for pixel
0x2A5.

Note that a parabola on power is strongly biased for an unwindowed DFT. The
tone sits 0.3 bin above bin 85 but the fraction is 9/256. A tone halfway
between two bins (84.5 here) gives bin 85 and -124. The fraction is therefore
monotonic in the tone's offset but not linear, and any calibration belongs
downstream.

Goertzel lane
-------------

A lane runs two fine bins, k = 8b-4+2j for lane j and k+1, through one loop.
The loop is two cycles long, and the two bins alternate in it, so every stage
holds the other bin's data half the time and the loop cannot be pipelined
deeper. Each stage has about 550 ps at the slow corner.

.. code-block:: text

      +----------------------------------------------------------------+
      v                                                                |
   s[n-1] -> Booth rows -> 4 CSA levels -> [rows] -> 3:2 -> prefix adder -> [s[n]]
                                                     ^
   x[n], s[n-2] -> t[n], off the loop -----> [t[n]] -+

Registers are in brackets.

Booth digits
   At pass start the lane recodes c = 2 cq of both its bins into nine radix-4
   Booth digits each (one, two and negate per digit) and holds them. Each
   cycle a digit register is loaded with the digits of the bin that enters
   stage 1 next, so the selects come straight from flops.

Stage 1
   The nine partial products of c s[n-1] are formed from the 32-bit state and
   reduced by four levels of carry-save adders (9 to 6 to 4 to 3 to 2 rows),
   and the two rows are registered. Each partial product is a 34-bit signed
   number. Instead of extending its sign we invert its sign bit, which adds
   2\ :sup:`33` at the row's weight, and t[n] takes the sum of these offsets
   back out. This keeps the upper columns of the tree short. A negative digit
   needs a +1 at its row's lowest bit. Digit i (0 to 7) places it in bit 2i of
   row i+1, which is free because that row starts at bit 2i+2.

Stage 2
   One carry-save level adds t[n] to the two rows in columns 16 to 47.
   Columns 0 to 15 hold no part of t[n], so their two bits go to the adder as
   they are, and the carry row of that level is empty at bit 16. The adder
   then resolves the last two rows. Bits 16 to 47 of the sum are the new
   state. The low 16 sum bits are dropped, but their carry reaches bit 16, so
   the floor is exact.

Prefix adder
   A binary tree of generate and propagate pairs forms the carry out of bits
   0 to 15 while the upper columns pass the carry-save level. That carry
   enters at bit 16, where the carry row is empty, so the generate term of
   bits 0 to 16 is bit 16 of the carry-save sum ANDed with the low carry. One
   AO32 cell forms it from the last level of the low tree. A Kogge-Stone tree
   of five levels then covers bits 16 to 46, and one XOR per bit gives the
   sum. The tree nodes are RVT kit cells (AO21, AND2, AO32 and XOR2)
   instantiated in the RTL, because ABC cannot restructure them. Written out
   as plain logic, the tree did not survive synthesis of a zoom group. ABC
   turned its top into a ripple of four MAJ cells, and stage 2 missed by about
   50 ps after placement. Placement repair may still resize the cells or
   change their threshold.

t[n]
   The term t[n] = x[n] - s[n-2] is computed off the loop from the sample and a
   two-deep copy of the state, and registered as bits 16 to 47 of a 48-bit
   row. The top digit's +1 (weight 2\ :sup:`16`) joins the carry-in of the
   t[n] adder. That adder also adds the constant 0x5556 x 2\ :sup:`32`, which
   is minus the inverted sign bits of rows 0 to 7 modulo 2\ :sup:`48` (the
   sign bit of row 8 falls above bit 47).

Restart
   The first sample of a pass uses zero digits, which clears c s[-1] without a
   mux on the state register, and s[n-2] is masked to zero for the first two
   samples of each bin. A pass therefore never depends on the previous one.

The final state of a bin is in the state register, and s[1022] in the two-deep
copy, in the cycle after its last stage 2.

Zoom group
----------

Word period and reads
~~~~~~~~~~~~~~~~~~~~~

Each group has a 3-bit phase counter on the free-running clock, reset by
``rst``. All groups count in step, and group g reads its buffer only in the
cycle where the phase equals 2g, so the groups never collide. We call
step = phase - 2g (modulo 8) the group's own count. The read is decided at
step 7 and issued from flops at step 0, the word arrives three cycles later
and is registered at step 3, and its four samples (bits 16i+15 to 16i, i = 0
to 3) go to every lane as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - 4
     - 5
     - 6
     - 7
     - 0
     - 1
     - 2
     - 3
   * - Sample
     - 0
     - 0
     - 1
     - 1
     - 2
     - 2
     - 3
     - 3
   * - Bin
     - even
     - odd
     - even
     - odd
     - even
     - odd
     - even
     - odd

A pass reads words 0 to 255, one per period, and lasts exactly 2,048 cycles.
``read_done`` pulses at step 4 after the last word arrives. If a loaded pass
is queued when the last word is read, the next pass reads its word 0 in the
very next slot, and the lanes go from one pass to the next with no idle cycle.

Pass queue and coefficient load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The group accepts a pass on ``pass_valid`` and ``pass_ready``, and
``pass_ready`` is high while its queue slot is empty. A queued pass first
loads its eight coefficient pairs. The group requests entries k mod 256 for
k = 8b-4 to 8b+3 one after the other from the coefficient table, registers
each entry as it arrives (the table is at the far end of the block), applies
the quadrant rule and stores (cq, sq) in the shadow registers. A pass starts at
step 7 when it is queued and loaded, no pass is reading, and there is room for
the result of the pass that is ending (see below). The queue slot empties at
step 4 after its first word, when the shadow coefficients are copied to the
running pass and recoded by the lanes.

.. list-table:: Group registers
   :header-rows: 1

   * - Registers
     - Content
     - Loaded
   * - Queue and shadow
     - buffer, bin, pixel ID, saturation flag, eight (cq, sq)
     - at acceptance, coefficients as they arrive
   * - Running pass
     - bin, pixel ID, saturation flag, eight (cq, sq), and the Booth digits
       in the lanes
     - at step 4 after the pass's first word
   * - Output
     - eight (s1, s2, cq, sq), pixel ID, bin, saturation flag
     - at steps 4 (even bins) and 5 (odd bins) after the pass's last word

Pass end and result hand-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final states of the even bins are in the lanes at step 4 after the last
word, and those of the odd bins at step 5. If the output registers are empty,
the group copies them in those two cycles, together with the pass's
coefficients and fields, and ``res_valid`` rises. This is also the first
cycle of the next pass if one follows.

If the output registers are still full, the group does not start the next
pass. The lanes then circulate their state: with zero digits and
t = s[n-2], each bin alternates between s[1023] and s[1022], and the
pair returns to its place every four cycles. The copy happens at the first
step 4 after finalize releases the output registers.

Finalize reads the output registers through a shared index.

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven by
     - Timing
   * - ``res_valid``
     - group flop
     - high while the output registers are full
   * - ``res_index``
     - finalize flop
     - fine bin p (0 to 7) to read
   * - ``res_s1``, ``res_s2``, ``res_cos``, ``res_sin``
     - group flops
     - bin ``res_index`` of the previous cycle
   * - ``res_pixel_id``, ``res_bin``, ``res_saturated``
     - group flops
     - stable while ``res_valid`` is high
   * - ``res_ready``
     - finalize flop
     - one-cycle pulse that empties the output registers

``res_cos`` is cq as an 18-bit signed number, and ``res_sin`` is sq
zero-extended to 18 bits. ``busy`` is high while a pass is queued, reading or
in the lanes, or a result is held.

Clock gate
~~~~~~~~~~

Everything in the group except the phase counter and the gate's enable runs
on a gated clock from ``clock_gate``, which wraps the kit's latch-based ICG
cell, with SE tied to ``scan_en``. The enable is

.. code-block:: text

   enable = rst | pass_valid | busy

``busy`` covers the queue, the reads, the words still in the read pipeline and
the lanes, a result waiting in the lanes and a result held in the output
registers. ``pass_valid`` opens the gate for the cycle in which an idle group
accepts a pass, and ``rst`` opens it so that the group's synchronous resets
take effect.

Coefficient table access
------------------------

``twiddle_table`` owns the 256x34 macro behind ``twiddle_ram``. A write from
control takes the macro in the cycle it arrives and is always accepted. In any
other cycle the lowest-numbered group with a pending request is accepted. The
macro inputs and the grant are registered next to the macro, so ``rd_gnt``
rises one cycle after acceptance. A group keeps ``rd_req`` high until it sees
the grant, and that cycle is not taken as a new request. The macro output is
registered as well, and the shared ``rd_data`` holds the entry three cycles
after acceptance, when that group's ``rd_valid`` pulses. ``idle`` is high when
no request is pending and no access is in flight. A group needs at most two
cycles per entry, so a pass's eight entries take at most about 35 cycles even
when three groups load at once.

Finalize
--------

Finalize takes order entries in order. The work on a pass entry falls into a
front (bin reads, products, squares and the peak search), the fraction terms
and the divider. The front keeps the multiplier pair busy for 16 cycles, so
the next entry's front starts 16 cycles after the previous one while the
fraction terms and the divider finish the previous record. When the groups'
results are waiting, the records of one round leave 16 cycles apart.

A pass entry waits in an entry register for ``res_valid`` of the named group.
The cycle in which finalize sees it high is tick 1 of the entry's schedule.
``res_index`` rests at 0 while finalize waits, so bin 0 can be taken at once.

.. list-table:: Finalize schedule
   :header-rows: 1

   * - Ticks
     - Work
   * - 1 to 15
     - ``res_index`` = tick / 2 from tick 2 on, so bin p is taken in tick
       2p+1
   * - 2, 4, ... 16
     - products of bin p (tick 2p+2): Re on multiplier 0, Im on multiplier 1
   * - 7, 9, ... 21
     - squares of bin p (tick 2p+7): R^2 and I^2, summed into P
   * - 11, 13, ... 25
     - P of bin p arrives (tick 2p+11), and the peak is updated one tick later
   * - 27 to 29
     - U = P0 - Pm, V = P0 - Pp and W = Pp - Pm, then D = U + V, each in two
       halves, and the exponent and mantissa of P0
   * - 30 to 43
     - divider, one quotient bit per two ticks, and the record packed in tick
       43 if the output register is free

``rec_valid`` rises in tick 44, 43 cycles after ``res_valid`` when finalize is
already waiting. The next front may start in tick 17, 19 or 21 of the
previous one, or later. Its products then take the odd ticks that the
previous squares leave free, and its first peak update (its tick 12) comes
after the previous fraction terms have read the peak. The fraction terms
write the divisor only after the divider's last use of it. The update of bin
0 leaves the power below the peak alone, because an edge peak has no use for
it and the previous fraction terms may be writing it in that cycle.

The entry leaves the entry register at its first peak update, and the
group's result counts as taken from then on. After the record is accepted
(``rec_valid`` and ``rec_ready``), finalize pulses ``res_ready`` of the group,
so a later entry for the same group waits for the group's next result. The
group holds the pixel ID, bin and saturation flag until then, and the record
takes them from the group as it is packed.

An empty entry is taken only when no pass entry is in flight and the output
register is free, and its record, with ``rec_last`` set, is written at once.

When the FIFO is full, the divider holds a finished record until the output
register is free, and a later record waits after its fraction terms until the
divider is free. A start waits while an empty record is held, so every record
in flight owns a group. With at most three groups at most three records are in
flight, and the fraction terms then never have to wait. An assertion in the
RTL checks this.

``cnt_records`` counts accepted records and wraps, and ``idle`` is high when
no entry is in flight or waiting and the output register is empty.

Multipliers
~~~~~~~~~~~

The two multipliers are the same radix-4 Booth array for a 24-bit signed
operand a and a 32-bit signed operand b, modulo 2\ :sup:`48`, plus one addend
row. The rows use the same inverted sign bits as the lanes, and the
compensating constant (0x5556 x 2\ :sup:`32`) fills the upper half of the
row of negation bits. The first stage forms the twelve Booth rows and their
negation bits and reduces them to four rows, the second reduces those and the addend to two, and
the sum is formed in two cycles of 24 bits each. A result is ready four cycles
after its operands, and an issue can be made every cycle.

For Re, multiplier 0 uses a = cq and b = s2, with every Booth digit negated,
and the addend s1 2\ :sup:`16` + 0xFFFF. Its bits 16 to 47 are then exactly
s1 - floor(cq s2 / 2\ :sup:`16`), because
floor((2\ :sup:`16` - 1 - X) / 2\ :sup:`16`) = -floor(X / 2\ :sup:`16`)
for any integer X. For Im, multiplier 1 uses a = sq and b = s2. R and I are
bits 18 to 41 of the two results. For the squares, each multiplier gets its
value as both a and b, and in the second stage multiplier 0 also reduces the
four first-stage rows of multiplier 1, so its result is R^2 + I^2. A flag
that travels with the operands marks the squares for this stage.

Peak and divider
~~~~~~~~~~~~~~~~

The peak search keeps the peak power, its index, the power below it, the power
above it, and the previous power. A new power replaces the peak when it is
greater or equal (bin 0 always does), and the 48-bit compare is split into
halves a tick before it is applied.

The divider never sees a negative number. With U = P0 - Pm and
V = P0 - Pp > 0,

.. code-block:: text

   D = U + V,   0 <= U < D
   fraction = floor(128 (Pp - Pm) / D) = floor(256 U / D) - 128

so a restoring division of 256 U by D gives an 8-bit quotient Q in 0 to 255,
and the fraction is Q with its top bit inverted. The top bit of Q is 2U >= D,
which is Pp >= Pm, so it is set exactly when W = Pp - Pm is not negative, and
the remainder after it is W or 2U. The fraction terms form W with U and V, and the divider makes
the other seven bits. Each bit takes two ticks. The first subtracts the low 25
bits and both possible versions of the upper 24 bits, and the second picks the
upper half by the low borrow and updates the remainder. For example, with
Pm = 100, P0 = 400 and Pp = 250, U = 300, V = 150, D = 450 and W = 150, so the
top bit is 1, Q = floor(76800 / 450) = 170 and the fraction is 42, which is
floor(128 x 150 / 450). An edge peak still runs the divider, and its fraction
is forced to zero. The exponent comes from a leading-one search over six bytes
of P0, and the mantissa from a shift of P0 by 47 - e.
