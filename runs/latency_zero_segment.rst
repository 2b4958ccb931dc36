Latency behind a zero segment
=============================

A pixel that follows a short pause in full-rate traffic waits behind the
FFT's zero segment. On the frozen RTL its last record left up to 2,646 cycles
after its last sample by the specification's table (section Latency and
throughput), against 2,600. The fix is in the design at commit 357b5cb, which
builds on 0d9c8fb and e0abeb9: coarse power applies the flag rule to the last
segment's powers as they are written, in place of a scan of the held bank, and
the flag event comes 5 cycles after the last bank write instead of 69. The
table now gives 2,581 cycles for this case.

We measured the case with a copy of the top-level testbench that holds the
source off for 0 to 130 cycles ahead of pixels 2, 5 and 9 of the workload, one
gap per run (393 runs). The records were bit-exact against the model in every
run. The copy is not part of the repository.

.. list-table:: Gap runs, 393 each
   :header-rows: 1

   * - RTL
     - Worst (cycles)
     - Gap
     - No gap
     - Runs over 2,600
   * - Frozen (scan of the held bank)
     - 2,629.4
     - 6
     - 2,508.2
     - 90 (gaps of 6 to 35)
   * - c4d238d (three rank stages)
     - 2,564.6
     - 6
     - 2,443.4
     - 0
   * - 357b5cb (in the design)
     - 2,564.6
     - 6
     - 2,443.4
     - 0

The worst case is the same for c4d238d and 357b5cb, although the flag event of
357b5cb comes 2 cycles sooner. Only gaps of 3 to 5 cycles gain, by 3 to 6
cycles. e0abeb9, with the flag event 4 cycles after the last bank write, gave
the same latency as 357b5cb in every one of the 393 runs. The top-level testbench gives ``FIGURE latency_cycles 2444`` on the
workload (``signoff run signoff/courser_fft.toml --only lock,design,bench``).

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

The scan cannot start early or read two bins a cycle without registers for
the bins. The accumulating bank is read or written in every cycle of the last
segment, the FFT delivers the bins in bit-reversed order with bin 63 last, and
the held bank must stay readable over AHB until the next swap. The fix
therefore holds the last segment's even powers in 32 registers, and each odd
bin settles ``beats()`` with both of its neighbours as it is written.

Cost
----

Coarse power by ``make synth`` (flow synthesis at SS), and the worst path
through the flag and rank logic by OpenSTA on the synthesized netlist with the
long_range constraints and the SS Liberty. The timing has no wires and no
buffering of high-fanout nets, and the paths from the engine reset are left
out.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Worst path through the rank logic
   * - Frozen
     - 4,283
     - 569
     - 604 ps (scan to mask)
   * - c4d238d
     - 12,525
     - 1,655
     - 1,045 ps (keep stage)
   * - 357b5cb
     - 10,342
     - 1,527
     - 600 ps (margins to mask)

c4d238d applied BIN_CAP by rank in three register stages after the last
``beats()`` write. Bins 0 to 61 have settled when bin 63 reaches the ratio
stage, since bins come at most every other cycle, so 357b5cb ranks them in the
two cycles that bin 63 spends in the ratio and sign stages. Ranks are counted
over 32 pairs of bins, because two neighbours are never both flagged, and each
keep test is the sign of one short sum with the cap held negated. The other
rank steps end at 559 ps or less.

e0abeb9 wrote the 64 ``beats()`` registers in the cycle of the 30-bit
subtraction, 705 ps on its netlist, so 357b5cb registers the two signs first
(8 flops). The subtraction now ends at 629 ps and the write at 400 ps. The
ratio stage ahead of it, unchanged from c4d238d, reaches 763 ps in this
report, against 790 ps with c4d238d and 890 ps for the frozen RTL's own
151 P[b+1] stage, which met timing in the layout of record (run r08). Its
launch registers drive 24 loads or more, which the flow buffers after
placement. Splitting the ratio stage differently made its first half slower
(850 ps, coarse power alone), so that attempt was dropped. The placed and
routed timing of the change has not been run.

Earlier tries
-------------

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
     - reverted (33d4b4b) on a misread size limit, restored in 0d9c8fb. The
       locked cells limit bounds the synthesized count with a ratio of 1.5,
       and the outline goal of 44,500 um2 allows for the flag registers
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
