Integration notes
=================

These notes are for the engineer who places ``courser_fft`` in the quadrant
column of the lidar SoC. The block is one flat hardened level, 420.12 x
105.03 um, with 12 SRAM macros inside, so the chip sees only its pins, its
supply straps and its views. The layout of record is run r11 (commit
72e0d57), and every figure below names the run that made it. The
views are rebuilt from each new layout. Release 1.0 (run r08) was
411.48 x 102.87 um, with the same pins, modes and constraints.

Placement and pins
------------------

The block is a 4:1 strip whose north and south edges abut the neighbouring
engines. Clock pins, the sample port, ``rst_eng_n``, ``test_mode`` and the
scan pins are on the west edge, next to the front-end clock generator and the
sample source. The AHB-Lite port, the stream port and ``rst_fab_n`` are on the
east edge, towards the fabric. Every signal pin is on M4, and bus bits rise
from south to north. :doc:`pins` lists every pin with its edge, order and
position, generated from the final database. Signals inside the block use M1
to M7, and the abstract blocks all of them over the whole outline, so the chip
routes over the block on M8 and M9 only.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Relation
     - Registers
   * - clk_lr
     - 1.2 GHz
     - front-end clock generator
     - asynchronous to clk_sr and clk_fab
     - engine in long range
   * - clk_sr
     - 800 MHz
     - front-end clock generator
     - asynchronous to clk_lr and clk_fab
     - engine in short range, and may be stopped while long range is
       selected. If it stops while short range is selected or during a
       switch, it must stay stopped until an engine reset has lasted 30
       clk_lr cycles
   * - clk_fab
     - 500 MHz
     - SoC fabric
     - asynchronous to both sample clocks
     - control, FIFO read side and stream port. It must run whenever the
       block is used, because it sequences rate changes.
   * - clk_scan
     - 100 MHz
     - tester
     - used only with ``test_mode`` high
     - every scanned flop

clk_sr and clk_scan must be low whenever they are stopped, from power-up on.
Each source of the clock mux passes a latch-based ICG that is open only while
its clock is low, so a clock held high keeps the latch's power-up value, and a
1 there holds clk_eng high through the mux's OR. The engine is then never
clocked, and the first engine request can hold the AHB-Lite bus.

clk_eng, the engine clock, is made inside the block by a glitch-free mux from
clk_lr or clk_sr. The sample source must be clocked by the selected clock,
which software reads in STATUS.RATE_SELECTED. The chip's constraints should
time the sample port to clk_lr in long range and to clk_sr in short range, as
the block's own modes do, and bound every crossing into the block as
asynchronous. The only inner names in the block's constraints are the mux's
three ICG cells and the clk_fab test mux (constraints, section The clock mux).

Ports and budgets
-----------------

Every port is registered at the pin. A budget is the part of the period that
the block leaves outside, counted from the mean clock arrival at the block's
registers. Every minimum delay is 0, inputs are timed with a ``BUFx4_ASAP7_75t_R``
driver and outputs with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside, max (ps)
   * - ``sample_valid``, ``sample_data[15:0]``, ``sample_pixel_start``,
       ``sample_pixel_id[11:0]`` in, ``sample_ready`` out
     - west
     - clk_lr (long range), clk_sr (short range)
     - 333.33 at clk_lr, 500 at clk_sr (40%)
   * - ``ahb_*``, ``m_axis_*``
     - east
     - clk_fab
     - 1,000
   * - ``scan_in[7:0]`` in, ``scan_out[7:0]`` out
     - west
     - clk_scan (shift)
     - 4,000 (40%)
   * - ``rst_eng_n``, ``rst_fab_n``
     - west, east
     - none
     - asynchronous, released within one clk_lr period (833 ps)
   * - ``test_mode``, ``scan_en``
     - west
     - none
     - static within a mode

Resets
------

``rst_eng_n`` and ``rst_fab_n`` are asynchronous, active low, and may be
asserted alone or together. Both domains reset synchronously inside, through
reset synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Domain
     - Notes
   * - ``rst_eng_n``
     - 64 ns (51 clk_sr cycles)
     - clk_lr, clk_sr, clk_eng
     - ``sample_ready`` falls by the fourth edge of the selected clock, and the
       mux returns to clk_lr while the reset lasts
   * - ``rst_fab_n``
     - 32 ns (16 clk_fab cycles)
     - clk_fab
     - ``m_axis_tvalid`` clears as the reset is asserted, and CTRL.RATE reloads
       from the reported selection at the release

The minimum lengths cover the synchronizers, a clock switch back to clk_lr
and the handshake channels (specification, section Resets). The sample source
need not be reset with the engine, because ``sample_ready`` only ever changes
on an edge of the selected clock. The stream sink should share ``rst_fab_n``.

Bring-up and rate change
------------------------

.. list-table:: Registers used here (interface, section AHB-Lite)
   :header-rows: 1

   * - Offset
     - Register
     - Fields
   * - 0x0004
     - CTRL
     - [0] ENABLE, [1] RATE (0 long range, 1 short range), [8] ABORT
   * - 0x0008
     - STATUS
     - [0] RATE_SELECTED, [1] SWITCHING, [2] ENGINE_RESET, [3] CONFIG_BUSY
   * - 0x000C
     - THRESHOLD
     - [20:0] coarse power threshold
   * - 0x0010
     - BIN_CAP
     - [6:0] most bins resolved per pixel
   * - 0x1000 + 8t, 0x1004 + 8t
     - TABLE_COS[t], TABLE_SIN[t]
     - coefficient table, t = 0 to 255

After power-up, software brings the block up as follows.

#. Release both resets. CTRL.RATE then equals the reported selection, which is
   long range after power-up.
#. Load the coefficient table: for t = 0 to 255 write TABLE_COS[t] and then
   TABLE_SIN[t] with cos and sin of 2 pi t / 1024 in Q1.16 (rounded to
   nearest). The table keeps its contents through both resets.
#. Write THRESHOLD and BIN_CAP, then CTRL.ENABLE = 1.
#. Poll STATUS until CONFIG_BUSY is 0. Samples are then accepted.

To change the rate, software runs this sequence. Both sample clocks must run
until it ends.

#. Write CTRL.RATE with the new rate. The engine takes the rest of the open
   pixel, if any, drains, and switches the mux.
#. Poll STATUS until SWITCHING reads 0. Hardware has then cleared
   CTRL.ENABLE, and RATE_SELECTED shows the new rate.
#. Move the sample source to the clock that RATE_SELECTED names.
#. Write CTRL.ENABLE = 1.

A source that stopped in mid-pixel never lets step 1 finish, so software then
writes CTRL.ABORT = 1, which aborts and counts the partial pixel. A rate
request during a switch is taken when the switch ends, and writing the rate
that is already selected does nothing (interface, section Rate change).

Power
-----

The block has one supply pin of each net, VDD and VSS, made of its M7 straps:
0.544 um wide, 10.8 um apart on each net, 39 of each, from y = 2.151 to
102.879 um (run r11; 38 of each up to 100.719 um in release 1.0). They
alternate from the west, VSS first, and
:doc:`pins` gives each one's position. The chip grid should drop onto every
strap from M8. Below M7 the grid has M5 and M6 straps at 5.4 um and the rails
on M1 and M2, and the 64x21 banks have M5 straps of their own at 1.08 um
(floorplan and clocking, section Power grid).

The static IR-drop budget is 3% of the supply on each rail inside the block.
Sign-off's power and drop analysis takes the macros' power from this model.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each (mW)
   * - fakeram_256x64 (pixel buffers)
     - 8
     - 3
   * - fakeregfile_128x64 (detection FIFO)
     - 1
     - 2
   * - fakeram7_256x34 (twiddle table)
     - 1
     - 2
   * - fakeram7_64x21 (coarse power banks)
     - 2
     - 1

Sign-off of run r11 gives 118.0 mW on the workload and a static drop of
1.08% on VDD and 1.02% on VSS, within the 3% budget, with the banks' own
straps (release 1.0: 134.2 mW, 1.52% and 1.37%). Sign-off of
run r03, without them, gave 3.41% on VDD and 3.45% on VSS at the two banks.
These figures rest on the macros' typical-only views and are estimates. The
chip's own drop down to the M7 straps comes on top.

Timing views
------------

Each timing model is one Liberty cell, ``courser_fft``, for one mode at one
corner, written by OpenSTA's ``write_timing_model`` from the extracted final
layout in a session of its own, with the clocks propagated and no driving cell
on any port. A model carries setup and hold of every timed input against its
clock pin, clock to output of every registered output, and the clock tree's
insertion to the registers. Load the model of the mode that the chip is in,
at the corner being timed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock pins with arcs
     - Ports timed
   * - long_range
     - clk_lr, clk_fab
     - sample port on clk_lr, AHB-Lite and stream on clk_fab
   * - short_range
     - clk_sr, clk_fab
     - sample port on clk_sr, AHB-Lite and stream on clk_fab
   * - scan_shift
     - clk_scan
     - ``scan_in`` and ``scan_out`` on clk_scan

.. include:: model_table.rst

The figures above are those of run r11 (commit 72e0d57). A clock pin's
insertion is its delay to the block's registers and macros. On clk_lr at SS it
runs from 39.5 ps at the clock mux's own registers, which take the clock ahead
of the mux, to 323.1 ps at the latest clock pin. The models carry no derate
(below) and no driver on the clock pin. ``make check-clock`` times the same
tree with the block's 5% derates and the ``BUFx4_ASAP7_75t_R`` driver that
the modes put on every input, and reads 355.5 ps. In long_range clk_sr
reaches only the mux's ten registers on its side, 29.1 to 33.7 ps after its
pin at SS, and the models show clk_lr's tree almost as short in the other two
modes (39.4 to 50.1 ps).
clk_fab reaches its registers 273.7 to 324.2 ps after the pin at SS, and
clk_scan 258.9 to 334.9 ps. Every arc of the models is on the rising edge.
The falling edge arrives later, up to 372.2 ps on clk_lr at SS, and no arc
uses it. Release 1.0's models (run r08, with the H-tree) gave 420.4 ps on
clk_lr at SS.

Hold at the pins is large because the port registers see the clock long after
the pin while data from the pin reach them quickly. At SS a sample input must
be held 230.6 ps after the clk_lr edge at the pin, with 63.8 ps of setup
before it. The chip's tree should therefore deliver the block's clock pins
about one insertion ahead of the registers that drive and take its ports.
Seen from registers clocked that much later, the hold requirement and the
clock to output (up to 467.5 ps on ``sample_ready`` at SS) both shrink by the
same amount, which is how the block's own budgets count.

The arcs listed under each table belong to paths that the chip should not
time as synchronous. Both resets in every mode, and the scan pins in the rate
modes, have arcs from the crossing bounds (constraints, section Exceptions),
and the chip should bound them as asynchronous, as the block's modes do. In
scan_shift the functional outputs keep clock-to-output arcs on clk_scan
although the mode cuts them as false paths. The tester does not strobe them
in shift, so the chip can leave them untimed.

The models carry no derate, because ``write_timing_model`` leaves
``set_timing_derate`` out of every arc. This was tried on the netlist and
SPEF of run r06 in long_range at SS. With the derates set to 0.5 and 1.5 the
written model did not change, while OpenSTA's own clock latency report scaled
with them. On run r11's final layout, with the mode's derates and no
driving cell, that report gives 37.5 to 339.2 ps on clk_lr at SS, which is
0.95 and 1.05 times the model's insertion. The chip's timing
must therefore apply derates of its own to the models' arcs, at least the 5%
early and late on cells and nets that the block's modes use.

The kit's clock gates pass no edge in OpenSTA when their enable is held at 1,
because a condition on their falling arc disables the plain one. In
scan_shift that leaves every gated register untimed, and the models then lack
the arcs of seven of the eight scan inputs. Sign-off drops that condition, and
so does the run-time copy of the kit's sequential views that the models are
written with.

The SRAM macros have a typical view only, which every corner reads with a 10%
derate. No port path of the r11 models starts or ends at a macro, and the
header comment of each model says so. A model of a later layout where some
port path does is marked there as an estimate, and so is its column of the
tables above. The insertion arcs still take the load of the SRAM clock pins at
the end of the tree from that view.

The hand-off SDCs are written by OpenSTA's ``write_sdc`` from the mode SDCs on
the final netlist, so they stand alone. Their clocks are ideal and every port
budget is on its plain clock, which is how the budgets read before the tree.
In the block's own timing the same budgets count from the mean clock arrival
at its registers, through a register clock pin as reference, and the
hand-off leaves that name out. The timing models carry the insertion that
this needs.

Status
------

The block is not signed off. Run r11 (commit 72e0d57) is a layout of the
RTL with the two mends since run r10, finalize's overlapped records and the
clock mux's backstop (specification, RTL freeze). The ports, registers and
modes are unchanged, and the rate restore after an engine reset takes longer
(interface, Resets).

On the layout of run r11, the sign-off command passes every check. ``make
signoff`` at commit 72e0d57 failed only on bookkeeping: two pending rows for
run r10's slew misses, under which nothing failed any more, and figures
recorded from run r10 (1,202 excepted endpoints against 1,184, and 118.0 mW
against 130.6 mW). With the rows removed, the recording run gives ``SIGNOFF
PASS courser_fft: 28 passed``, and release 1.1 (tag ``v1.1``) passed the
release run. Of the project's own checks in ``make signoff``, eight pass and
``check-clock`` fails, because clk_eng insertion at SS is 355.5 ps in
long_range and 356.0 ps in short_range against 350. Release 1.0 (commit
c2e8fff, run r08) passed the sign-off command and its release run, on the
older tree and RTL. The ports, modes and constraints are the same in both.

.. list-table::
   :header-rows: 1

   * - Item
     - Standing, run r11
   * - Setup, every mode and corner
     - passes, +15.5 ps worst (long_range, SS)
   * - Hold, every mode and corner
     - passes, +3.6 ps worst (FF)
   * - Slew and capacitance on every pin
     - pass, slew up to 309.4 ps against 320 (SS). Fanout has no limit in
       the Liberty views or the SDC, so it is not checked.
   * - Clock structure and clock-pin slew
     - pass, clock-pin slew up to 45.3 ps against 60 (TT)
   * - clk_eng insertion (own check)
     - 355.5 ps at SS against 350 (356.0 in short_range). TT (up to
       290.8 ps) and FF (up to 260.5 ps) pass, and skew is at most 53.1 ps
       against 80.
   * - DRC, LVS, routing, RTL against the netlist, equivalence, gate-level
       simulation
     - pass
   * - Static IR drop
     - passes, 1.08% at worst, an estimate (typical-only SRAM views)
   * - Power
     - 118.0 mW on the workload, an estimate (typical-only SRAM views)
   * - Timing models
     - written from the flow's extraction with the platform's rules, not
       sign-off's. They describe the layout that sign-off timed but are not
       sign-off output.
   * - Abstract, netlists, GDS
     - written from the database that sign-off checked
   * - SPEF
     - the flow's extraction of that database, not sign-off's

Views and how to rebuild them
-----------------------------

``make handoff`` writes every view into ``build/handoff/`` from the final
layout in ``build/flow/final/``. It never runs the flow, and it stops at once
if ``6_final.odb`` or ``6_final.gds`` is missing. For a new layout, name its
run as ``make handoff LAYOUT_RUN="r05 (commit ...)"``. On the r03 layout it
took 11 minutes and at most 1.6 GB. Nothing that it writes is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Written by
   * - GDS
     - ``courser_fft.gds``
     - copy of the final stage's GDS
   * - Abstract
     - ``courser_fft.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/handoff.tcl``):
       pins on their layers, obstructions on M1 to M7 over the outline
   * - Netlist, without and with supply pins
     - ``courser_fft.v``, ``courser_fft_supply.v``
     - ``write_verilog``, fillers left out
   * - Parasitics
     - ``courser_fft.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``
   * - Constraints, one per mode
     - ``sdc/MODE.sdc``
     - ``write_sdc`` (``flow/handoff_timing.tcl``)
   * - Timing models, each mode at SS, TT and FF
     - ``lib/courser_fft_MODE_CORNER.lib``
     - ``write_timing_model`` (``flow/handoff_timing.tcl``)
   * - Routed database
     - ``courser_fft.odb``
     - copy of the final stage's database
   * - Pin order
     - ``pins.csv``, ``pins.rst``, from ``pin_shapes.csv``
     - ``scripts/pin_order.py``
   * - Checksums
     - ``SHA256SUMS``
     - ``flow/handoff.sh``

The platform has one extraction rules file, so one SPEF serves SS, TT and FF
alike and the corners differ only in their cell libraries. The timing models
are written from that SPEF.

``make pins`` writes :doc:`pins` and ``doc/pins.csv`` from the last
hand-off. The generator fails, and writes nothing, if a pin is missing, not on
M4, off its edge or out of the planned order, or if a bus's bits do not rise
from south to north. The plan is that of the floorplan (floorplan and
clocking, section Pins), which the interface's edges (interface, section
Ports) agree with. Given ``tests/cases/handoff/pins_bit_swap.csv``, the r03
pins with ``sample_data[3]`` and ``sample_data[4]`` swapped, it stops with:

.. code-block:: text

   FAIL pin order: west edge, place 19 from the south: sample_data[4], planned sample_data[3]
   FAIL pin order: sample_data bits do not rise from south to north

``make model-table`` writes the tables of `Timing views`_
(``doc/model_table.rst``) from the last hand-off's nine models with
``scripts/model_table.py``. It fails, and writes nothing, if a model is
missing or has a line it cannot read, if a model has no cell ``courser_fft``,
or if a group that the mode times has no setup, hold or clock-to-output arc at
some corner. ``make check-model-table`` runs it on the models and then on a
copy of them with ``tests/cases/handoff/model_no_sample_setup.lib`` as the
long_range TT model, which must fail as follows. On the r11 models both steps
behave as expected (``make signoff`` at commit 72e0d57).

.. code-block:: text

   FAIL model table: courser_fft_long_range_tt.lib: no setup arc on any sample_* input against clk_lr

``make check-handoff`` reads the views back in the tools that will use them
(``tests/handoff/run.sh``). It fails on a missing view, on any view that does
not load, and on any warning or error in the tools' logs. Two warnings are
allowed: the tap cells have no Liberty view, and the netlist with supply pins
is linked against LEF alone.

.. list-table::
   :header-rows: 1

   * - Tool
     - What is read
     - Checked
   * - OpenROAD
     - the kit's technology LEF, the abstract, the nine models, the database
     - the abstract is a block of the database's size, 212 signal pins on M4,
       VDD and VSS on M7, obstructions on M1 to M7. Each model holds the cell
       alone, with exactly the abstract's signal pins.
   * - OpenROAD
     - the netlist with supply pins against the kit's LEF
     - links, as many instances as the database without fillers, no supply pin
       unconnected
   * - OpenSTA
     - the netlist, the SPEF, each mode's SDC and models
     - no unmatched name in the SDC, no ``source`` and no tool or build path,
       no inner name but the clock mux cells. Each model has the mode's clock
       pins and their setup, hold and clock-to-output arcs on every timed port.
   * - KLayout
     - the GDS
     - one top cell, ``courser_fft``, within the abstract's outline

On the views of run r11 every step passes, as on those of runs r03, r05, r06,
r08 and r10. The abstract, the nine models and the database load in OpenROAD,
and the netlist with supply pins links with 114,500 instances (run r11;
108,347 in release 1.0) and no open supply pin. Each SDC
reads on the final netlist, and the SPEF on it, without a warning. Each rate
mode's models have 61 arcs on the engine clock and 190 on clk_fab, and each
scan_shift model 24 on clk_scan.

The check was seen to fail on two bad inputs, each put into a copy of the r03
views. With the abstract cut to its first 1,000 lines, the LEF parser stops
(LEFPARS-1, then ODB-0292) and every OpenROAD step fails. With
``tests/cases/handoff/missing_pin.sdc`` as the long_range SDC, OpenSTA warns
``port 'sample_strobe' not found`` and the long_range step fails. The second
case runs as follows, and the first likewise with a cut abstract.

.. code-block:: text

   mkdir -p build/bad_views && cp -as $PWD/build/handoff/. build/bad_views/
   rm build/bad_views/sdc/long_range.sdc
   cp tests/cases/handoff/missing_pin.sdc build/bad_views/sdc/long_range.sdc
   tests/handoff/run.sh build/bad_views build/checks/bad_views

Clock switching test
--------------------

``make check-switch`` (``tests/clock_switch/run.sh``, seeds in
``SWITCH_SEEDS``, 1 to 4 by default) builds the whole top from the RTL in
Verilator with the kit's cell models for the clock mux cells, and runs one
simulation per seed. Each seed draws the phases of clk_lr, clk_sr and clk_fab
and the times of the rate requests. The bench streams pixels while it
switches twenty times to clk_sr and twenty times back, half of the requests in
mid-pixel and half after a pixel's last sample. It fails on any clk_eng high
or low phase under 417 ps (half the bench's clk_lr period of 834 ps), on a
clk_eng edge that no source edge made, on ``sample_ready`` rising before
ENABLE is set again, and on fewer than twenty switches each way. It also fails
on a lost or duplicated sample. A lost sample leaves its pixel short, so the
next start aborts it, and a duplicated one closes the pixel early, so a later
sample is dropped. The bench compares the PIXELS, ABORTS and DROPPED_SAMPLES
counters and every pixel's records with what it sent.

.. list-table:: Clock switching, commit 10e7704 (RTL, macro models and bench as at the RTL freeze, commit 541489e)
   :header-rows: 1

   * - Seed
     - clk_eng edges
     - Shortest phase, high and low (ps)
     - Pixels sent and received
     - Records
     - Result
   * - 1
     - 232,087
     - 417, 417
     - 79, 79
     - 158
     - pass
   * - 2
     - 235,640
     - 417, 417
     - 81, 81
     - 162
     - pass
   * - 3
     - 245,993
     - 417, 417
     - 87, 87
     - 174
     - pass
   * - 4
     - 237,084
     - 417, 417
     - 81, 81
     - 162
     - pass

``make check-switch-netlist`` runs the same bench on the routed netlist,
``build/flow/final/courser_fft.v`` by default (``SWITCH_NETLIST``, seeds in
``SWITCH_NETLIST_SEEDS``, 1 to 4 by default). Another run's netlist is given
on the command line:

.. code-block:: text

   make check-switch-netlist SWITCH_NETLIST=path/to/courser_fft.v SWITCH_NETLIST_SEEDS=1

The simulation has no delays. The L and SL cells are mapped onto the kit's RVT
models, as in the scan shift test, and the SRAMs use the project's own models.
Flops and clock gates come from ``tests/clock_switch/sequential_cells.v``,
which has the kit's functions but updates on the clock edge. The kit's own
sequential models are built from UDP tables that Verilator updates at once,
so a bit passed through a whole shift register on one edge. Every flop and
SRAM word starts random, as in the RTL run. The bench reads clk_eng by name.
The flat netlist keeps that net at the output of the mux's OR gate, and the
script fails if it is missing.

On the netlist the test shows that the mux, its synchronizers, the engine
reset and the whole datapath behave as the RTL does through forty switches.
It cannot show the following:

- Timing of any kind, such as the delays inside the mux, the clock tree's
  insertion and skew, setup and hold, or the settling of the synchronizers.
  These rest on static timing alone.
- clk_eng at the flops. The bench watches the root of the tree, and without
  delays every buffer passes the same waveform.
- The units' assertions, which the netlist does not contain. Only the bench's
  own checks act.
- The scan path, because ``test_mode`` and ``scan_en`` are held low. The scan
  shift test covers it.

.. list-table:: Clock switching on the final netlist of run r11 (commit 72e0d57), from ``make signoff``
   :header-rows: 1

   * - Seed
     - clk_eng edges
     - Shortest phase, high and low (ps)
     - Pixels sent and received
     - Records
     - Run time (s)
     - Result
   * - 1
     - 235,716
     - 417, 417
     - 83, 83
     - 166
     - 27
     - pass
   * - 2
     - 228,855
     - 417, 417
     - 80, 80
     - 160
     - 25
     - pass
   * - 3
     - 240,865
     - 417, 417
     - 86, 86
     - 172
     - 26
     - pass
   * - 4
     - 224,106
     - 417, 417
     - 77, 77
     - 154
     - 25
     - pass

Every figure equals that of the RTL run of the same commit with the same seed,
which ``make signoff`` also runs, as it did on the final netlists of runs r05,
r06 and r08. The RTL table further up is of the RTL and bench at the freeze
(commit 10e7704), so its figures differ from these. The Verilator build of the netlist takes a few minutes and is
skipped when the netlist has not changed.

The check was seen to fail on a copy of run r05's final netlist in which the
tie cell on the SE pin of the clk_lr gate (``u_clock_mux.u_gate_lr_7846``) was
made a TIEHI, so the gate never closes. Seed 1 reported clk_eng low phases
down to 1 ps and 44,359 source changes each way, received the records of 44
of 46 pixels and ended in FAIL. It also fails on a netlist cut short (syntax error in the
build), on a netlist without the net clk_eng, and on a seed stopped by its
time limit (``SECONDS_PER_SEED``, 3,600 s by default).

On the RTL the target also runs an engine reset case on the clock mux alone
(``tests/clock_switch/mux_reset_tb.sv``), with its synchronizers and the
kit's cell models and no delays. The bench raises ``select_sr`` and lets
``rst_eng_n`` fall at twelve offsets from the clk_lr edge on which the
request to clk_sr rises, from 1,650 ps before that edge to 820 ps after it.
The request still rises when the reset falls up to two clk_lr cycles ahead.
For every offset clk_sr is restarted at 50 phases, 25 ps apart, measured from
the request edge to the next clk_sr rising edge, and one more trial uses a
phase of 840 ps with the reset 14 ps ahead. While clk_sr runs, ``sr_enable``
must only fall through its own flop on a clk_sr edge, so the case fails when
the backstop clears a high ``sr_enable`` between clk_sr edges. The clk_sr
gate's latch could then close while its enable changes, which a simulation
without delays cannot show as a short clk_eng pulse. The case also fails on
a clk_eng phase under 417 ps, on a clk_eng edge that no source edge made, and
when the mux is not back on clk_lr 64 ns after ``rst_eng_n`` falls. Four
more trials stop clk_sr, twice while it is selected and twice during a
switch to it, and the backstop must then return the mux to clk_lr within the
same 64 ns. A clk_sr stopped while selected is outside the clock table
above, but the backstop is meant to cover it. The netlist run skips the case
because the flat netlist has no clock_mux module, and says so in its output.

The case ends with 1,200 stale request trials. In each, clk_sr stops one to
four clk_sr edges after the request rises, so the request is left in the
clk_sr synchronizer while clk_lr is still selected. The reset is then
released with ``select_sr`` low, and clk_sr restarts at 50 phases, 25 ps
apart, in each of six clk_sr cycles. These run from just after the release
to 10 ns after the backstop ends on the 30th clk_lr edge, and in two of
them the backstop still sees two and one clk_sr edges. A trial fails when
``sr_enable`` rises with no request pending, when both gates are enabled at
once, on a clk_eng phase under 417 ps, and when the mux does not end on
clk_lr.

The case was seen to fail on the mux with 15 backstop stages (185 of the 600
sweep trials and the 840 ps trial, where the backstop acts 4 ps after a clk_sr
edge) and on a copy whose backstop never acts (the four stopped-clk_sr
trials). On the mux whose backstop releases ``sr_enable`` on the second
clk_sr edge (commit 9e9aae7), 796 stale request trials fail. These are all
those in which the backstop sees at most one clk_sr edge, except the four
whose second clk_sr edge falls on the clk_lr edge that ends the backstop.
Both gates are then enabled for 1,250 to 2,497 ps, and clk_eng has low phases
down to 4 ps.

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

Known weaknesses
----------------

- Static IR drop and power rest on typical-only SRAM views.
- clk_eng insertion is 355.5 ps at SS against the specification's 350 ps (run r11;
  451.6 ps in release 1.0). The models carry it, so the chip's clock tree
  must allow for it.
- The timing models carry none of the block's derates (see `Timing views`_).
- The timing models hold scalar setup and hold values, so they do not follow
  the slew at the chip's input pins, and they come from the flow's
  extraction, not sign-off's.
- The hand-off SDCs have ideal clocks. Read on the final netlist with the
  clocks propagated, they charge the insertion to the port budgets, which the
  block's own timing does not.
- The abstract's obstructions cover the pins' own M4 shapes. No chip-level
  route on this abstract has been tried.
- The GDS has no layout for the four SRAM masters, which the kit ships as
  abstracts only.
- The clock switching test on the netlist has no delays, so the mux's timing
  in the layout is covered by static timing alone.
