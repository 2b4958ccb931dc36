r01: first placement and trial clock tree
=========================================

Commit 792d38e, ``make cts``, four threads. The first run of the whole RTL
through synthesis, floorplan, scan swap and stitching, timing-driven placement
with repair at SS, and a trial clock tree.

The netlist came out at 94,736 cells against a planned 50,000, so the
outline was sized from it: 406.08 x 101.52 um at 54% utilization. Placement
legalized cleanly and a global route found no overflow (M2 busiest at 34.9%).

.. code-block:: text

   [INFO RSZ-0094] Found 267 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 53 out of 267 (20.00%) violating endpoints...
   [INFO RSZ-0051] Resized 2025 instances: 61 up, 0 up match, 0 down, 1964 VT
   wns max -52.1   tns max -2037.5   (long_range, SS, after repair)

Setup misses after repair were in two places. The coarse FFT's twiddle and
window multipliers (``u_twiddle32``, ``u_twiddle128``, ``u_window``) do a
whole partial-product reduction in one stage. The Goertzel lanes' stage 2
(``rows`` to ``state``) holds the 4:2 compression and the full carry-propagate
add, and ABC turned the top of the adder into a ripple of four MAJ cells. The
lanes' stage 1 has slack, so the fix is to move compression into it; the FFT
multipliers get another pipeline stage.

The trial tree missed its budget by far:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins to mux
     - Trunk
     - Below tap
     - Insertion
     - Skew
   * - SS
     - 290
     - 299
     - 182
     - 642
     - 85
   * - TT
     - 199
     - 245
     - 141
     - 493
     - 85
   * - FF
     - 150
     - 216
     - 120
     - 412
     - 85
   * - Budget
     - 90
     - 130
     - 110
     - 350
     - 80

The tree builder treats every clock gate as a macro and balances them with
delay buffers, 7 of them ahead of the mux on clk_lr and 37 on clk_eng, and its
generic tree crosses the strip in several levels instead of one trunk. The
next tree keeps buffers out of the mux inputs, sizes the mux cells up, and
builds the trunk by hand.

Not run: hold repair, IR drop, routing.
