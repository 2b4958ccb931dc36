Integration notes
=================

These notes are for the engineer who places ``courser_fft`` in the quadrant
column of the lidar SoC. The block is one flat hardened level with 12 SRAM
macros inside, so the chip sees only its ports, its supply straps and its
timing views.

Placement and pins
------------------

The block is a 4:1 strip whose north and south edges abut the neighbouring
engines. Clock pins, the sample port, ``rst_eng_n`` and the scan pins are on
the west edge, next to the front-end clock generator and the sample source.
The AHB-Lite port, the stream port and ``rst_fab_n`` are on the east edge,
towards the fabric. Pin order follows bus bit order. Signals use M1 to M7; the
supply straps on the top layer of the block grid are its supply pins, and the
chip grid feeds them from above.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
     - Notes
   * - clk_lr
     - 1.2 GHz
     - asynchronous to clk_sr and clk_fab
     - long-range sample clock
   * - clk_sr
     - 800 MHz
     - asynchronous to clk_lr and clk_fab
     - short-range sample clock; may be stopped while long range is selected
   * - clk_fab
     - 500 MHz
     - asynchronous to both sample clocks
     - must run whenever the block is used; it sequences rate changes
   * - clk_scan
     - 100 MHz
     - used only with ``test_mode`` high
     - every scanned flop shifts on it

clk_eng, the engine clock, is made inside the block by a glitch-free mux. The
sample source must be clocked by the selected clock, which software reads in
STATUS.RATE_SELECTED. The chip's constraints should time the sample port to
clk_lr in long range and to clk_sr in short range, as the block's own modes
do, and bound every crossing into the block as asynchronous.

Resets
------

``rst_eng_n`` and ``rst_fab_n`` are asynchronous, active low, and may be
asserted alone or together. Their minimum low times and their effects are in
the specification, section Resets. The sample source need not be reset with
the engine: ``sample_ready`` only ever changes on an edge of the selected
clock. The stream sink should share ``rst_fab_n``, because ``m_axis_tvalid``
clears as that reset is asserted.

Bring-up sequence
-----------------

1. Release both resets. CTRL.RATE then equals the reported selection, which is
   long range after power-up.
2. Load the coefficient table: for t = 0 to 255 write TABLE_COS[t] and then
   TABLE_SIN[t] with cos and sin of 2 pi t / 1024 in Q1.16 (rounded to
   nearest). The table keeps its contents through both resets.
3. Write THRESHOLD and BIN_CAP, then CTRL.ENABLE = 1.
4. Poll STATUS until CONFIG_BUSY is 0; samples are then accepted.

To change the rate, write CTRL.RATE, wait for STATUS.SWITCHING to fall, move
the sample source to the clock that STATUS.RATE_SELECTED names, and set
CTRL.ENABLE again. A source that stopped in mid-pixel needs CTRL.ABORT first.

Test
----

With ``test_mode`` high, clk_scan drives every scanned flop through the engine
clock mux and the clk_fab test mux. ``scan_en`` selects shift. There are eight
chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 6 hold the engine
domain and chain 7 the fabric domain. The clock mux flops, the
synchronizers, the reset synchronizers and the asynchronously cleared port
flops are left out of the chains. ASAP7's scan flop has only an inverted
output, and each stage takes the inverted output of the one before, so a bit
is inverted once at every flop it passes. The chain report that the flow
writes lists each chain's flops in shift order.

Views
-----

The hand-off views (GDS, LEF, Liberty at the slow, typical and fast corners,
each written in a session of its own from constraints without a driving cell,
the final netlist, SPEF at each corner, and the three mode SDCs) come from the
routed database, which is not built yet. Until then the mode SDCs in
``constraints/`` are the only view that can be taken.
