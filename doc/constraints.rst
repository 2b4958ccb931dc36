Constraints
===========

The block has four clock inputs and one clock mux. In the functional modes the
mux passes either clk_lr or clk_sr to every engine register as clk_eng, and
clk_fab runs the control unit, the FIFO read side and the stream port. In scan
shift, clk_scan reaches every scanned flop through the mux's third gate and
through the test mux at the root of clk_fab. We sign off the block in three
modes, one SDC each, from one routed database:

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``test_mode``
     - ``scan_en``
     - Mux gates cut
     - clk_eng is
   * - long_range
     - ``constraints/long_range.sdc``
     - 0
     - 0
     - sr, scan
     - clk_lr
   * - short_range
     - ``constraints/short_range.sdc``
     - 0
     - 0
     - lr, scan
     - clk_sr
   * - scan_shift
     - ``constraints/scan_shift.sdc``
     - 1
     - 1
     - lr, sr
     - clk_scan

Each mode file sets its mode and sources the shared parts from its own folder,
so it reads the same from the repository root (sign-off) and from a flow that
runs elsewhere. ``clocks.tcl`` holds the clocks, uncertainties and derates,
``ports.tcl`` the drivers, loads and port budgets, and ``crossings.tcl`` the
bounds on crossings and on the reset inputs. The flow reads
``long_range.sdc`` and may add the other two for repair in several modes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Hold uncertainty (ps)
     - Registers it reaches
   * - clk_lr
     - 833.33
     - 25
     - 10
     - engine in long_range, its own mux synchronizers always
   * - clk_sr
     - 1,250
     - 37.5
     - 10
     - engine in short_range, its own mux synchronizers always
   * - clk_fab
     - 2,000
     - 60
     - 10
     - control, FIFO read side, stream port (functional modes)
   * - clk_scan
     - 10,000
     - 300
     - 10
     - every scanned flop (scan_shift)

Setup uncertainty is 3% of each period. Every clock is created in every mode,
because the mux's synchronizers stay on their source clocks even in shift, and
a mode that left them unclocked would fail the unclocked-register check. We do
not name the mux output: with the unused gates cut only one source
passes the OR, so the engine registers report the source clock itself.

Timing is read at SS (0.63 V, 100 C) for setup and also at FF for hold. Cells
and nets are derated by 5% each way (``set_timing_derate -early 0.95 -late
1.05``). The four SRAM masters have only a typical view, so their cell delays
are derated by 10% each way, matched as ``*/fake*`` library cells. SDC units
are ps and fF, the units of the ASAP7 Liberty files that are read first.

After clock tree synthesis the flow sets ``::clock_tree_built`` to 1 and
sources the SDC once more, ahead of timing repair. The clocks are then
propagated and every port budget gets a reference pin (next section). Sourcing
it a third time in one session fails, because OpenSTA cannot replace an input
delay that has a reference pin.

The clock mux
-------------

The only inner names in the constraints are the mux's three ICG cells and the
test mux at the root of clk_fab, kept in one marked block at the top of
``clocks.tcl``:

.. list-table::
   :header-rows: 1

   * - Variable
     - Pattern
     - Gates
   * - ``mux_gate_lr``
     - ``*clock_mux*u_gate_lr``
     - clk_lr
   * - ``mux_gate_sr``
     - ``*clock_mux*u_gate_sr``
     - clk_sr
   * - ``mux_gate_scan``
     - ``*clock_mux*u_gate_scan``
     - clk_scan
   * - ``fab_test_mux``
     - ``*clock_mux*u_fab_test_mux``
     - clk_fab or clk_scan (AO22)

Each pattern is filtered to its cell kind and must match exactly one cell, or
the SDC stops with an error. Each mode cuts the ``CLK`` to ``GCLK`` arc of the
two unused gates with ``set_disable_timing``, and the unused input arc of the
test mux (``B1`` to ``Y`` in the functional modes, ``A1`` to ``Y`` in shift).
A constant is not enough. OpenSTA does not evaluate the latch inside an ICG,
so with case analysis 0 on ``ENA`` its clock network still carried clk_lr,
clk_sr and clk_scan to all 15,666 registers, and check_setup reported each
with several clocks. The constant on ``test_mode`` does not stop clk_scan at
the AO22 for the same check. With the arcs cut, every engine register sees
only the mode's engine clock, and every fabric register only clk_fab (clk_scan
in shift). We never hold the selected gate's enable at 1, because OpenSTA
passes no rising edge through an ICG whose enable is held high, and the flow
would leave the engine untimed.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Each SDC
sources ``/opt/signoff/sdc.tcl`` after the clocks, the case analysis and the
loads, and passes ``at_mean_arrival CLOCK`` to every port delay. Before the
tree that is a plain ``-clock``, and after it a ``-reference_pin`` on the
register nearest the mean. The clock's insertion delay therefore does not come
out of the port budget.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, max (ps)
     - Left inside (ps)
   * - Sample
     - ``sample_*``
     - clk_lr (long_range)
     - 333.33 (40%)
     - 475
   * - Sample
     - ``sample_*``
     - clk_sr (short_range)
     - 500 (40%)
     - 712.5
   * - AHB-Lite, stream
     - ``ahb_*``, ``m_axis_*``
     - clk_fab
     - 1,000
     - 940
   * - Scan (scan_shift)
     - ``scan_in*``, ``scan_out*``
     - clk_scan
     - 4,000 (40%)
     - 5,700

Every minimum delay is 0. What is left inside is the period less the outside
delay and the setup uncertainty (833.33 - 333.33 - 25 = 475 ps), for inputs to
their first register and from the last register to outputs, so every port is
registered at the pin. Every input is driven by ``BUFx4_ASAP7_75t_R``, the
clock inputs too, and every output carries 5 fF.

For comparison, a register-to-register stage on clk_lr has 833.33 - 25 - 80
(skew) = 728 ps, and the 5% late derate leaves 694 ps of library delay for
clock-to-output, logic and setup.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - Case analysis on ``test_mode`` and ``scan_en``
     - all
     - Both are static within a mode: 0 in the functional modes, 1 in shift.
   * - ``set_disable_timing`` of ``CLK`` to ``GCLK`` on the unused mux gates,
       and of the unused input of the clk_fab test mux
     - all
     - Selects the mode's engine clock and fabric clock, and stops the other
       sources at the mux (section The clock mux).
   * - ``set_max_delay 833 -ignore_clock_latency`` and ``set_false_path
       -hold`` between every ordered pair of clk_lr, clk_sr, clk_fab and
       clk_scan
     - all
     - The clocks are unrelated. Every crossing goes through a synchronizer,
       a Gray pointer, a toggle handshake or the mux's cross-coupled enables,
       so its data delay is bounded to one clk_lr period instead of being
       timed, and hold has no meaning across unrelated edges. Clock groups
       are never used, because they would drop the bound.
   * - ``set_max_delay 833 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``rst_eng_n`` and ``rst_fab_n``
     - all
     - Both resets assert asynchronously and reach only synchronizers (the
       reset synchronizers, and the mux's own in each source domain). Their
       release is bounded like a crossing.
   * - ``set_false_path`` from the sample, AHB-Lite and stream inputs, and to
       their outputs
     - scan_shift
     - With ``scan_en`` high every scanned flop loads SI, so these pins reach
       no flop that shifts, and the tester does not strobe the functional
       outputs. They carry a zero delay on clk_scan only so that the paths
       exist to be cut.

In the functional modes the scan pins keep a zero delay on clk_scan, which
the mux stops. Their paths to the SI pins and from the chains' last flops are
then crossings from or to clk_scan, and the clock-pair bound above covers
them.

The sign-off configuration names the scheme of every crossing. Synchronizers
are recognised by their flops, the ``stage`` bus of each ``sync_cell`` and
``reset_sync``, and everything else that crosses between unit registers must
be held data loaded on a synchronized toggle. Three cases are listed on their
reason alone: ``m_axis_tvalid``, and the AHB-Lite ``hreadyout`` and
``reset_pending`` flops, which ``rst_fab_n`` sets or clears asynchronously
while the synchronized fabric reset still holds their inputs at the release,
and ``scan_out`` in the functional modes.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed or later database and the flow
settings in ``flow/setup.tcl``, prints one line per check, and exits with 1 on
any failure and 2 on a missing or unreadable input. It runs in plain Python
and starts OpenROAD's Python for the database itself.

.. code-block:: text

   python3 scripts/check_floorplan.py build/flow/place/3_place.odb
   python3 scripts/check_floorplan.py build/flow/final/6_final.odb --chains

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - aspect
     - die width over height is 4 within 2%
   * - utilization
     - cells and macros (fill and decap aside) cover 50 to 58% of the core
   * - port_edges
     - clocks, ``rst_eng_n``, ``sample_*``, ``test_mode`` and the scan pins
       are on the west edge, ``ahb_*``, ``m_axis_*`` and ``rst_fab_n`` on the
       east edge, and no port is unplaced
   * - bus_order
     - every bus's pins run monotonically with the bit index
   * - macro_count
     - 8 fakeram_256x64 under ``u_buffers``, 2 fakeram7_64x21 under
       ``u_coarse_power``, 1 fakeram7_256x34 under ``u_twiddle``, 1
       fakeregfile_128x64 under ``u_fifo``
   * - macro_orientation
     - every macro is R0 or MY
   * - macro_edges
     - the 64x21 macros are against the north core edge and the others against
       the south edge, within one M4 track pitch (0.048 um), which the north
       banks need to have their pins on the tracks
   * - macro_order
     - 64x21 macros lie west of the pixel buffers, the twiddle table and the
       FIFO east of them
   * - pixel_pairs
     - from the west, the buffers pair up as MY then R0 with a channel between
       them, so that the pins face each other
   * - macro_halos
     - no standard cell row comes within the flow's ``row_halo`` of a macro
   * - scan_chains
     - the eight chains run from ``scan_in[i]`` to ``scan_out[i]`` through
       buffers and inverters, chains 0 to 6 hold only clk_eng flops and
       chain 7 only clk_fab flops, and no scan flop is left out
   * - routing_layers
     - ``signal_layers`` and ``clock_layers`` stay within M1 to M7

Utilization is planned at 54% on the final layout. At placement the tree,
hold and repair buffers that the core was sized for (7,000 at 0.09 um2, 1.5
to 2.5 points) are still missing, and after the tree repair can add a few
points, so any stage between 50 and 58% passes. A flop's domain is found by tracing its clock pin back to the
clock ports, through ICGs by their ``CLK`` pin only: clk_eng flops reach
clk_lr, clk_sr and clk_scan, clk_fab flops reach clk_fab and clk_scan. Before
the chains are stitched the scan check prints a note, and it fails only when
``--chains`` is given.
