Courser-FFT interface
=====================

This is what an integrator and a testbench see at the pins of ``courser_fft``:
the ports, the register map, the detection record, and the outcome of every
pair of requests that can meet on one address or resource.

Ports
-----

Every port name is fixed. Clock pins, the sample port, ``rst_eng_n`` and the
scan pins are on the west edge; the AHB-Lite and stream ports and
``rst_fab_n`` are on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_lr``
     - in
     - 1
     -
     - Long-range sample clock, 1.2 GHz
   * - ``clk_sr``
     - in
     - 1
     -
     - Short-range sample clock, 800 MHz, asynchronous to clk_lr; must
       be low whenever it is stopped, from power-up on
   * - ``clk_fab``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to both sample clocks
   * - ``clk_scan``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, used only with ``test_mode`` high; must
       be low whenever it is stopped, from power-up on
   * - ``rst_eng_n``
     - in
     - 1
     - async
     - Engine reset, active low (clk_lr, clk_sr, clk_eng)
   * - ``rst_fab_n``
     - in
     - 1
     - async
     - Fabric reset, active low (clk_fab)
   * - ``sample_valid``
     - in
     - 1
     - selected
     - Sample beat valid
   * - ``sample_ready``
     - out
     - 1
     - selected
     - Sample beat ready, from a flop
   * - ``sample_data``
     - in
     - 16
     - selected
     - Real beat sample, two's complement
   * - ``sample_pixel_start``
     - in
     - 1
     - selected
     - First sample of a pixel
   * - ``sample_pixel_id``
     - in
     - 12
     - selected
     - Pixel ID, read with ``sample_pixel_start``
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 
     - clk_fab
     - AHB-Lite subordinate: ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready`` in;
       ``hreadyout``, ``hresp``, ``hrdata[31:0]`` out
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_fab
     - Record valid, from a flop
   * - ``m_axis_tready``
     - in
     - 1
     - clk_fab
     - Record ready
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_fab
     - Detection record, from flops
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_fab
     - Last record of a pixel, from a flop
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode: clk_scan drives every scanned flop
   * - ``scan_en``
     - in
     - 1
     - clk_scan
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - clk_scan
     - Scan chain inputs, one per chain
   * - ``scan_out``
     - out
     - 8
     - clk_scan
     - Scan chain outputs; held low in the RTL and connected when the
       chains are stitched

The sample port is timed to the selected clock: clk_lr in long range and
clk_sr in short range. The source must move to the selected clock after a
rate change, before it writes ENABLE (see `Rate change`_).

Sample port
-----------

A beat is taken on a rising clk_eng edge where ``sample_valid`` and
``sample_ready`` are high. ``sample_valid`` may be low between any two beats of
a pixel. Once ``sample_valid`` is high the source holds the beat until it is
taken. ``sample_ready`` may fall without a beat being taken.

.. list-table:: Beats and their outcome
   :header-rows: 1

   * - Beat
     - Outcome
   * - Start, no pixel open
     - Opens a pixel in the lowest free buffer; waits in the slice while no
       buffer is free, and also while 14 started pixels are queued behind the
       pixel whose bins are being assigned to groups (specification,
       Ingress)
   * - Start, a pixel open
     - Aborts the open pixel (abort counter +1), then opens the new one. A
       start that waits in the slice for a buffer aborts the open pixel, and
       is counted, when ingress takes it from the slice
   * - No start, pixel open with fewer than 1,024 samples
     - Stored as the next sample
   * - No start, no pixel open (after the 1,024th sample or before any start)
     - Dropped (dropped-sample counter +1)

A pixel closes when its 1,024th sample is taken; the pixel counter then
increments.

AHB-Lite
--------

Only 32-bit transfers (``hsize`` = 2) to word addresses are supported.
Narrower transfers and addresses outside the map get an ERROR response and
have no effect. ERROR is the usual two-cycle response. ``hrdata`` is zero
except during the data phase of a read. Register reads insert one wait state,
and requests to engine resources (marked E below) wait until clk_eng answers:
at most 40 clk_fab cycles at either rate, and an ERROR while the engine
reset is seen. The first transfer after a fabric reset can wait longer (see
`Resets`_). A write to a read-only register gets OKAY and has no effect.
``hreadyout`` is high whenever no transfer to the block is in its data phase.

.. list-table:: Register map
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x43464654
     - Block ID
   * - 0x0004
     - CTRL
     - RW
     - 0x0 or 0x2
     - [0] ENABLE; [1] RATE (0 long range, 1 short range), reset from the
       reported selection; [8] ABORT, write 1 to abort the open pixel (E),
       reads 0
   * - 0x0008
     - STATUS
     - RO
     - 
     - [0] RATE_SELECTED, the mux's reported selection; [1] SWITCHING, a rate
       change is in progress; [2] ENGINE_RESET, the engine reset is seen;
       [3] CONFIG_BUSY, a configuration bundle is in flight
   * - 0x000C
     - THRESHOLD
     - RW
     - 0x400
     - [20:0] coarse power threshold
   * - 0x0010
     - BIN_CAP
     - RW
     - 64
     - [6:0] most bins resolved per pixel, 1 to 64; 0 and values above 64
       act as 64
   * - 0x0020
     - PIXELS
     - RO (E)
     - 0
     - Pixels closed by ingress
   * - 0x0024
     - ABORTS
     - RO (E)
     - 0
     - Pixels aborted
   * - 0x0028
     - DROPPED_SAMPLES
     - RO (E)
     - 0
     - Samples dropped outside a pixel
   * - 0x002C
     - DROPPED_BINS
     - RO (E)
     - 0
     - Flagged bins dropped by BIN_CAP
   * - 0x0030
     - RECORDS
     - RO (E)
     - 0
     - Records written into the detection FIFO, aborted records aside
   * - 0x0100 + 4b
     - COARSE[b]
     - RO (E)
     - 
     - [20:0] summed power of coarse bin b (0 to 63) in the held bank;
       undefined from an engine reset until the next bank swap
   * - 0x1000 + 8t
     - TABLE_COS[t]
     - WO
     - 
     - [16:0] cos(2 pi t / 1024) in Q1.16, staged until TABLE_SIN[t] is
       written. One staging register serves every t; a TABLE_SIN write
       leaves it as it is, whether it gets OKAY or ERROR
   * - 0x1004 + 8t
     - TABLE_SIN[t]
     - WO (E)
     - 
     - [16:0] sin(2 pi t / 1024) in Q1.16; writes the staged cosine and this
       sine to table entry t (0 to 255)

The counters are 32 bits, wrap, and are cleared by the engine reset. A read
returns the value when the request reaches clk_eng. Table entries read as
zero, and the table keeps its contents through both resets. A TABLE_COS write
only stages a value in clk_fab and always gets OKAY; the TABLE_SIN write is
the one that reaches the engine and can get ERROR. Reserved bits read as zero
and ignore writes. An engine reset leaves CTRL, THRESHOLD and BIN_CAP as they
are; the bundle is sent again once the reset ends. THRESHOLD, BIN_CAP and ENABLE form the configuration bundle; a write to
any of them sends the bundle.

Detection record
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [63:52]
     - PIXEL_ID
     - Pixel ID from the pixel start
   * - [51:46]
     - COARSE_BIN
     - Coarse bin b (1 to 63)
   * - [45:37]
     - FINE_BIN
     - Fine bin of the peak, 8b-4 to 8b+3
   * - [36:29]
     - FRACTION
     - Interpolated offset from FINE_BIN, signed, in 1/256 bin, -128 to +127
   * - [28:23]
     - EXPONENT
     - Peak power: position of the leading one (0 to 47)
   * - [22:7]
     - MANTISSA
     - Peak power: the 16 bits below the leading one, zero-filled
   * - [6:4]
     - 
     - Zero
   * - [3]
     - ABORTED
     - The pixel's records were cut by a reset; all other fields but
       PIXEL_ID are zero
   * - [2]
     - SATURATED
     - A sample of the pixel was -32,768 or +32,767
   * - [1]
     - EDGE
     - The peak is the group's first or last fine bin; FRACTION is zero
   * - [0]
     - EMPTY
     - No bin of the pixel was flagged; all other fields but PIXEL_ID and
       SATURATED are zero

Every record of one pixel has its PIXEL_ID; the last has ``m_axis_tlast``
high.

Rate change
-----------

Writing CTRL.RATE with a value different from STATUS.RATE_SELECTED starts the
sequence of the specification's rate change section. When the new selection is
reported, hardware clears CTRL.ENABLE and sends the bundle with ENABLE low.
STATUS.SWITCHING is high from the write until the engine's rate hold is
released, which happens only once that bundle has been acknowledged, so
SWITCHING still reads 1 for a few cycles after RATE_SELECTED has changed.
Software waits for SWITCHING to read 0, then moves the sample source to the new
clock and sets ENABLE. Writing RATE equal to the selection does nothing.

Resets
------

While ``rst_fab_n`` is low, ``hreadyout`` is high and transfers are ignored.
The fabric side leaves reset on the second rising clk_fab edge after
``rst_fab_n`` rises. A transfer whose address phase is taken on the first or
second edge is held with ``hreadyout`` low and decoded on the third edge, once
the fabric side has left reset. It then runs as usual, with the extra wait
states below, so no transfer offered after ``rst_fab_n`` rises is lost. Without
such a transfer, ``hreadyout`` stays high.

.. list-table:: First transfer after ``rst_fab_n`` rises
   :header-rows: 1

   * - Address phase taken on
     - Extra wait states
     - Register read
     - Register write
   * - First edge
     - 2
     - 3
     - 4
   * - Second edge
     - 1
     - 2
     - 3
   * - Third edge or later
     - 0
     - 1
     - 2

A fabric reset clears ENABLE in the engine as soon as the engine sees it, so
``sample_ready`` falls and an open pixel stays open. The reset also raises the
rate hold, which drops only when STATUS.CONFIG_BUSY first reads 0 after the
reset ends, that is once the reset bundle and any bundle written after it have
been acknowledged. Until then the engine is held as during a rate change. An
ENABLE written in that time lets only the open pixel, if any, take the rest of
its samples.

A fabric reset that cuts a pixel's records makes the engine discard the rest
of them once the detection FIFO's flush ends, which is when the flush request
drops on the third rising clk_fab edge after ``rst_fab_n`` rises. If the last
of those records is complete by then, the engine is idle from the sixth
clk_eng edge after that clk_fab edge. A TABLE_SIN write is judged on the
second clk_eng edge after the clk_fab edge two cycles after its address phase,
and gets ERROR if the engine is not idle in that cycle.

After an engine reset in short range, the mux's clk_lr backstop holds clk_sr
off until the 30th rising clk_lr edge after ``rst_eng_n`` rises. The mux
selects clk_sr again on the sixth rising clk_sr edge after that, and clk_eng
runs on clk_sr from the next one. Each count is the earliest, and each can
be one edge later when a synchronizer takes its input an edge late. STATUS.SWITCHING stays 0 during this
restore, which has ended when STATUS.RATE_SELECTED equals CTRL.RATE.
STATUS.RATE_SELECTED passes a two-flop
synchronizer, so a STATUS read shows the selection as it was on the clk_fab
edge one cycle before the read's address phase is taken.

At the release of the fabric reset, CTRL.RATE takes the selection that the mux
reports. An engine reset returns the mux to clk_lr, so if the fabric reset is
held at any time while STATUS.ENGINE_RESET would read 1, both domains come
back in long range, and CTRL.RATE and STATUS.RATE_SELECTED read 0. A fabric
reset released while the rate restore after an engine reset is still running
can also end in long range.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write while ENABLE is high or the engine has not drained
       (specification, Rate change, step 2)
     - ERROR; the table is not written. A pass's coefficient load therefore
       never meets a table write.
   * - Coarse readback while the banks swap
     - The read is served in one clk_eng cycle and returns the held bank as it
       is in that cycle, either the older pixel's or the newer one's; the
       order is free
   * - THRESHOLD or BIN_CAP written while pixels are in the engine
     - A pixel uses the values that the engine holds when bin 0 of its last
       segment is written (see the coarse spectrum section of the
       specification), and a later write applies from the next pixel.
       Running passes are unaffected
   * - ENABLE cleared in mid-pixel
     - ``sample_ready`` falls; the open pixel stays open
   * - Full detection FIFO
     - Finalize waits, then the groups, then buffer release, then
       ``sample_ready``; nothing is dropped
   * - CTRL write with ABORT = 1
     - ENABLE and RATE are written and the bundle is sent, as with any CTRL
       write, even when the ABORT request gets ERROR. The transfer ends with
       the ABORT request's response.
   * - ABORT in the same cycle as a pixel start beat
     - The open pixel is aborted once and counted once; the new pixel opens
   * - ABORT with no pixel open
     - No effect, not counted
   * - ABORT meeting a pixel's 1,024th sample
     - The order is free. Either the pixel closes and ABORT has no effect, or
       the pixel is aborted with 1,023 samples, and the last sample is dropped
       and counted
   * - Rate request in mid-pixel
     - The rest of the pixel is accepted, then the switch runs. A start
       before the open pixel's last sample aborts it as usual, and the new
       pixel is then accepted in full before the switch
   * - Rate request while a switch runs
     - Taken when the switch ends; a further switch runs if RATE then
       differs from the selection
   * - Counter read while the counter changes
     - Returns the value in the cycle the request is served
   * - AHB request to an engine resource while the engine reset is seen, or
       outstanding when it is seen
     - ERROR. A TABLE_SIN write answered so may still have written its
       entry
