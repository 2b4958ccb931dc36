Latency of a pixel with LANE_GROUPS flagged bins
================================================

A pixel whose LANE_GROUPS flagged bins go to the groups in one round has its
records made by finalize, which took one order entry at a time and ran a
fixed 48-cycle schedule on its one multiplier pair. The records of a round
therefore left about 50 cycles apart, while the specification's latency table
counted one record in its finalize row. Behind the FFT's zero segment the
second record of a round crossed the limit of 2,600 cycles, and with
LANE_GROUPS = 3 the third one did so by more.

The bench had no pixel of several bins behind a pause, so its figure did not
show it. The pause cases pausebins2 and pausebins3 were added (an empty pixel,
a pause of 0 to 130 cycles, a pixel whose tones flag coarse bins 40 and 59,
and 21 for the three-bin case, then an empty pixel, at full rate, in long and
in short range), and ``make check-latency-groups`` builds the bench with
LANE_GROUPS = 3. On the RTL before the fix the bench's workload run failed at
2,614.4 cycles and the own check at 2,665.2. A one-off sweep of every pause
from 0 to 130 (vectors not kept) gave 2,616.7 at a pause of 7 for two bins
and 2,667.2 for three, over the limit for pauses of about 6 to 23 and 6 to 70.

Fix
---

The multiplier pair is busy for 16 cycles of a record (products on odd ticks,
squares on even ones), and the rest of the schedule is the peak search, the
fraction terms and the divider. Finalize now starts the next entry's bin reads
and products 16 cycles after the previous entry's, while the fraction terms
and the divider finish the previous record, and takes the first quotient bit
from the sign of P[+1] - P[-1], so the divider makes seven bits in 14 cycles
and fits the spacing with one copy (commits b9bb317, c13bf5e and 7b43da1).
A record leaves 43 cycles after its group's result, against 49.

.. list-table:: Worst latency in the pause cases, cycles after the last sample
   :header-rows: 1

   * - Case
     - Before
     - After
   * - One bin behind a zero segment
     - 2,564.6
     - 2,558.3
   * - Two bins, long range
     - 2,614.4
     - 2,573.1
   * - Two bins, short range
     - 2,613.7
     - 2,571.9
   * - Three bins, LANE_GROUPS = 3, long range
     - 2,665.2
     - 2,588.4
   * - Three bins, LANE_GROUPS = 3, short range
     - 2,660.9
     - 2,589.3
   * - Workload
     - 2,443.4
     - 2,438.5

The after column comes from the bench at commit 2d7de48 (two bins, workload)
and ``make check-latency-groups`` there (three bins); at commit 7b43da1, whose
finalize keeps that schedule, continuous integration's clean clone gave
``FIGURE latency_cycles 2574`` and ``bench_cycles_per_pixel`` 1,024. The
figures are read at the stream port, whose clk_fab edges are 2.4 clk_lr
cycles apart.

A probed copy of the bench (not kept) timed each step of every flagged
pixel, and its sums equal the bench's figures within 0.05 cycles:

.. code-block:: text

   step, clk_eng cycles            workload   two bins, gap 6   three bins, gap 6
   last sample to last word              2            2                 2
   last word to last bank write        287          410               410
   bank write to flag event              5            5                 5
   flag event to assignment              5            5                 5
   assignment to pass start             32           28                28
   pass start to result              2,050        2,050             2,050
   result to first record in FIFO       43           43                43
   first to last record                  0           16                32
   last record to the stream          15.3         15.0              14.3
   total                           2,439.3      2,574.0           2,589.3

The specification's latency table now gives these steps. The third group's
coefficient load takes 29 cycles, because the twiddle table serves the lower
groups first, and costs nothing, since the 16-cycle spacing holds the third
record 12 cycles longer. Behind a zero segment the flag event comes 123
cycles later than with a one-segment lag.

Cost and checks
---------------

``make synth`` gives finalize 12,861 cells and 1,539 flops and the block
100,290 cells, against 12,222 cells and 1,443 flops for finalize alone with
the flow's settings before the change. The bench passes 18 of 18 runs, and
the sign-off mutant run caught 29 of 30 and 17 of 20 at commit 7b43da1 (the
survivors are listed in the README). A stress run outside the bench, with
the detection FIFO cut to two entries and LANE_GROUPS 2 and 3, was bit-exact
against the model.

Not run or not met: the placed and routed timing of the change is run r11's.
With LANE_GROUPS = 3 the bench's reset_engine and reset_fabric runs fail,
because the bench's own models of the stream slice and of the engine's idle
cycle assume the records of a pixel far apart; those runs are not part of
sign-off, which builds LANE_GROUPS = 2, and ``make check-latency-groups``
runs only the three-bin pause case. The reasoning that one divider needs no
retry holds for at most three groups, and an assertion in finalize states it.
