Latency behind a zero segment
=============================

A pixel that follows a short pause in full-rate traffic waits behind the
FFT's zero segment, and its last record leaves up to 2,646 cycles after its
last sample by the specification's table (section Latency and throughput),
against 2,600. We measured the case with a copy of the top-level testbench
that holds the source off for 0 to 130 cycles ahead of pixels 2, 5 and 9 of
the workload (393 runs, records bit-exact against the model in every run).
The copy is not part of the repository. On the frozen RTL the worst is
2,629.4 cycles, at a gap of 6.

.. list-table:: Where the cycles go, gap of 6, frozen RTL
   :header-rows: 1

   * - Step
     - Cycles
   * - Last sample to the end of the pixel in coarse power (the zero segment adds 118)
     - 411
   * - Threshold scan of the held bank
     - 69
   * - Flag event to the scheduler's assignment
     - 5
   * - Coefficient load and slot wait
     - 27
   * - Zoom pass
     - 2,053
   * - Finalize
     - 50
   * - Detection FIFO and stream register
     - 14
   * - Total
     - 2,629

Three changes were tried. None is in the design.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Worst (cycles)
     - Cost
     - Outcome
   * - c4d238d
     - Flag rule applied to the last segment's powers as they are written,
       so the scan of the held bank goes (69 cycles to 7)
     - 2,564.6
     - +1,084 flops, about +7,000 cells in coarse power (generic synthesis)
     - reverted (33d4b4b): the outline goal of 42,500 um2 at 54% and the
       ceiling of 100,000 cells leave no room for it
   * - 5279ba8
     - The drain waits up to 64 cycles for a first segment that lacks at
       most 15 of its 32 words, instead of starting a zero segment at once
     - 2,570.4; a pause inside the next pixel's first segment still gives
       2,628.2
     - +7 flops, +224 cells
     - reverted (3fe45fa): it changes specified behaviour (a pixel never
       waits for the next one) and leaves the second case over the limit
   * - none
     - Shorter fixed parts: coefficient load (about 11 cycles), scheduler
       (2), a radix-4 divider in finalize (6), the scan (2)
     - about 2,609
     - small
     - not made: about 20 cycles against the 30 to 46 needed

The scan cannot start early or read two bins a cycle without registers for
the bins. The accumulating bank is read or written in every cycle of the last
segment, the FFT delivers the bins in bit-reversed order with bin 63 last, and
the held bank must stay readable over AHB until the next swap. The item stays
open (``latency_after_zero_segment`` in ``signoff/pending``). The sustained
workload gives 2,509 cycles, within the limit.
