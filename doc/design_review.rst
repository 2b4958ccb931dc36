Design review
=============

The plan was checked by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Each row is a fault that could
be shown with a failing case, the fix that went into the specification, and
the test or run that covers it. Rows S1 to S5 come from a second reading of the
plan; rows A1 and A2 record two changes to the plan made while writing the
specification, each reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - clk_eng insertion: mux ICG, OR, a test mux and a group ICG on top of a
       260 to 300 ps tree give 375 to 439 ps against 350 ps, with the root at
       one end of a 320 um strip.
     - Serious
     - clk_scan is a third gated input of the mux OR, so no test mux is on the
       functional path. Budget split: 90 ps pins to mux output, 130 ps trunk,
       110 ps below each tap, group gates as one tree level, strong SLVT clock
       cells.
     - Skew and insertion report of the trial tree on the first placement;
       the project's skew and insertion script at every corner in both rate
       modes on the routed database.
   * - R2
     - Goertzel stage 1 with 9 to 10 Booth rows and 4 to 5 carry-save levels
       takes 631 to 726 ps against 694 ps.
     - Serious
     - Stage 1 reduces to two rows; stage 2 adds t[n] = x[n] - s[n-2] in one
       carry-save level and does the carry-propagate add in a prefix adder of
       kit cells, which synthesis keeps. SLVT allowed on the loop within the
       32% cap.
     - Placed timing at SS of the lane paths, within 5% of the period on the
       trial netlist.
   * - R3
     - A two-group count more than 11% over 50,000 cells makes "nearest
       50,000" pick one group, which halves the sustained rate.
     - Serious
     - LANE_GROUPS is 2 or 3; the planned size is corrected instead.
     - Bench workload figure cycles_per_pixel against 1,024.
   * - R4
     - Pixel 0 with three bins and empty pixels 1 to 3: pixel 3's empty
       record leaves between pixel 0's records.
     - Serious
     - Records leave in pixel order, each pixel's together; finalize follows
       order entries, and an empty pixel's entry waits for every older
       pixel's passes.
     - Bench run multibin, with the checker holding order and contiguity.
   * - R5
     - Under the Hann window one target raises two to four adjacent coarse
       bins, so a plain threshold sends three passes per target.
     - Serious
     - A bin is flagged only above THRESHOLD and as the local maximum by the
       ratio test of S1.
     - Model and bench case flagrule (bin centre, halfway, quarter bin); the
       workload's latency figure.
   * - R6
     - Staggered groups: a two-bin pixel gives one bin to each group, and two
       passes read one single-port buffer 128 words apart.
     - Serious
     - Superseded by A2: each group reads in its own slot of the 8-cycle word
       period, so two passes on one buffer never collide and every pass
       starts at word 0.
     - Bench case stagger (a two-bin pixel while the groups are staggered).
   * - R7
     - Group clock gates shut during reset, so group flops never see the
       synchronous reset.
     - Serious
     - Each gate's enable is forced on while the engine reset is asserted;
       the minimum reset length counts those cycles.
     - Bench run reset_engine (reset in mid-pass, then a pass); the
       four-state reset check on the group outputs; the reset sweep.
   * - R8
     - Rate state split across the two resets: an engine reset alone returns
       the mux to clk_lr while the front end stays on short range.
     - Serious
     - After an engine reset the requested rate is restored before
       ``sample_ready`` can rise; at the release of a fabric reset CTRL.RATE
       is loaded from the reported selection.
     - Bench runs reset_engine and reset_fabric in short range, and engine
       resets with ENABLE left set, after which ``sample_ready`` may not rise
       while STATUS still shows clk_lr; the reset sweep, with the even seeds
       in short range.
   * - R9
     - Handshakes reset on one side only leave a toggle with the wrong
       parity, and a request outstanding at an engine reset never ends.
     - Serious
     - Each channel resets as a whole through synchronizers; an outstanding
       request gets ERROR when the engine reset is seen.
     - Bench runs reset_fabric and reset_engine (configuration writes before
       the reset, an access after it); the reset sweep, which asserts each
       reset and both at their minimum lengths in every cycle of a
       configuration write, a readback, both rate requests and a record
       crossing the FIFO, from random start states, and catches a channel
       cleared at one end only.
   * - R10
     - An engine reset in mid-packet leaves the stream packet open; a flush
       that clears the port slice drops a valid beat.
     - Serious
     - The flush stays behind the port slice; an open packet is closed by
       one ABORTED record with tlast.
     - Bench run reset_engine with ``m_axis_tready`` low, under stream
       protocol checks; the reset sweep with records queued in the port
       slice and the FIFO.
   * - R11
     - The drain condition misses the front of the pipeline, so a switch can
       go ahead with a partial pixel.
     - Serious
     - Drained means every buffer free and every unit idle; with S2, a
       request completes the open pixel first.
     - Bench run rate (switch requested mid-pixel and right after a pixel's
       last sample); the clock switching test.
   * - R12
     - The outline estimate of 310 x 78 um leaves 0.133 um2 a cell.
     - Minor
     - Estimate corrected to about 322 x 81 um and derived again from the
       first synthesis.
     - Floorplan check on the placed design.
   * - R13
     - AHB-Lite and stream ports leave 940 ps inside, not 1,000.
     - Minor
     - Figure corrected; every port is registered at the pin.
     - Sign-off port budget check.
   * - R14
     - A periodic 128-point Hann window has 65 distinct values.
     - Minor
     - ROM holds w[0] to w[64], mirrored as w[128-n].
     - Model against RTL in every bench case.
   * - R15
     - A tie with the upper neighbour gives +0.5 bin, which overflows the
       signed fraction.
     - Minor
     - On a tie the upper bin is the peak, so the fraction stays in
       [-0.5, +0.5).
     - Model; bench cases with tones halfway between fine bins.
   * - R16
     - A pixel with more bins than groups needs a second pass, 4,384 cycles.
     - Minor
     - The 2,600-cycle target is stated for at most LANE_GROUPS bins on an
       idle engine.
     - Bench runs multibin and cap.
   * - R17
     - With synchronous resets ``sample_ready`` stays high into the first
       edge after the reset falls, so a beat is taken as a reset begins.
     - Minor
     - Replaced on the sample port by S5. ``m_axis_tvalid`` clears
       asynchronously and stays out of the scan chains.
     - Bench reset runs, with a check that no beat is taken while a reset
       is asserted; the reset sweep.
   * - S1
     - The flag rule divides bins b and b+1 at fine frequency 8b+4, but
       group b covers only to 8b+3.5: a tone at 83.8 flags bin 10 and its
       record is 12 dB low at the wrong bin; at 84.0 the target is lost.
     - Serious
     - Bin b beats b+1 only if 128 P[b] >= 151 P[b+1], the Hann power ratio
       at 8b+3.5; both neighbour tests use it.
     - Model and bench case flagrule (83.4, 83.8, 84.0).
   * - S2
     - A rate change in mid-pixel aborts the pixel, and the source's
       remaining samples are then dropped: all 1,024 are lost.
     - Serious
     - A rate request lets ingress accept the rest of the open pixel, then
       holds ``sample_ready`` low; ABORT is a separate command.
     - Bench run rate, switch requested in mid-pixel.
   * - S3
     - After a switch the engine takes samples on the new clock while the
       source still sends on the old one.
     - Serious
     - The end of a switch clears ENABLE; software reads the new selection,
       moves the source, and sets ENABLE.
     - Bench run rate (ENABLE cleared, no beat before it is set).
   * - S4
     - A pause early in the next pixel holds the previous pixel's last
       segment in the FFT's delay lines for as long as the pause lasts.
     - Serious
     - Superseded by A1: the FFT reads the pixel buffers and drains with a
       zero segment that never meets real samples.
     - Bench run flagrule: ten samples of a new pixel follow the case and
       the source stops; every record must leave within 2,600 cycles. The
       earlier FFT stalled there with 5 of 6 records.
   * - S5
     - The asynchronous clear of ``sample_ready`` changes the port inside
       the source's setup window.
     - Serious
     - The engine reset is synchronized on assertion too: ``sample_ready``
       clears on a clk_eng edge one cycle before the engine logic resets,
       and only then does the mux return to clk_lr.
     - Bench run reset_engine (ready changes only on a selected-clock edge).
   * - A1
     - Change: the coarse FFT reads each pixel's buffer behind the writer
       instead of the live stream. Checked cases: read bandwidth (one write
       and one read per 4 cycles on one single-port macro, ingress first),
       latency (2,391 cycles with the extra segment read), a zero segment
       started just before the next pixel arrives (lag of at most 128
       cycles, recovered at the next pause).
     - Change
     - Adopted.
     - Bench workload latency figure; backpressure run.
   * - A2
     - Change: zoom groups read their buffers in fixed slots instead of
       sharing one stream. Checked cases: three groups on one buffer use 3
       of 8 slots; no write or FFT read ever targets a flagged pixel's
       buffer; every pass starts at word 0, so results do not depend on
       timing.
     - Change
     - Adopted.
     - Bench case stagger; an assertion in the buffers that no two requests
       reach one macro in a cycle.

Flag rule on the last segment
-----------------------------

Rows F1 to F11 review the change that applies the flag rule to the last
segment's powers as they are written, in place of a scan of the held bank (see
RTL freeze in the Courser-FFT specification). Each case was worked by hand
through the specification and the changed ``coarse_power``, with the last
bank write (bin 63) in cycle T. No simulation was run for this review, and the
Interface document and the RTL of the coarse FFT were not read. The verdict
column says whether the new structure gives the specified result.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Case worked
     - Verdict
     - Fix
     - Covered by
   * - F1
     - A tone at the top of the band, so that P[63] > THRESHOLD and
       128 P[62] < 151 P[63]. The specification flags bin 63 (``beats(63)``
       is taken as true) and keeps it while fewer than BIN_CAP bins below it
       are flagged. Bin 63 is written in T and passes the pair stage in T+1
       (right neighbour forced to 0), the ratio stage in T+2 and the sign
       registers in T+3, which write ``beats(62)`` and ``beats(63)`` at the
       end of T+3. The mask is formed in T+4 from them and from the count of
       flags in bins 0 to 61, and the flag event is in T+5, as the
       specification states. With BIN_CAP 1 and a second flag at bin 10, bin
       63 is dropped and counted once. Alone, it is kept.
     - Holds
     - None needed.
     - Bench run cap, case lastsegment: pixel 0xC00 flags bin 63 alone and
       its record is checked bit-exact. Pixel 0xC05 has flags at bins 10 and
       63 under BIN_CAP 1, so bin 63 is dropped and DROPPED_BINS counts it.
   * - F2
     - Bin 1 against the DC bin. With P[0] = 1,000, P[1] = 800, P[2] = 100 and
       THRESHOLD 50, 128,000 >= 120,800 makes ``beats(0)`` true and bin 1 is
       not flagged. With P[0] = 600 (76,800 < 120,800) bin 1 is flagged. Bin
       1 is the first odd bin of the last segment and arrives after every even
       bin, so its pair stage finds P[0] and P[2] in the even-power registers
       and writes ``beats(0)`` and ``beats(1)``. Bin 0 itself is masked by
       b >= 1.
     - Holds
     - None needed.
     - Bench run cap, case lastsegment: a tone in bin 1 alone (pixel 0xC01),
       a DC level and a bin 1 tone with P[0] above P[1] but 128 P[0] below
       151 P[1], so bin 1 is flagged (0xC02), and one in which bin 0 beats
       bin 1, which gives an empty record (0xC03). Bench run edges: pixel
       0x7C0, a DC level that saturates bin 0, gives an empty record.
   * - F3
     - THRESHOLD or BIN_CAP written during the last segment. The
       specification samples both when bin 0 of the last segment is written.
       The RTL captures the configuration inputs in the cycle in which bin 0
       is in its write step: a bundle that changes at the edge that starts
       that cycle applies to this pixel, and one that changes at the edge that
       ends it applies to the next pixel. Both values arrive in one bundle,
       so a pixel never sees a new THRESHOLD with an old BIN_CAP. Bin 0's own
       threshold bit is compared with the previous pixel's THRESHOLD, which
       has no effect because bin 0 is never flagged. Note that a write that
       lands between bin 0 and bin 63 of the last segment (about 128 cycles)
       now applies to the next pixel, where the frozen RTL applied it to this
       one. This is the behaviour that the specification now states.
     - Holds
     - None needed.
     - Bench run registers, case sampling: nine pixels, each sent alone at
       full rate with one THRESHOLD or BIN_CAP write whose address phase the
       bench places so that the engine takes it 40 edges before the edge
       that samples the pixel's configuration, on the edge before it (the
       start of bin 0's cycle), on it (the end of that cycle), or 40 or 120
       edges after it. The bench states which pixel each write applies to,
       and the records and counters are checked against the model. The
       sampling edge is predicted from the edge of the pixel's last sample
       (163 or 164 edges, by the parity of the cycle count since the engine
       reset) and the engine's copy of the bundle from the address phase
       (three clk_fab cycles, then the third clk_eng edge). Both latencies
       were taken from the RTL, so the case checks the RTL's timing against
       itself and the rule of the specification against the model.
   * - F4
     - A pixel aborted in its last segment (a pixel start or ABORT after
       sample 896 and before sample 1,024). The specification requires one
       aborted event, no flags and no change to the held bank. Bins marked
       aborted neither write the bank nor enter the flag registers, the
       aborted pixel end sets the pending abort, and the event leaves once no
       flag rule is running. The even-power, threshold and ``beats()``
       registers keep the previous pixel's values until the next last
       segment overwrites them. The last segment's bins leave the FFT only
       after its 128th sample has entered, so an abort can never reach a last
       segment whose bins are being written.
     - Holds
     - None needed.
     - Cannot be made at the ports. An abort ends only an open pixel, and a
       pixel closes with its 1,024th sample, before which its last segment
       cannot leave the FFT. The nearest case is in bench run cap, case
       lastsegment: pixel 0xC09 is aborted by the next start with 1,023
       samples taken, so its last segment is completed with zeros and leaves
       the FFT marked aborted. No record leaves for it, ABORTS counts it, and
       COARSE[0] to COARSE[15], read after the aborted event, still hold the
       previous pixel's bank. The edges run aborts pixels after 100 and 500
       samples and at a segment boundary, and checks the held bank.
   * - F5
     - Marks of the last segment. The RTL now reads ``in_last``,
       ``in_aborted`` and ``in_buf`` on every bin of the last segment. It
       starts the rule and samples THRESHOLD, BIN_CAP and the buffer at bin 0
       and ends it at bin 63, where the frozen RTL read the marks at bin 63
       only. The specification does not say that every bin of a segment
       carries the same marks. A last segment with ``in_aborted`` low on bin
       0 and high on bin 63 leaves the rule running, so the pending abort
       waits until a younger pixel's flag event has left (the order is
       swapped), and with no further pixel ``idle`` stays low and a rate
       change never drains. With the mark high on bin 0 only, bins 1 to 63
       are flagged with the previous pixel's THRESHOLD, BIN_CAP and buffer.
       No input at the block ports was found that produces either case,
       because an abort cannot reach a segment that is being written (F4).
     - Unclear
     - State in the coarse spectrum section that every bin of a segment
       carries its segment's marks, and check it with an assertion in
       ``coarse_power``.
     - ``make check-segment-marks`` runs every run of the top-level
       testbench on the RTL with a checker bound into ``coarse_power``,
       which the sign-off bench may not reach. Each segment's bins must
       arrive from bin 0 to bin 63 with the marks of bin 0 (first, last,
       aborted and buffer). The check fails on a copy of the RTL in which
       ``out_last`` is low on bin 0 only. It does not run on a netlist, and
       no input at the ports was found that gives one segment different
       marks.
   * - F6
     - Engine reset in mid-pixel, in the last segment, and between bin 63's
       write and the flag event. The specification discards the pixel and
       clears the counters. The reset clears every valid bit of the rule (the
       pair, ratio and sign stages, the rank stages, the running flag), the
       pending abort, the mask and the counter, so no event leaves for the
       discarded pixel. The registers without reset (even powers, threshold
       bits, ``beats()``, sampled THRESHOLD, BIN_CAP and buffer, rank sums)
       are all written again by the next last segment before they are read.
       In four-state simulation bin 0's threshold bit is unknown for the
       first pixel after power-up, but the b >= 1 term masks it to 0.
     - Holds
     - None needed.
     - Bench run reset_engine: two pixels are cut by engine resets that the
       bench places from the edge of the pixel's last sample, to act 63 edges
       after bin 0's write (half of the last segment written) and 2 edges
       after bin 63's write (3 before the flag event). ``sample_ready`` must
       clear on the edge before, no record of the pixel may leave, a table
       write with ENABLE cleared must get OKAY (no flag rule left running),
       and the flush case that follows must be bit-exact with the counters
       from zero. The reset sweep resets the engine with traffic in flight,
       and the four-state reset check sends one pixel after power-up.
   * - F7
     - Bank swap while AHB-Lite reads the held bank. The specification lets
       the held bank be read until the next swap. The rule no longer reads
       the held bank, so readback is never held off (the frozen RTL held it
       off for the 64 reads of the scan). A read issued in T returns the
       previous pixel's word, and one issued from T+1 on returns the new
       pixel's word, always one whole word from one bank. The next pixel's
       first bin can write the freed bank in T+2, the cycle in which a read
       from T is captured. The first segment does not read the bank and the
       write lands at the end of T+2, so the old word is captured. This
       cycle pattern is unchanged from the frozen RTL.
     - Holds
     - None needed.
     - Bench run flagrule, case swap: twelve pixels at full rate, alternately
       with and without a DC level and a bin 63 tone. Pixels 1 to 11 each
       get one read of COARSE[0] or COARSE[63], whose address phase moves
       from about 13 to 3 clk_eng cycles before the bank swap. Every read
       must return the whole word of the older or the newer pixel's bank,
       and both must occur.
   * - F8
     - BIN_CAP of 0, 32, 33 to 64 and 65 to 127. The RTL treats 0 and every
       value above 32 as 32, and the frozen RTL treated 0 and every value
       above 64 as 64. Both keep every flag, because two neighbours are never
       both flagged and at most 32 bins (1, 3, ..., 63) can be. With 32 flags
       and BIN_CAP 31, bin 63 is dropped and the counter adds 1. With 32,
       33, 64, 127 or 0 every flag is kept and nothing is counted. The
       dropped-bin count is now added in one step after the flag event, so a
       counter read never sees part of a pixel's drops. The flag rule section
       does not define BIN_CAP 0, and read literally ("the first BIN_CAP
       flagged bins are kept") a pixel with one flagged bin and BIN_CAP 0
       would keep none and count one. Both RTL versions keep it.
     - Holds. The register map of the Courser-FFT interface already says
       that BIN_CAP 0 and values above 64 act as 64.
     - None needed.
     - Bench run cap, case lastsegment: all 32 odd bins flagged under
       BIN_CAP 32 (pixel 0xC0B) and 45 (0xC0C), every flag kept and none
       dropped, and BIN_CAP 1 and 2 on the pixels of F1 and F10. Bench runs
       stagger (BIN_CAP 0), multibin (65), workload (64) and cap (2, two
       bins dropped). 32 flags under BIN_CAP 31, values 66 to 127 and a
       counter read during a drop are not covered.
   * - F9
     - Equal powers and rank ties. With P[10] = P[11] = 5,000 and zero
       neighbours, 640,000 < 755,000 makes ``beats(10)`` false, so bin 11 is
       flagged and bin 10 is not. A flat spectrum above THRESHOLD flags bin
       63 only. BIN_CAP ranks by bin position, so there are no ties. Ranks
       are counted over 32 pairs of bins, each holding at most one flag, and
       the rank sums stay between -32 and +31, inside their 6-bit and 7-bit
       signed ranges.
     - Holds
     - None needed.
     - Bench run cap, case lastsegment: pixel 0xC04 is a noiseless tone at
       fine frequency 84.0 whose phase the case generator picks so that the
       model gives P[10] = P[11] exactly, and only bin 11 is flagged. Bench
       runs flagrule (tones at 164.0 and 84.0, next to the ratio boundary)
       and cap (the two lowest of four flags kept). A flat spectrum is not
       covered.
   * - F10
     - Settling of bins 0 to 61 before the ranks are counted, with bins at
       the closest spacing. Bin 31, the odd bin before bin 63, is written in
       T-2 and its ``beats()`` are written at the end of T+1, and the ranks
       are counted from them in T+2. There is no spare cycle. The margin
       relies on the input stage, which issues bins on even cycles only, so
       two bank writes are never closer than two cycles.
     - Holds
     - None needed.
     - Bench run cap, case lastsegment: flags at bins 5, 31 and 50 under
       BIN_CAP 2 (bin 50 dropped), at 10, 17 and 30 under BIN_CAP 2 (bin 30
       dropped) and at 32 and 62 under BIN_CAP 1 (bin 62 dropped). The case
       fails on a copy of the RTL that counts the ranks one cycle earlier,
       as bin 63 enters the pair stage.
   * - F11
     - Two pixels back to back, the next pixel's first segment directly
       behind the last one, so that its bin 0 is written in T+2. The pair,
       ratio and sign data registers load in every cycle, but bin 63's values
       stay one stage ahead of the new bins, and the valid bits, which are
       set only by odd bins of a last segment, keep the new bins out of
       ``beats()``. The flag registers are written only by a last segment,
       which comes at least seven segments later.
     - Holds
     - None needed.
     - Bench run workload (pixels at full rate, every record checked). The
       bench does not measure whether its pixels meet with the next bin 0 in
       T+2.

Overlapped finalize and the clock mux backstop
----------------------------------------------

Rows G1 to G8 review the finalize that overlaps the records of one round, and
rows C1 to C6 the clock mux whose backstop completes 29 clk_lr cycles into an
engine reset and releases through a five-stage reset synchronizer (see RTL
freeze in the Courser-FFT specification). Each case was worked by hand, cycle
by cycle where it matters, through the specification, the Finalize section of
the zoom bank document, the Resets and Collisions sections of the interface,
``finalize``, ``zoom_group`` (result side only), ``clock_mux``, ``sync_cell``
and ``reset_sync``. Ticks count from 1 in the cycle in which finalize starts
an entry, and "old tick" is a tick of the previous entry. L1 is the first
clk_lr edge after ``rst_eng_n`` falls and E1 the first after it rises, each
taken to capture the change. The detection FIFO and the stream slice were
read only for G7, the scheduler and ingress RTL were not read, and no
netlist or layout was looked at. Two short scratch simulations were run to
confirm cases and are not kept: the clock mux alone with clk_sr restarted at
250 ps steps during an engine reset (C2, C3), and the top-level testbench
built with LANE_GROUPS = 3 and assertions on, with the runs backpressure,
multibin, workload, cap, rate and reset_engine (G4, G5, G7).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Case worked
     - Verdict
     - Fix
     - Covered by
   * - G1
     - Two and three results valid in the same cycle T, with the entries
       waiting. The first starts in T (tick 21 at rest), commits in tick 12,
       the second entry is taken in tick 13 and starts in tick 17, the third
       in the second's tick 17, so ``rec_valid`` rises in T+43, T+59 and
       T+75. Products fall on odd ticks (1 to 15) and the previous squares on
       even ones (6 to 20), so starts at 17, 19 and 21 never collide, and
       ``res_index`` is 0 in the cycle before every start because it rests at
       0 from tick 16. With the second result two cycles later nothing
       changes. Twenty cycles later (T+20) the second starts in T+20, at
       tick 21, on bin 0 that the group captured at the end of T+18.
     - Holds
     - None needed.
     - Bench runs workload (pausebins2 in both ranges), multibin, stagger
       and cap, every record bit-exact. ``make check-latency-groups``
       (pausebins3, LANE_GROUPS = 3).
   * - G2
     - Hand-over at the earliest start (old tick 17). The new entry's bin 0
       update in old tick 28 writes the peak, its index, ``peak_group`` and
       ``peak_last`` at the end of the cycle in which the old fraction terms
       read them (old ticks 27 and 28), and leaves ``below`` alone while the
       old terms write its upper half. The new bin 1 update (old tick 30)
       comes after the old terms read ``below`` and ``above`` in tick 29. The
       new terms write the divisor in old ticks 44 and 45, after the old
       divider's last subtract in tick 42. The last flag travels with the
       record (``entry_last``, ``peak_last``, ``fraction_last``,
       ``record_last``), so ``ord_last`` on the second or third record
       marks exactly that record. There is no spare cycle at old tick 28.
     - Holds
     - None needed.
     - As G1, with multibin and pausebins3 putting the last flag on the
       second and third record. The assertion ``a_fraction_on_time`` is
       compiled only where assertions are enabled (the reset sweep);
       ``make check-latency-groups`` builds without them.
   * - G3
     - An entry for a group that already has a record in flight. It can
       enter the entry register only after the earlier entry commits, which
       sets ``owned``. ``res_ready`` pulses the cycle after the record is
       accepted, and ``owned`` and the group's ``result_full`` clear at the
       same edge, so the entry waits for the group's next result and never
       reads the old one twice.
     - Holds
     - None needed.
     - Bench runs multibin (a three-bin pixel on two groups), cap and rate
       (case buffers, eight bins in four rounds).
   * - G4
     - An empty-pixel entry between pass entries. It is taken only with no
       entry in flight and the output register free, so it follows the last
       record of the older pixel. While its record waits for the FIFO, a
       pass entry may enter the entry register but cannot start, and its
       acceptance pulses no ``res_ready`` (bit 0 of the record).
     - Holds
     - None needed.
     - Bench runs multibin and workload (pausebins2), and backpressure
       (case fifofull, in which a start was held by a waiting empty record
       for 28,188 cycles in the LANE_GROUPS = 3 build).
   * - G5
     - FIFO full at each point. A record finished in tick 43 with the output
       register busy is held (``divide_done``). The next record's fraction
       terms end in the old tick 45 and then wait (``divide_wait``), and a pack
       and the waiting divide start happen in the cycle the output register
       frees. Records in flight own their groups from commit until the pulse
       after acceptance, and the output register, the held divider and the
       waiting terms are three records. With two groups the terms therefore
       never wait, and with three no fourth front can start, so the waiting
       terms are never overwritten.
     - Holds
     - None needed.
     - Bench run backpressure, case fifofull (held records). No run reaches
       ``divide_wait``. It cannot occur with two groups, and in the
       LANE_GROUPS = 3 build the case fifofull (two bins a pixel) held
       records for 3,610 cycles without reaching it.
   * - G6
     - Edge peaks, ties and extremes. A peak at index 0 divides with a stale
       ``below`` and one at 7 with a stale ``above``, and the fraction is
       forced to zero. Equal powers move the peak up, so all eight equal
       give an edge at 7, and P[p-1] = P[p] gives U = 0, Q = 0 and -128.
       V > 0 for every inner peak, so D is never 0 there. P0 is at most
       2^47 (R = I = -2^23), D at most 2^48 in 49 bits, 2W below 2^49, and
       4U below 2^49 because U < 2^47 whenever W < 0. P0 = 0 and P0 = 1 both
       give exponent and mantissa 0, as the zoom bank document states.
     - Holds
     - None needed.
     - Model against RTL in every bench case, run cap (a squared real part
       above 2^21) and flagrule. A fraction of -128, an all-equal group and
       a peak power near 2^47 are not covered.
   * - G7
     - Engine reset in mid-schedule (front running, terms, divider, held
       record, empty record waiting). The reset clears every valid bit
       (entry, tick, squares and powers due, terms, divider states,
       ``owned``, ``rec_valid``, ``res_ready``) and ``in_flight``. Every
       other register is written again before it is read, and bin 0 always
       sets the peak, so no unknown reaches a record after power-up.
     - Holds
     - None needed.
     - Bench run reset_engine (reset with a packet open and its next record
       offered) and the reset sweep. The LANE_GROUPS = 3 build fails
       reset_engine: the third record of the open pixel reaches the stream
       slice's skid register before the flush starts and leaves with
       ``m_axis_tlast``, which the interface allows but the bench's check
       does not expect.
   * - G8
     - ``idle`` for a rate change's drain and a TABLE_SIN write. An entry is
       counted from its acceptance to its pack, and a packed record until
       accepted, so ``idle`` cannot rise with a held record, a waiting entry
       or a pending order entry. It rises the cycle after the last record is
       accepted. The group's ``result_full`` clears one cycle later, and
       ``engine_idle`` includes the group's busy, so the engine is idle from
       the second cycle.
     - Holds
     - None needed.
     - Bench runs reset_fabric (the idle check brackets the start of idle
       with TABLE_SIN writes) and reset_engine (a table write with ENABLE
       cleared must get OKAY), and the reset sweep.
   * - C1
     - ``rst_eng_n`` at each phase of a switch. To clk_sr: before the clk_lr
       gate turns off (stays on clk_lr), after it turns off and before the
       request (the request never rises, the gate turns on), and with the
       request up (held until answered, so clk_sr runs briefly, then the
       four-phase return). The latest request edge is L2, the last edge
       before ``lr_reset`` is seen. It is answered and followed down within
       12 clk_sr and 4 clk_lr cycles (18.3 ns), and the backstop completes on
       L30, 28 cycles (23.3 ns) after L2, a margin of 5.0 ns. To clk_lr: the
       request has already fallen, and clk_sr follows within 6 cycles. With
       clk_sr running, the last clk_sr pulse is the sixth or later, after
       ``eng_rst``, and clk_lr takes over within about 14 ns of a 64 ns
       reset.
     - Holds
     - None needed. The ``clock_mux`` comment counts 29 cycles from the
       request edge, which is one cycle generous.
     - ``make check-switch``, engine reset case: 12 offsets from the
       request edge (-1,650 to 820 ps) at 50 clk_sr phases each.
   * - C2
     - clk_sr stopped while selected, or during a switch, and stopped for the
       whole 64 ns engine reset. The request falls at L3 if it was answered and
       at L31 if not, ``sr_force_off`` clears ``sr_enable`` after L30, and the
       clk_lr gate passes its first edge at L34 (scratch run: 28.4 ns, L33 with
       the request up). ``eng_rst`` follows on the fourth clk_eng edge, about
       31.7 ns into the reset, or about 34 ns with every synchronizer a cycle
       late, which leaves about 35 reset edges. The specification's Resets
       table states that ``sample_ready`` clears by the fourth edge and that
       the FIFO flush starts within six clk_fab cycles. Both need a running
       selected clock. Here the flush starts about 35 ns after the fall.
     - Holds for the mux. Unclear in the specification.
     - The specification's Resets section states that the bounds hold while
       the selected clock runs, and gives the bound with clk_sr stopped.
     - ``make check-switch``, engine reset case, four stopped trials (mux
       alone, selected and during a switch). No top-level run stops clk_sr.
   * - C3
     - clk_sr stopped while selected restarts during the engine reset less
       than about 5 ns before the backstop completes (L30). The stale
       ``sr_enable`` passes clk_sr again, the clk_sr side needs five edges to
       follow the dropped request, and the backstop clears ``sr_enable``
       between clk_sr edges while clk_sr runs, the event that the 28-stage
       backstop was made to avoid. With the request up and unanswered the
       window is about 5 to 12.5 ns before L30 (the clk_sr side answers,
       then follows). The scratch run found 16 and 24 of 100 restart times
       in these windows, with every synchronizer on time. With late ones the
       second window reaches about 18 ns before L30 (C1). The engine may not
       be in reset yet on such an edge, so ``sample_ready`` can change away
       from a clean clk_sr edge.
     - Unclear. The integration guide lets clk_sr stop only while long
       range is selected, so this is outside its rules, but the mux is
       meant to recover from such a stop.
     - The integration guide's clock table states that a clk_sr that stopped
       while selected or during a switch must stay stopped until an engine
       reset has lasted 30 clk_lr cycles, as in the stopped trials of the
       check.
     - Not covered. The stopped trials restart clk_sr only after 64 ns.
   * - C4
     - Power-up with every flop unknown and ``rst_eng_n`` low. ``lr_reset``
       is known after two clk_lr edges, the backstop after 30, and its fall
       of ``arst_n`` sets ``sr_force_off`` and clears ``sr_enable``. The
       request falls at L31 and clk_lr runs clk_eng from about L34. Before
       that both gates can be enabled for up to three clk_lr cycles, or the
       backstop can cut a running clk_sr, both before the engine is reset,
       which it then is for the rest of the 64 ns.
     - Holds
     - None needed.
     - ``make check-switch`` (random initial flops, phases measured from
       the first release), ``make check-reset-x`` (four-state, one pixel
       after power-up).
   * - C5
     - Release while the backstop is active, with a stale request. With
       CTRL.RATE short range the request rises at E4 and the clk_sr
       synchronizer refills while ``sr_force_off`` holds. The backstop ends
       on E30, and the fifth clk_sr edge releases ``sr_force_off``, so the
       sixth takes a request sampled on the second edge after the release,
       clear of anything left by a stopped clk_sr. With long range the
       request is 0 and the stale ones are flushed. A second engine reset
       within about 22 ns of the release finds the backstop still high and
       drops an unanswered request at once, and the clk_sr side then takes
       a 0. A later second reset finds the request answered and followed
       down at least 5 ns before its own backstop.
     - Holds
     - None needed.
     - ``make check-switch``, engine reset case, 1,200 stale-request trials
       (clk_sr restarts from 19 cycles before to 8 after the backstop's
       end). A second reset soon after a release is not covered.
   * - C6
     - Restore timing in the interface (Resets). The backstop ends on E30,
       ``sr_enable`` rises on the sixth clk_sr edge after that, and the
       gate passes from the seventh. These counts assume that E1 captures
       the release and that the first clk_sr edge meets the recovery time
       of the reset synchronizer. Otherwise each is one edge later.
     - Holds
     - The interface states each count as the earliest.
     - ``make check-switch`` stale-request trials (release 50 ps after a
       clk_lr edge, backstop end on the 30th edge), bench run reset_engine
       (restore check, 10 attempts).
