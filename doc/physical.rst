Floorplan and clocking
======================

The block is a 4:1 strip, 406.08 um wide and 101.52 um tall, with its long
north and south edges against the neighbouring engines. Data flows from west to
east: samples, clocks and scan enter on the west edge, the pixel buffers sit in
the middle of the south edge, and the detection FIFO, control and the stream
port are at the east end. The flow that builds it is in ``flow/`` and is run by
``make`` (see `Running the flow`_).

Outline
-------

The outline is sized from the first synthesis of the full RTL, after the scan
swap, so that standard cells and macros fill 54% of the core on the final
layout. The cells that the clock tree, hold repair and timing repair will add
are counted in from the start.

.. list-table:: Sizing from the first synthesis (LANE_GROUPS = 2)
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Standard cells after the scan swap
     - 94,736
     - 14,080
   * - Macros
     - 12
     - 6,397
   * - Tree, hold and repair buffers (estimate)
     - 7,000
     - 630
   * - Core at 54%
     -
     - 39,088

The die is exactly 4:1 and adds a margin of 2.16 um on every side of the
core, which puts the core's lower edge on both the row grid and the M4 track
grid, so the south macros' pins land on tracks. With whole rows (0.27 um) and
sites (0.054 um) the core is 401.76 x 97.2 um. The planned 322 x 81 um assumed
about 50,000 cells. The RTL synthesizes to nearly twice that, mostly in the
coarse FFT (24,100 cells), the zoom groups (18,800 each) and finalize
(12,200), so the strip grew with it.

Macros
------

Every fakeram has all its pins on its west edge in M4 when placed R0. We
therefore keep each macro in R0 or MY, flush with a core edge, and face pins
into a channel that holds the read-data registers and the hold buffers of
each input. The flow finds the macros by master name and orders the pixel
buffers by their index, so buffer 0 is the westmost.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - x (um)
   * - Pixel buffers 0 to 7 (fakeram_256x64)
     - south edge, four pairs
     - MY, R0 in each pair
     - 55.0 to 235.0
   * - Coarse power banks 0 and 1 (fakeram7_64x21)
     - north edge
     - MY, R0
     - 24.0 to 41.0
   * - Twiddle table (fakeram7_256x34)
     - south edge
     - R0
     - 247.0
   * - Detection FIFO (fakeregfile_128x64)
     - south edge
     - R0
     - 271.9

The four pixel pairs divide 55 to 235 um evenly, so each pair is 45 um wide
and its two macros leave an 11.56 um pin channel between them. Neighbouring
pairs abut back to back, where neither macro has pins. The bank pair leaves a
6 um channel, the twiddle table has 12 um to its west for its pins, and the
FIFO 16 um. Rows stop 2 um short of every macro. The north banks cannot sit
both flush and on the M4 track grid, because no whole number of rows fits a
macro of 11.2 um between the two grids. They are flush, and their pins lie
16 nm off the tracks.

The floorplan stage stops if a macro is missing, turned, off its edge, outside
the core or overlapping another, or if the pixel buffers are out of index
order.

Pins
----

Each edge list runs from south to north and is spread evenly over the edge,
4 um clear of the corners, on M4.

.. list-table::
   :header-rows: 1

   * - Edge
     - From south to north
   * - West
     - ``sample_valid``, ``sample_ready``, ``sample_pixel_start``,
       ``sample_pixel_id[0..11]``, ``sample_data[0..15]``, ``rst_eng_n``,
       ``clk_lr``, ``clk_sr``, ``clk_fab``, ``clk_scan``, ``test_mode``,
       ``scan_en``, then ``scan_in[i]`` and ``scan_out[i]`` for i = 0 to 7
   * - East
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``,
       ``m_axis_tdata[0..63]``, ``rst_fab_n``, ``ahb_hsel``, ``ahb_hready``,
       ``ahb_hwrite``, ``ahb_htrans``, ``ahb_hsize``, ``ahb_haddr``,
       ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``

The sample port is in the south half, towards the pixel buffers, and the
clocks are at mid height beside the clock mux, each with a free slot on
either side. Scan pins are in the north third, in chain order from south to
north, beside the bands that the chains cover. On the east edge the stream
port is low, near the FIFO, and AHB-Lite is above it.

Power grid
----------

The grid is the platform's ASAP7 grid with one more layer of straps on M7,
which are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Notes
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - also over the macros, where it meets their M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     -
   * - M7
     - vertical
     - 0.544
     - 10.8
     - block supply pins

The M6 to M7 vias use a cut pitch of 0.078 um. pdngen's default array puts
the V6 cuts 34 nm apart, and the kit's DRC deck wants 45 nm. The floorplan
stage stops if any supply pin is on no net, and ``check_power_grid`` proves
each net in one piece. The static drop has not been analysed yet. The macro
powers are 3 mW for each 256x64, 2 mW for the 128x64 and the 256x34 and
1 mW for each 64x21, and the limit is 3% per rail.

Taps are the platform's TAPCELL, every 25 um and at both ends of every row
segment, so the short rows in the pin channels have taps at their ends.

Scan chains
-----------

After the floorplan is made, every DFFHQNx\ *n* becomes an SDFHx\ *n* of the
same drive and threshold. SDFH has only QN, which is the inverse of the
selected D or SI, exactly like the QN of the flop that it replaces, so D, CLK
and QN move across unchanged and SE goes to ``scan_en``. The flops that stay
out are the synchronizer and reset synchronizer stages, the clock mux's own
flops (both listed by name pattern in ``flow/scan_exclude.txt``) and the
flops with an asynchronous clear, which have no scan twin. Since no
synchronizer is on a chain, no chain can end on one.

After a first, coarse global placement the flops are stitched by location.
Chains 0 to 6 take the clk_eng flops in seven bands of equal count from south
to north, and chain 7 takes the clk_fab flops. Within a band the chain runs
east in one strip and back west in the next, so both its ends are near the
west edge. Each link goes from QN to the next SI, so the data inverts at every
flop: a chain of n flops delivers the complement of what was shifted in
whenever n is odd. ``build/flow/reports/scan_chains.txt`` lists every chain in
order.

.. list-table:: Chains on the first placement
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - clk_eng
     - 2,164 or 2,165
   * - 7
     - clk_fab
     - 439

The enable reaches the 15,589 SE pins through two levels of buffers, one for
every 24 flops along a chain, which the flow builds before timing-driven
placement.

Clock tree plan
---------------

clk_eng leaves the glitch-free mux near the clock pins and must reach every
engine register within 350 ps of insertion and 80 ps of skew at every corner
in both rate modes. The insertion is split as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ps)
   * - Clock pin through the mux to its output
     - 90
   * - Trunk, east to about x = 260 um on upper metal at double width and
       spacing
     - 130
   * - Below each tap, the group clock gates included
     - 110

Clock buffers are strong SLVT cells (BUFx12f to BUFx24), and clock wires are
estimated with M5's resistance rather than the platform's average. The SRAM
clock pins are taken off the net before the tree is built and joined to the
nearest leaf of the register tree afterwards, because the tree builder would
otherwise clock them on a macro tree of their own, well ahead of the flops.
clk_fab enters on the west edge and runs east to its registers with no
insertion target.

The first trial used the stock tree builder on the first placement. Skew is
close to the target, but the insertion is almost twice the budget.

.. list-table:: Trial tree, clk_eng in long range (ps)
   :header-rows: 1

   * - Corner
     - Pins to mux
     - Trunk
     - Below a tap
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

Short range differs by 2 ps or less. Here a tap is the highest tree node whose
sinks all lie within 60 um, so the trunk is what crosses the strip. Two
causes stand out. The builder treats each clock gate (the mux's ICGs, the two
group gates and the seven FFT stage gates) like a macro and adds delay buffers
to balance them against the registers of the same net, 7 of them ahead of
the mux on clk_lr and 37 on clk_eng. Its generic tree also crosses the
strip in several levels where the plan has one wide trunk. The next tree will
be built with ``-no_insertion_delay``, a placed trunk on M6 and M7 with taps
every 60 um, and the gated nets listed with the tap nets.

First placement
---------------

On the first placement (timing-driven, with electrical repair and a capped
setup repair) long range at SS misses by 52 ps, with a total of -2,037 ps
over 118 endpoints. The worst paths end in the coarse FFT's twiddle
multipliers (``u_twiddle32``, ``u_twiddle128``) and in the Goertzel state
registers of the zoom lanes. Utilization is 54% with 106,138 instances, of
which 8,406 are repair buffers. A global route finds no overflow, with M2 the
busiest layer at 35%.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Stages
     - Database
   * - ``make synth``
     - Synthesis at SS
     - ``build/flow/synth/courser_fft.v``
   * - ``make floorplan``
     - Scan swap, outline, macros, pins, taps, grid
     - ``build/flow/floorplan/2_floorplan.odb``
   * - ``make ci-flow``
     - Through global placement with the chains stitched, then the checks
     - ``build/flow/place/3_1_global_place.odb``
   * - ``make place``
     - Timing-driven placement, repair, legal placement
     - ``build/flow/place/3_place.odb``
   * - ``make cts``
     - Trial clock tree and its reports
     - ``build/flow/cts/4_cts.odb``

A stage runs again only when the content of one of its inputs has changed:
its scripts, the settings, the constraints, and the previous stage's output.
The hash of those is kept in ``build/flow/STAGE.stamp``. Reports are in
``build/flow/reports/``. ``make ci-flow`` fails on an unconstrained endpoint,
an unclocked register, a timing loop or a constraint that matches nothing,
and the floorplan stage fails on an illegal macro placement or a supply pin on
no net. Every openroad run uses four threads.
