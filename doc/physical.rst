Floorplan and clocking
======================

The block is a 4:1 strip, 411.48 um wide and 102.87 um tall, with its long
north and south edges against the neighbouring engines. Data flows from west to
east: samples, clocks and scan enter on the west edge, the pixel buffers sit in
the middle of the south edge, and the detection FIFO, control and the stream
port are at the east end. The flow that builds it is in ``flow/`` and is run by
``make`` (see `Running the flow`_). Every figure below names the run it comes
from. Run r02 is the flow on the RTL with the pipelined coarse FFT and Goertzel
lanes, from synthesis to the clock tree, and run r03 routes that tree and
streams the final layout. Run r05 is the second pass from synthesis, on the
outline and grid described here, and run r06 repeats it with the ECO stage in
the chain. Run r07 builds the scan-enable leaves again at the tree stage, and
run r08, on r07's routed layout, repairs hold with buffers and setup by
sizing in the ECO stage. r08 passes the sign-off command and is release
1.0, with clk_eng insertion still over its limit. Run r09 takes the RTL
with the flag rule on the last segment and the spine tree from synthesis
through routing, on a die of 419.04 x 104.76 um, and run r10 carries r09's
route through the ECO stage, the threshold-swap stage, the final stage and
sign-off. Run r11 is the layout of record. It takes the RTL with finalize's
overlapped records and the mended clock mux from synthesis to sign-off, on a
die of 420.12 x 105.03 um, with the tree's leaves bounded to 40 um, a leaf
buffer for each SRAM clock pin and a 15% slew margin in the repairs before
detailed routing. Figures for the outline below are r05's to r08's unless
they name a later run.

Outline
-------

The outline is sized from the synthesis of the full RTL, after the scan swap,
so that standard cells and macros fill 54% of the core on the final layout.
The cells that the clock tree, hold repair and timing repair will add are
counted in from the start, at the area that run r03 added (1,311 um2, against
630 um2 planned before it).

.. list-table:: Sizing from synthesis, run r05 (LANE_GROUPS = 2)
   :header-rows: 1

   * - Item
     - Count
     - Area (um2)
   * - Standard cells after the scan swap
     - 93,526
     - 14,000
   * - Macros
     - 12
     - 6,397
   * - Tree, hold and repair buffers (from run r03)
     - 14,600 at 0.09 um2
     - 1,314
   * - Core at 54%
     -
     - 40,207

The die is exactly 4:1 and adds a margin of 2.16 um on every side of the
core, which puts the core's lower edge on both the row grid and the M4 track
grid, so the south macros' pins land on tracks. With whole rows (0.27 um) and
sites (0.054 um) the core is 407.16 x 98.55 um and the die 411.48 x 102.87
um, 42,329 um2 against the goal of 42,500 um2 at RTL freeze. The planned 322 x
81 um assumed about 50,000 cells. The RTL synthesizes to nearly twice that,
mostly in the coarse FFT (22,796 cells), the zoom groups (19,000 each) and
finalize (12,100), so the strip grew with it. Synthesis maps the FFT delay
lines to flops before the generic passes (``memory_map``), so that every
register of the RTL stays one flop and pairs with it in the equivalence
check. ``scripts/check_floorplan.py`` accepts 53 to 55% on the final layout,
and adds the planned area of the tree and repair cells on a placed database.

Macros
------

Every fakeram has all its pins on its west edge in M4 when placed R0. We
therefore keep each macro in R0 or MY, against a core edge, and face pins into
a channel that holds the read-data registers and the hold buffers of each
input. The flow finds the macros by master name and orders the pixel buffers
by their index, so buffer 0 is the westmost.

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
FIFO 16 um. Rows stop 2 um short of every macro.

The north banks cannot be flush with the core edge and have their pins on the
M4 tracks at the same time. Their clock pin is 0.244 um below their top edge,
and the M4 tracks (0.012 um plus multiples of 0.048) never meet a whole number
of rows (0.27 um) less that distance, because every multiple of 0.27 leaves a
remainder of a multiple of 0.006 and the tracks would need 0.016. The banks
therefore sit 0.032 um below the core edge, so that every pin is on a track.
A trial route of the first placement (run r01) had them flush, and the
detailed router stopped with DRT-0255 at two of their pins after 30 minutes.

The floorplan stage stops if a macro is missing, turned, more than a row off
its edge, outside the core or overlapping another, or if the pixel buffers are
out of index order.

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
each net in one piece. The macro powers are 3 mW for each 256x64, 2 mW for
the 128x64 and the 256x34 and 1 mW for each 64x21, and the limit is 3% per
rail. The 64x21 banks are 5.51 um wide, so at the core pitch of 5.4 um their
fourteen M4 supply bars meet a single M5 strap of each net, and sign-off's
static analysis of run r03 gave 3.41% on VDD and 3.45% on VSS there, with the
worst standard cell at 2.1%. The banks therefore have a macro grid of their
own, with M5 straps of both nets at a pitch of 1.08 um (five of each net
across a bank), tied to the M4 bars below and to the core's M6 straps above.
On the layouts of runs r06 and r08 sign-off gives 1.52% on VDD and 1.37% on VSS (r05:
1.51% and 1.36%), at their worst at a clock buffer at (125.3, 18.1) um
between the pixel buffers. On run r11's layout it gives 1.08% on VDD, at a
clock tap at (237.9, 27.8) um, and 1.02% on VSS.
The drop rests on the typical-only SRAM views and is an estimate.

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

.. list-table:: Chains, run r02
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
   * - 0 to 6
     - clk_eng
     - 2,198 or 2,199
   * - 7
     - clk_fab
     - 439

The enable reaches the SE pins through a tree that the global placement
stage builds right after stitching (``flow/electrical.tcl``). Its lowest level
is one buffer for every 24 flops along a chain, ``scan_enable_buffer_0_I``
driving ``scan_enable_0_I`` (a cell and a wire of the same name are rejected
by the Yosys that reads the final netlist). Above them, a buffer at the
scan_en port drives a spine of one BUFx12f per column, and leaf BUFx6f
buffers of at most 16 loads each, grouped by place, take the lower buffers
and the clock-gate test enables. In run r05 that is 8 spine and 73 leaf
buffers for 829 loads. Because scan_en is a constant in every mode, timing
repair never sees the slew of this network, so it has to be right as built.
The tree is grouped on the coarse placement that orders the chains, and the
global placement that follows moves loads apart. In run r06 two leaves drove
loads about 300 um apart, and 28 pins at their ends exceeded the slew limit
at SS (0.416 ns). The tree stage therefore builds the leaves again on the
final placement. Every lower buffer whose loads spread over 80 um goes, and
every pin below the leaves, clock-gate test enables included, is grouped by
place under new leaves of at most 16 loads, each fed by the nearest spine.
In run r07 that gave 128 leaves for 1,233 pins, with 235 ps of slew at SS at
worst on the placement's estimate, and sign-off found no scan-enable pin over
the limit. In run r03 the upper level had been grouped in chain order, each
of its nets crossed the strip, and sign-off found 528 pins over the slew
limit, 3.05 ns at worst.

The same stage buffers each clock port that meets more than one pin with a
BUFx12f at the port, and the clock mux's own registers (23 on clk_lr and 7
on clk_sr) get a BUFx4f beside them, so that no register hangs on a port
net.

Clock tree
----------

clk_eng leaves the glitch-free mux near the clock pins and must reach every
engine register within 350 ps of insertion and 80 ps of skew at every corner
in both rate modes. The plan splits the insertion into at most 90 ps from the
pins through the mux, 130 ps of trunk and 110 ps below each tap, where the
group clock gates are one of the tree levels.

Stage budget
~~~~~~~~~~~~

Insertion is set by the latest sink, so the budget follows that sink's path
stage by stage. At SS a strong SLVT clock buffer or gate with a clean input
and 20 to 60 fF of load takes 22 to 35 ps. The latest sinks lie at the east
end of the strip, about 400 um of wire from the mux, and with repeaters every
100 um on M6 that wire costs about 19 ps per 100 um in the spine and 8 to 13
ps in each shorter net below it, about 88 ps in all. The mux's two cells and
the port's drive take about 52 ps. That leaves about 210 ps for the cells
below the mux, which is seven cells at 30 ps, so the path can hold the mux
and seven cells: four spine repeaters, a drop, a tap or gate and a leaf
buffer. The path of run r09 has exactly that and reads 357.2 ps on the tree
stage's estimate, 7 ps of it over the budget in the cells alone (table
below). The latest sink at SS on run r11's final layout has the same cells
and reads 355.5 ps extracted. The committed tree of run r08 had eleven cells
on this path, nine of them below the mux at 21 to 38 ps each, with a padding
buffer and the tree builder's two levels below a gate (clock attempts run
record, attempt 4).

.. list-table:: Latest sink at SS, long range, run r09 after the tree (estimated wires on M6)
   :header-rows: 1

   * - Stage
     - Cell
     - Cell (ps)
     - Wire after it (um)
     - Wire (ps)
   * - Clock pin to the mux output
     - ICGx4, OR3x4
     - 52.3
     -
     -
   * - Spine repeater 0 to 3
     - BUFx16f
     - 21.7, 29.3, 29.5, 29.3
     - 100, 99, 99, 32
     - 18.3, 18.6, 19.0, 9.5
   * - Drop of region 6
     - BUFx24
     - 32.9
     - 40
     - 12.7
   * - Group gate
     - ICGx8DC
     - 43.7
     - 19
     - 7.2
   * - Leaf buffer
     - BUFx16f
     - 30.3
     - 14
     - 2.3
   * - Total (357.2)
     - 9 cells
     - 269.0
     - 405
     - 88.0

Wire
~~~~

.. list-table:: Clock wire, per 100 um
   :header-rows: 1

   * - Wire
     - Resistance (ohm)
     - Capacitance (fF)
   * - M5, as the flow estimates every clock net
     - 1930
     - 17.2
   * - M6
     - 1186
     - 17.6
   * - M6 wide rule (0.16 um)
     - 237
     - about 20
   * - M4 wide rule (0.12 um)
     - 406
     - about 21

A wide wire's resistance is the platform's figure for its layer scaled by
the width. Its capacitance is our estimate from the coupling and ground terms of the
kit's extraction rules at the wide-wire spacing, since the rules hold only
the minimum width.

.. list-table:: Repeated line at SS: one buffer and its wire to the next buffer, ps (ps per 100 um)
   :header-rows: 1

   * - Buffer
     - M5, 100 um
     - M6, 150 um
     - M6 wide, 200 um
   * - BUFx12f
     - 40.6 (40.6)
     - 49.7 (33.1)
     - 42.7 (21.4)
   * - BUFx16f
     - 43.0 (43.0)
     - 51.7 (34.5)
     - 42.3 (21.2)
   * - BUFx24
     - 47.8 (47.8)
     - 56.6 (37.7)
     - 44.8 (22.4)

On M5 and M6 each column gives the fastest spacing between 50 and 300 um
(``scripts/repeater_study.py``, which prints the whole sweep), where the
slew at the next input is 60 ps on M5 and 80 ps on M6. Longer thin wires are
slower per um, and their slew grows quickly (113 ps after 150 um of M5). The
wide wire is faster still at 300 um (19.4 ps per 100 um for BUFx16f, with 84
ps of slew).

For 400 um this gives at least 162 ps on M5 and 133 ps on M6 for the bare
line. The kit's extraction rules hold one width per layer, so a wide wire is
extracted with the resistance of a thin one and only its wider spacing
shows, as about 31% less capacitance (clock attempts run record). The
router keeps the trunk's non-default rule, but with the clock layers of M4
to M7 it put the trunk on M4. The flow therefore gives the global router
the clock layers M6 and M7 (``set_routing_layers -clock M6-M7``), which it
applies to every clock net that drives buffers and gates; the leaf nets,
which drive registers, keep the signal layers. The tree stage estimates
every clock wire on M6 (``set_wire_rc -clock -layer M6``), where the nets
that carry most of the insertion will route.

Construction
~~~~~~~~~~~~

``flow/cts.tcl`` builds the tree in these steps.

#. The mux's ICGs and OR, which the RTL instantiates as RVT x2 cells, become
   ``ICGx4_ASAP7_75t_SL`` and ``OR3x4_ASAP7_75t_SL`` and are placed at the
   clock pins. Each gate takes its clock straight from the port, and the
   BUFx12f port buffer that global placement put in is left to the mux's own
   registers; that took 9.5 ps off the tree stage's figure in run r09. The
   clk_fab test mux becomes the SLVT AO22 and gets a BUFx24 root buffer
   beside it, and BUFx24 repeaters every 100 um carry clk_fab to the
   centroid of its registers, where the tree builder builds its tree. Every
   other clock gate becomes SLVT too.
#. The SRAM clock pins are taken off their nets, so that they do not join a
   tree of their own.
#. The core is cut into 8 columns and 2 rows, 16 regions of about 52 x 50 um.
   Four BUFx16f repeaters 100 um apart carry clk_eng east from the mux along
   the middle of the strip, and a BUFx24 drop on the spine at the centre of
   each column feeds one row of that column. The trunk nets take the
   non-default rule ``clock_trunk``: 0.12 um on M4 and M5 and 0.16 um on M6
   and M7 at the wide-wire spacing of 0.072 um. A drop placed among its
   loads instead of on the spine hangs its input wire on the spine, and made
   the spine's stages 65 ps per 100 um in place of 47.
#. In every region the ungated sinks hang on BUFx24 tap buffers at their
   centroid, one for every 400 sinks at most (a larger set is halved across
   its longer side). Each clock gate gets a copy in every region where it has
   at least 16 flops, with the same enable and test enable, on the same drop
   as the taps; its fewer flops elsewhere join the copy in the nearest
   region. A gate or copy with more than 100 flops is ``ICGx8DC_ASAP7_75t_SL``.
#. The leaves of the scan-enable tree are built again on this placement,
   with the gates and their copies among their loads (section Scan chains).
#. Each tap and gate drives BUFx16f leaf buffers directly, one for every
   group of at most 32 sinks cut by place, and each group is cut again
   until its sinks span at most 40 um (half perimeter), so every register
   has two cells between it and its drop, a tap or gate and a leaf buffer.
   A gate whose sinks fit one group drives them itself. The tree builder's
   trees put a level of their own between the tap and the leaves. In run
   r10 a leaf of 31 sinks without the span bound, with an SRAM clock pin
   33 um away, read 61.7 ps of clock slew at TT against 60.
#. An SRAM clock pin whose nearest register leaf is a BUFx16f leaf buffer
   gets a BUFx16f leaf of its own beside it, on the tap or gate that drives
   that leaf, so it stays at the depth of its flops. A pin whose nearest
   flops hang on a gate directly joins that gate's net. In run r11 each of
   the 12 SRAM clock pins on clk_eng got a leaf of its own. The FIFO's
   clk_fab read clock joins the nearest leaf of the clk_fab tree.
#. The west columns are earlier than the east ones by their share of the
   spine. Their taps get BUFx2 padding in front of their inputs until their
   latest sink is within 30 ps of the latest sink behind an unpadded tap,
   with the target taken afresh in every round, so no pad lies on the latest
   path.

In run r09 the tree has 76 taps, 280 padding buffers, 739 leaf buffers and
1,115 buffers and gates below the mux for 16,372 sinks. In run r11, with
the span bound and the SRAM leaves, it has 78 taps, 331 padding buffers and
804 leaf buffers, 1,245 buffers and gates below the mux for 16,470 sinks.

.. list-table:: clk_eng after the tree and repair, run r09, estimated wires (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Pins to mux
     - Trunk
     - Below a tap
     - Insertion
     - Skew
   * - long_range
     - SS
     - 52.3
     - 225.9
     - 86.1
     - 357.2
     - 48.1
   * - long_range
     - TT
     - 38.0
     - 189.7
     - 68.3
     - 286.6
     - 47.5
   * - long_range
     - FF
     - 30.4
     - 173.2
     - 60.4
     - 252.0
     - 53.6
   * - short_range
     - SS
     - 52.2
     - 225.9
     - 86.1
     - 357.0
     - 48.1
   * - short_range
     - TT
     - 38.0
     - 189.7
     - 68.3
     - 286.6
     - 47.5
   * - short_range
     - FF
     - 30.6
     - 173.2
     - 60.4
     - 252.1
     - 53.6
   * - Budget
     -
     - 90
     - 130
     - 110
     - 350
     - 80

The trunk is the mux output to the first padding buffer or the tap input,
and below a tap runs from the tap input to a sink. The maxima need not lie on
one path. The trunk's maximum is the east taps' spine and drop, over its 130
ps share, and the part below a tap is well under its 110 ps, since a tap or
gate and a leaf buffer are all that is left there. ``flow/clock_report.tcl`` writes these tables, with the latest sink's
path at each corner, to ``build/flow/reports/cts_MODE.txt``.

TT and FF meet 350 ps in both modes, and SS misses it by 7 ps on the
estimate. On the routed database of run r09, before the ECO,
``make check-clock`` reads 358.0 ps at SS, 291.7 ps at TT and 260.1 ps at FF
in long range (358.4 ps at SS in short range), with skew of 49.8 to 65.0
ps, so the tree stage's estimate on M6 predicts the extracted figure within
1 ps. Global routing took the wide rule off one spine segment for
congestion, and that segment's wire reads 26.1 ps against 19.0 estimated.
In run r11 the tree stage estimates 360.5 ps at SS with 60.6 ps of skew,
and the routed database, where global routing kept the wide rule on every
trunk net, reads 353.2 ps. The item stays open in ``signoff/pending``. The
earlier trees are recorded in the clock attempts run record: the spine of
run r03 (458.8 ps at SS on the M5 estimate), the H-tree of runs r05 to r08
(453.8 ps on the M5 estimate, 411.4 ps on the M6 estimate, and 451.6 ps
extracted in run r08), and the steps of attempt 4.

Timing
------

After the tree, the SDC is read again with ``::clock_tree_built`` set to 1, so
that the clocks are propagated and every port budget gets its reference pin.
Setup is then repaired at SS and hold at FF in one session, with the SRAMs'
typical views in both corners and a hold margin of 10 ps. Such a two-corner
session misses hold that a session with the fast corner alone finds (-4.4 ps
on AHB-Lite input paths in the first tree run of r05), so hold is repaired
once more in each of the three modes in a session of its own at FF
(``flow/hold.tcl``). The scan_shift session also repairs the links of the
chains, whose SI pins the functional modes leave untimed. Every flow session
reads the kit's sequential views without the clock-gate condition that
leaves gated registers untimed when SE is held at 1, as sign-off does. After
global routing, setup and hold are repaired once more in long_range with the
routed parasitics.

The reports (``flow/timing_reports.sh``, ``build/flow/reports/STAGE_timing_summary.txt``)
time each mode at each corner in a session of its own, as sign-off does.
Placement and the tree use estimated wires, the global route its own
parasitics, and the final layout the flow's extraction with the platform's
rules (``extract_parasitics``), which is not sign-off's.

.. list-table:: Timing by stage, run r11, worst slack (ps, failing endpoints in parentheses)
   :header-rows: 1

   * - Stage
     - Mode
     - Setup (SS)
     - Hold (FF)
   * - Tree and repair
     - long_range
     - +0.3
     - +10.0
   * - Tree and repair
     - short_range
     - +258.8
     - +10.0
   * - Tree and repair
     - scan_shift
     - +556.3
     - +10.0; +9.3 at TT
   * - Routed, before the ECO
     - long_range
     - +12.2
     - -0.2 (1)
   * - Routed, before the ECO
     - short_range
     - +281.2
     - -0.2 (1)
   * - Routed, before the ECO
     - scan_shift
     - +590.3
     - -9.5 (4); -15.6 (1) at SS
   * - Final layout, after the ECO and the swaps
     - long_range
     - +15.5
     - +3.6
   * - Final layout, after the ECO and the swaps
     - short_range
     - +284.8
     - +3.6
   * - Final layout, after the ECO and the swaps
     - scan_shift
     - +590.7
     - +3.6

The tree stage estimates wires, the routed layout is timed on the ECO
stage's extraction, and the final layout on the final stage's. Hold that met
by 10 ps after the tree is lost in routing, by up to 19.5 ps at FF in run
r11 (23.2 ps in r09). The ECO stage mends it on the extracted layout, with
123 buffers in run r11 (181 in r10, 527 in r08 on the H-tree). In run r10
the ECO stage's routing of the whole block took 9.2 ps back from two SRAM
write-data paths at FF, and the threshold swaps that follow it mend such
small misses (below). In run r11 the worst hold slack at FF on the final
layout is 3.6 ps, on an SRAM write-data path too, so the swaps had nothing
to mend. Sign-off gives +15.5 ps of setup at SS and +3.6 ps of hold at FF on
run r11's layout (r08, on the earlier tree, +21.0 and +5.0 ps). The repair
after global routing covers long_range only, in a two-corner session, and
the global route's parasitics are far from the routed ones on these short
paths.

The ECO stage (``flow/eco.tcl``) works on the routed database, and the final
stage reads its output. It extracts the layout, times every mode at SS and FF
as sign-off does, and repairs hold mode by mode at FF alone with a margin of
8 ps, each in a session of its own, since an SDC cannot be taken back once
read. With SS loaded as well, OpenSTA misjudges the port budgets' reference
arrival at FF and leaves port paths short. The hold repair therefore cannot
see setup at SS, so a setup repair at SS by sizing alone (margin 20 ps)
follows in every mode, then hold is repaired once more at FF, and last at SS
in every mode. Hold is repaired with buffers only. In run r07 the kit's HB4 delay cell was allowed, and one
of them on the 60 um net of ``sample_pixel_start`` took 170 ps at SS and
left setup at -62.5 ps. Each session reads the extracted parasitics and then
gives the nets that earlier sessions made or split their placement estimate,
which the SPEF lacks. The stage also buffers registers that a clock reaches
over a long wire. The edits are replayed in one session inside
an incremental global route, and only the new and resized cells are legalized,
with two free sites on either side. Every signal wire is then removed and the
block is routed again from the guides, as the route stage routes it.

Routing the whole block again moves each hold slack and slew by a little,
so the margin of 8 ps can be used up. In run r10 sign-off found, after the
ECO stage, two SRAM write-data pins at -1.2 and -0.6 ps of hold at FF, one
scan input at -1.0 ps at SS in scan_shift, and three signal nets up to
12.6 ps over the 320 ps slew limit. The threshold-swap stage
(``flow/vt_swap.tcl``) reads the ECO stage's database, extracts it, and
times every mode at every corner, each in a session of its own and loaded in
sign-off's order (parasitics, SDC, parasitics again; ``flow/signoff_order.tcl``,
which the ECO stage's timing step uses too). The flow's other
sessions load the SDC first, which picks another reference register for the
port budgets, and they read that scan input 10 ps better than sign-off did.
For every path below 3 ps of hold, the first cell on it of the low or
super-low threshold flavour (the launching register, or the port buffer of a
path from a port) goes to the regular flavour, if every path through it keeps
30 ps of setup at SS in every mode. The driver of every net over its slew
limit goes one flavour faster, if every hold path through it keeps 10 ps at
every corner in every mode. The flavours share their layout but for the
threshold layers, so no wire changes and nothing is routed again. In r10 the
stage found exactly sign-off's misses with sign-off's figures, and swapped
three cells to the regular flavour and three to the super-low one. In r11 it
found no hold path below 3 ps and no pin over its slew limit in any mode or
corner, and swapped nothing. It writes
``build/flow/reports/vt_swap.txt`` with the short paths, the nets over their
slew limit, the swaps and any cell it left alone; the final stage and
sign-off time the result. A clock net's slew is beyond it when the buffer is
already of the fastest flavour, as in run r10.

An incremental detailed route, of the changed nets only, failed twice. In run
r04 it stopped on a pin left without access (DRT-1231). In run r06 it stopped
there once, and the second round left 259 markers, mostly clock nets against
the rails at buffer pins and two shorts, which 60 more iterations did not
clear (run r06 record).

With extracted parasitics the tree stays close to the estimate. ``make
check-clock`` (``flow/clock_report.tcl`` with ``CLOCK_STAGE=final``) extracts
the final layout once and times clk_eng in each rate mode at one corner a
session. It fails on insertion over 350 ps, skew over 80 ps, or any register
clock pin that it cannot place on the tree, and writes
``build/flow/reports/final_clock_MODE.txt``. On the layout of run r03 skew
grows to 52 ps at FF, and insertion at TT to 361 ps in long range, so the
check fails. On the layout of run r05, with the H-tree, insertion is 447.5 ps
at SS, 371.6 ps at TT and 335.1 ps at FF in long range (447.8, 371.9 and
335.3 ps in short range), and skew 69.3 ps at worst, so the check fails at
SS and TT. Run r06 gives 449.3, 376.6 and 340.0 ps in long range (449.7, 376.9
and 340.2 ps in short range) and skew 66.5 ps at worst, with the same tree
and the ECO's buffers. Run r08 gives 451.6, 377.3 and 340.6 ps in long range
(452.0, 377.6 and 340.9 ps in short range) and skew 69.0 ps at worst. With
the spine of run r09, the check on the routed database before the ECO gives
358.0, 291.7 and 260.1 ps in long range and skew 65.0 ps at worst, and on
the final layout of run r10 357.9, 291.6 and 260.0 ps (358.3, 292.0 and
260.5 ps in short range) and skew 65.1 ps at worst. In run r11 the routed
database gives 353.2, 288.4 and 258.0 ps in long range, and the final layout
355.5, 290.3 and 260.0 ps (356.0, 290.8 and 260.5 ps in short range) with
skew 53.1 ps at worst, so the check fails at SS only.

.. list-table:: clk_eng on the final layout, run r03, extracted (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Pins to mux
     - Trunk
     - Padding
     - Below a tap
     - Insertion
     - Skew
   * - long_range
     - SS
     - 78.1
     - 250.7
     - 124.9
     - 112.0
     - 458.4
     - 42.3
   * - long_range
     - TT
     - 52.1
     - 210.2
     - 92.9
     - 91.1
     - 361.2
     - 46.2
   * - long_range
     - FF
     - 39.1
     - 188.6
     - 74.9
     - 80.9
     - 312.9
     - 51.6
   * - short_range
     - SS
     - 62.5
     - 250.7
     - 124.9
     - 112.0
     - 442.7
     - 42.3
   * - short_range
     - TT
     - 44.1
     - 210.2
     - 92.9
     - 91.1
     - 353.2
     - 46.2
   * - short_range
     - FF
     - 34.6
     - 188.6
     - 74.9
     - 80.9
     - 308.3
     - 51.6

Utilization and routing
-----------------------

The global route of run r03 finds no overflow. M2 is the busiest layer at
47% of its capacity, M3 37% and M4 31%, with the adjustments of
``flow/route.tcl`` (0.6 on M2, 0.45 on M3, 0.2 on M4, 0.15 above). The
detailed router ends with 0 violations after its optimization passes (22,181
after the first), on 557,555 um of signal wire and 983,004 vias, and
nothing above M7. The kit has no antenna rules, and ``check_antennas`` finds
nothing.

.. list-table:: Runs r02 and r03
   :header-rows: 1

   * - Stage
     - Instances
     - Utilization
     - Time (s)
   * - Synthesis
     - 93,504 cells
     -
     - 215
   * - Floorplan
     -
     -
     - 89
   * - Global placement
     -
     -
     - 193
   * - Placement
     - 99,857 (5,199 taps)
     - 53%
     - 1,086
   * - Tree and repair, reports
     - 102,046 cells and 5,199 taps
     - 55.5%
     - 1,183
   * - Route
     -
     -
     - 6,376
   * - Final layout, reports
     - 102,502 cells and 5,199 taps
     - 55.6%
     - 385

SLVT cells are 10.6% of the final standard cells (limit 32%). The final
stage writes ``build/flow/final/6_final.odb``, ``6_final.def``,
``6_final.gds`` and ``courser_fft.v``, and the picture of the routed layout
``build/flow/reports/final.png``. The GDS carries no layout for the four
SRAM masters, which the kit ships as abstracts only. The detailed router
took 37.6 GB at its peak in run r11, so nothing else large should run beside
it.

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
     - Timing-driven placement, repair with a 15% slew margin (as in the
       tree and route stages), legal placement
     - ``build/flow/place/3_place.odb``
   * - ``make cts``
     - Clock tree, repair after the tree, shift hold repair, clock and timing
       reports in both modes
     - ``build/flow/cts/4_cts.odb``
   * - ``make route``
     - Global route, repair, detailed route
     - ``build/flow/route/5_route.odb``
   * - ``make eco``
     - Hold repair in every mode at FF, setup repair at SS, hold at FF again
       and hold at SS, on the extracted layout, far-register buffers,
       detailed route again
     - ``build/flow/eco/5_eco.odb``
   * - ``make vt_swap``
     - Hold below 3 ps in any mode and corner mended by swapping the
       launching register to the regular threshold flavour, and a pin over
       its slew limit by swapping its driver to a faster flavour, no new
       wires
     - ``build/flow/vt_swap/5_vt_swap.odb``
   * - ``make final``
     - Fill, final database, DEF, netlist, GDS, timing reports in both
       modes, picture
     - ``build/flow/final/6_final.odb``, ``.def``, ``.gds``,
       ``courser_fft.v``

A stage runs again only when the content of one of its inputs has changed:
its scripts, the settings, the constraints, and the previous stage's output.
The hash of those is kept in ``build/flow/STAGE.stamp``. Reports are in
``build/flow/reports/`` and stage times in ``runtimes.txt``. ``make ci-flow``
fails on an unconstrained endpoint, an unclocked register, a register with
more than one clock, a timing loop or a constraint that matches nothing, and
the floorplan stage fails on an illegal macro placement or a supply pin on no
net. Every openroad run uses four threads, except the route and ECO stages,
which use eight.
