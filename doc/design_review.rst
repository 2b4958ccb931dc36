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
