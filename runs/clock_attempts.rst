clk_eng distribution: attempts at the tree stage
===============================================

Attempts 1 to 3 are judged on the placed database of run r03
(``build/flow/place/3_place.odb``), with only the tree part of
``flow/cts.tcl`` run (``CTS_TREE_ONLY=1``, which stops after writing
``4_1_tree.odb``) and the split taken by ``flow/clock_report.tcl`` on that
database, in both rate modes at SS, TT and FF. The report estimates every
clock net on M5 from placement, so it cannot see the wide rule of the trunk.
A second figure, marked "wide", reads the same estimate back as a SPEF in
which the trunk nets (``clock_spine_*`` and ``clock_branch_*`` outputs) have
the wide M6 wire of the trunk budget (physical document, section Trunk
budget): resistance times 0.123, capacitance times 1.166. Nothing here is
routed. The last section but one shows how much of the wide reading
survives routing and extraction: little. The SRAMs have a typical view only, so
their clock-pin loads at SS and FF, and every insertion figure here that
they touch, are estimates.

The starting point is the tree of run r03 on this database:

.. code-block:: text

   corner     pins    trunk     pads    below  insertion     skew
   ss         81.3    241.2    126.7    111.5      458.8     38.8
   tt         54.2    199.8     94.1     90.9      353.3     30.1
   ff         40.7    177.7     75.9     80.7      301.8     34.2

The same tree with its spine and branch nets read as wide wire gives 439.0 ps
at SS in long range (trunk 217.0), and its padding no longer matches (skew
66.6 ps), so the spine topology gains little from the wire alone.

Attempt 1: H-tree along the strip, wide trunk rule
--------------------------------------------------

Commit 8ed86ad.

The spine put the east columns about 375 um of wire and five cells from the
mux and the west columns much less, and padding then brought the early
columns up to the late ones, so the latest sink carried both the longest
trunk and padding. The new trunk is two BUFx16f repeaters from the mux to the
middle of the strip and three levels of BUFx24 branch buffers (1, 2 and 4)
along x, so that every column centre is the same wire length and the same
five cells from the mux. The trunk nets get the non-default rule
``clock_trunk`` (0.12 um on M4 and M5, 0.16 um on M6 and M7, spacing 0.072
um). Taps, gate copies and the trees below them are unchanged.

Padding is now needed only in front of taps whose trees are shallow. Two
faults of the old padding showed up on the balanced trunk. Its target was
taken once, but every pad takes a gate's large clock pin off the column net,
so the unpadded taps got about 45 ps earlier in the first round and the
padded ones overshot them; the target is now taken in every round from the
unpadded taps only. And it padded to within 20 ps, one pad's delay, so a
padded tap often ended past the target; the window is now 30 ps.

.. list-table:: Steps of attempt 1, long range, SS (ps)
   :header-rows: 1

   * - Step
     - Trunk
     - Pads
     - Below
     - Insertion
     - Skew
     - Insertion, wide
   * - H-tree, old padding (branches, then taps)
     - 272.6
     - 126.7
     - 111.5
     - 490.1
     - 38.4
     - 431.5
   * - Padding of taps only, 30 ps window
     - 237.7
     - 116.4
     - 111.1
     - 479.8
     - 36.3
     - 420.8
   * - Target from the unpadded taps, taps of at most 200 sinks
     - 280.9
     - 63.6
     - 105.9
     - 469.4
     - 62.5
     - 400.5
   * - Target from the unpadded taps, taps of at most 400 sinks
     - 246.4
     - 61.7
     - 121.2
     - 453.8
     - 44.0
     - 390.3

Smaller taps made the trees below only 5 ps shallower, but put 121 taps on
the eight column nets instead of 73, and the heavier column nets cost 35 ps
of trunk, so the limit of 400 sinks stays.

The last step as committed, both modes:

.. code-block:: text

   clk_eng in long_range (from clk_lr), ps, M5 estimate
   corner     pins    trunk     pads    below  insertion     skew
   ss         80.9    246.4     61.7    121.2      453.8     44.0
   tt         54.0    209.0     46.0     98.0      360.4     40.3
   ff         40.6    190.1     37.1     86.0      312.4     39.7

   clk_eng in short_range (from clk_sr), ps, M5 estimate
   ss         65.5    246.4     61.7    121.2      438.4     44.0
   tt         45.8    209.0     46.0     98.0      352.2     40.3
   ff         35.5    190.1     37.1     86.0      307.3     39.7

.. code-block:: text

   clk_eng in long_range (from clk_lr), ps, trunk read as wide M6
   corner     pins    trunk     pads    below  insertion     skew
   ss         80.9    185.5     60.5    117.8      399.0     53.3
   tt         54.0    145.8     44.8     94.7      304.3     45.5
   ff         40.6    124.3     36.1     82.9      254.8     42.8

   clk_eng in short_range (from clk_sr), ps, trunk read as wide M6
   ss         65.5    185.5     60.5    117.8      383.6     53.3
   tt         45.8    145.8     44.8     94.7      296.1     45.5
   ff         35.5    124.3     36.1     82.9      249.7     42.8

Insertion meets 350 ps at TT and FF in both modes on the wide trunk, and
misses it at SS by 49 ps in long range and 34 ps in short range. On the M5
estimate it misses at SS and TT.

What limits it: on M5 the trunk is as slow as the spine's, since the
latest path still has five cells of about 30 ps each and about 100 ps of
thin wire. With the wide wire the trunk is 186 ps, still 56 ps over its
budget: the column nets each carry about ten taps and gates (up to 4 fF a
clock pin) over 150 um, and cost 30 to 60 ps after their branch buffer.
Below a tap, the latest sink is an SRAM clock pin on a leaf of a 400-sink
tree (117 to 121 ps). Whether the router keeps the trunk on wide wire is
taken up below.

Attempt 2: lighter column nets, gates at their own size
-------------------------------------------------------

Not committed (the change is to ``flow/cts.tcl``'s gate copies only).

The column net is the heaviest stage of attempt 1. A gate or copy with more
than 100 flops became ``ICGx8DC_ASAP7_75t_SL``, whose clock pin is 5.9 fF
against 2.2 fF for the ICGx2 and ICGx4 and 2.3 fF for a BUFx24 tap, and a
column net carries about ten of them. The gates were therefore left at their
own size, with the tree builder's root buffer kept below each, on the idea
that the gated trees are shallow and padded anyway, so the extra level would
only replace padding.

.. code-block:: text

   clk_eng, M5 estimate, ps
   mode         corner  pins    trunk     pads    below  insertion     skew
   long_range   ss      80.9    251.3     63.2    127.9      452.3     47.0
   long_range   tt      54.0    213.5     47.0    100.9      363.8     43.3
   long_range   ff      40.6    194.6     38.0     87.1      319.0     41.8
   short_range  ss      65.5    251.3     63.2    127.9      436.9     47.0
   short_range  tt      45.8    213.5     47.0    100.9      355.6     43.3
   short_range  ff      35.5    194.6     38.0     87.1      313.9     41.8

Padding fell from 85 to 51 buffers, but insertion moved by 1.5 ps. The
largest gated trees, with more than 300 flops, now have the gate and a
buffer above a tree of their own, and became the deepest trees (127.9 ps
below the tap), so they set the padding target in place of the tap buffers'
trees. The column net gained less than the gates lost. The change was
dropped.

Attempt 3: SRAM clock pins off the leaves, padding given back
-------------------------------------------------------------

Not committed (the changes are to the SRAM hook-up and the padding of
``flow/cts.tcl``).

In attempt 1 the latest sink at SS was an SRAM clock pin (453.8 ps, on
``u_buffers.g_buf[2]``), and the latest flop was behind a padded tap. A
macro's clock pin is 25 fF in its Liberty, as much as fifty flops, and each
one joined the leaf of its nearest flops. Moving the pins one level up, onto
the net that drives that leaf, made things worse at once: the padding
target rose from 441 to 497 ps, since the 25 fF then loaded every leaf
below that net, and the run was stopped there. The pins then got a BUFx12f
each, beside the leaf buffer and on the net that drives it, so that they sit
at the depth of their flops behind a 2.3 fF input. In the same step, a tap
that padding had left later than every unpadded tap gave back its last pad.

.. code-block:: text

   clk_eng, M5 estimate, ps
   mode         corner  pins    trunk     pads    below  insertion     skew
   long_range   ss      80.9    276.2     64.1    119.9      457.8     60.5
   long_range   tt      54.0    238.4     47.8     96.3      372.5     59.4
   long_range   ff      40.6    221.2     38.6     84.5      332.3     62.0
   short_range  ss      65.5    276.2     64.1    119.9      442.4     60.5
   short_range  tt      45.8    238.4     47.8     96.3      364.3     59.4
   short_range  ff      35.5    221.2     38.6     84.5      327.2     62.0

The SRAM pins are no longer the latest sinks, but insertion is 4 ps worse
than in attempt 1 and skew 16 ps worse. The latest sink is now a flop behind
an unpadded tap, ``clock_tap_4_0``, 39 um from its branch buffer on a column
net with 23 loads: 35 ps of column-net wire and a 40 ps tap stage. Removing
the pads put the shallow trees back on the column nets, whose load they had
taken off. The changes were dropped.

Does the wide rule survive routing and extraction?
--------------------------------------------------

``scripts/ndr_route_study.tcl`` routes two 200 um clock nets side by side
in a 240 x 30 um block, one of them on ``clock_trunk`` as ``flow/cts.tcl``
creates it, with the flow's clock layers (M4 to M7), and extracts them with
the kit's rules as the final clock check does.

.. list-table:: Two 200 um clock nets, routed and extracted (OpenRCX)
   :header-rows: 1

   * - Net
     - Layer
     - Detailed-route violations
     - Resistance (ohm)
     - Capacitance (fF)
   * - default rule
     - M4
     - 0
     - 3699
     - 21.4
   * - ``clock_trunk``
     - M4, written 0.12 um wide
     - 0
     - 3695
     - 14.8

The detailed router honours the rule: the net is written with
``NONDEFAULTRULE clock_trunk`` at the rule's width and spacing and the route
is clean. But it put both nets on M4, the lowest clock layer, not on M6, and
the extraction rules hold one width per layer, so the wide wire is
extracted with the resistance of a thin one. Only the wider spacing shows,
as 31% less capacitance. The "wide" figures above are therefore not what
the final clock check will see. Read with M4's extracted resistance (0.935
of the M5 estimate) and 0.69 of its capacitance, attempt 1 gives at SS:

.. code-block:: text

   trunk R x 0.935, C x 0.69 (rule on M4, as extracted)
   mode         corner  pins    trunk     pads    below  insertion     skew
   long_range   ss      80.9    209.2     60.0    118.4      416.2     45.0
   short_range  ss      65.5    209.2     60.0    118.4      400.7     45.0

   trunk R x 0.616, C x 0.69 (rule on M6, as extracted)
   long_range   ss      80.9    188.1     59.5    116.9      397.4     49.1
   short_range  ss      65.5    188.1     59.5    116.9      381.9     49.1

Where things stood after attempt 3
----------------------------------

The committed tree (attempt 1, commit 8ed86ad) takes insertion at SS from
458.8 to 453.8 ps on the flow's M5 estimate, and to about 416 ps in long
range once the rule's spacing is extracted on M4, with skew at 44 to 54 ps.
On the M5 estimate it meets 350 ps at FF in both modes and misses it at TT
(360.4 ps in long range, 352.2 ps in short range). The extracted-rule
figures were taken at SS only. No topology tried gets the trunk near 130
ps: its latest path is about 400 um of wire and five cells, which the trunk
budget puts at 160 ps or more on M5 before any branching. What is left, in
order of size:

- The router has to put the trunk nets on M6 and M7. That is worth about
  19 ps at SS on the extracted figures above. Width adds nothing the
  extraction can see: the wide M6 reading (399.0 ps) is no better than M6 at
  the rule's spacing (397.4 ps).
- The column nets carry up to 23 taps and gates over 150 um behind one
  branch buffer, and cost 30 to 60 ps. A fourth branch level, one buffer per
  column, would split that load for one more cell. It was written but not
  run, since it would have been a fourth attempt.
- Below a tap, the trees of 400 sinks take 105 to 121 ps at SS, over their
  110 ps budget.

Not done: no routing of the full design with the new tree, no run of the
flow after ``4_1_tree.odb`` (repair after the tree), and no check at TT or
FF or in short range for attempts 2 and 3 beyond the tables above.

Attempt 4: spine with a drop per region, every stage of the latest path
------------------------------------------------------------------------

Commit e83fee2. Judged first on the placement of the frozen RTL (``make
place`` at commit 5c67a8d, the design of run r08) with only the tree part of
``flow/cts.tcl`` run, as for the attempts above, and then in run r09.

Two things changed in how the tree is judged. The clock nets that drive
buffers and gates now route on M6 and M7 (``set_routing_layers -clock
M6-M7``, which the global router applies to every clock net that does not
drive a register; leaf nets keep M2 to M7), and the tree stage estimates
every clock wire on M6 (``set_wire_rc -clock -layer M6``) in place of M5.
The clock report also prints the stages of the latest sink's path.

The committed H-tree (attempt 1) read on the M6 estimate gives 411.4 ps at
SS in long range. Its latest path at SS:

.. code-block:: text

   pins to mux output                           60.6
   clock_spine_0    BUFx16f   21.2   wire 100 um  12.5
   clock_spine_1    BUFx16f   26.6   wire  99 um  12.5
   clock_branch_0   BUFx24    34.8   wire 101 um  14.7
   clock_branch_2   BUFx24    34.3   wire  52 um   6.1
   clock_branch_5   BUFx24    37.5   wire  58 um  16.5
   clock_pad_35     BUFx2     37.7   wire   2 um   1.1
   gate             ICGx8DC   20.4   wire  22 um   2.6
   tree level 1     BUFx24    27.6   wire  28 um  11.7
   tree leaf        BUFx24    31.0   wire   5 um   1.5
   latest sink                                 411.4

Eleven cells are on the path, two of them in the mux. The nine below the mux
take 271 ps and 467 um of wire 80 ps. The branch buffers each
drive two 50 to 100 um wires and are the slowest cells, a pad sits on the
latest path, and the tree builder puts two levels below every tap.

The changes, each aimed at a stage of that path:

#. Spine in place of the H-tree. Repeaters carry clk_eng east from the mux
   along the middle of the strip, and a drop buffer on the spine at each
   column centre feeds the taps and gates of one row of that column. The
   east columns are the latest and the west ones earlier by their share of
   the spine, which their padding takes up within the skew budget, so no pad
   lies on the latest path. This removes one trunk cell and the branch
   buffers' second wire.
#. A drop per region (two per column) rather than per column, since a
   column net with 9 to 23 taps and gates cost 35 to 43 ps in its drop.
#. Repeaters 100 um apart rather than 133 um, the fastest spacing of the
   repeater study on M6.
#. Leaf buffers straight below each tap and gate, one for every 32 sinks cut
   by place, in place of the tree builder's trees, which put a level of their
   own between the tap and the leaves. clk_fab keeps the tree builder's tree.

.. list-table:: Tree stage, placement of the frozen RTL, M6 estimate, long range (ps)
   :header-rows: 1

   * - Step
     - SS
     - TT
     - FF
     - Skew (SS)
     - Pads
   * - Attempt 1 H-tree (committed tree of r08)
     - 411.4
     - 328.5
     - 285.2
     - 56.5
     - 79
   * - Spine of three BUFx24 133 um apart, drop per column
     - 376.0
     - 302.0
     - 267.0
     - 56.8
     - 222
   * - Spine of four BUFx16f 100 um apart, drop per region
     - 368.7
     - 298.1
     - 263.9
     - 55.6
     - 224
   * - Same, leaf buffers below the taps and gates
     - 362.7
     - 291.4
     - 256.5
     - 50.8
     - 262
   * - Same with BUFx24 repeaters, drops among their loads, BUFx12 leaves
     - 416.3
     - 339.3
     - 300.6
     - 57.8
     - 331

Short range reads within 0.2 ps of long range at every step, since both
clocks pass one ICGx4 and the OR3x4 of the mux. The last step was a step
back: a drop placed at the middle of its loads hangs its input wire on the
spine, and the four drops of a segment then doubled the spine's wire, whose
stages went from 47 to 65 ps per 100 um. It was dropped, and the committed
tree is the step before it. Its latest path at SS:

.. code-block:: text

   pins to mux output                           60.6
   clock_spine_0    BUFx16f   21.7   wire 101 um  18.2
   clock_spine_1    BUFx16f   29.4   wire 100 um  18.2
   clock_spine_2    BUFx16f   29.5   wire  99 um  18.4
   clock_spine_3    BUFx16f   29.2   wire  26 um   7.9
   clock_drop_6     BUFx24    31.8   wire  47 um  15.3
   gate             ICGx8DC   44.2   wire  22 um   6.6
   clock_leaf_573   BUFx16f   30.2   wire   9 um   1.1
   latest sink                                 362.7

Nine cells are on the path, two of them in the mux. The seven below the mux
take 216 ps and 405 um of wire 86 ps. The spine costs 47 ps per
100 um with its drops, and the latest sink now sits behind a group gate 47
um from its drop, whose leaves load it with 2.3 fF each.

On the placement of the new RTL (run r09) the same tree read 367.7 ps at SS
for its latest sink after padding. The mux's gates then took their clock from
the ports ahead of the port buffers, which took it to 358.2 ps (commit
73fc8e0); two smaller steps were read at the tree stage and not committed,
gate copies of at most 200 sinks (365.8 ps, since the drops then carry 100
taps in place of 73) and BUFx12 leaves below the gates (356.1 ps). After
the repair the committed tree reads, in long range:

.. code-block:: text

   corner   tree stage, M6 estimate   routed, extracted (make check-clock)
   ss               357.2                        358.0
   tt               286.6                        291.7
   ff               252.0                        260.1
   skew         47.5 to 53.6                 49.8 to 65.0

Short range is within 0.4 ps of these. The estimate on M6 predicts the
extracted figure at SS to within 1 ps. TT and FF meet 350 ps with 58 and 90
ps to spare, and SS misses by 8 ps. Global routing took the wide rule off
one spine segment for congestion, and that segment's wire reads 26.1 ps
against 19.0 estimated. The path holds the mux and seven cells, which is
what the stage budget allows at 30 ps a cell with 88 ps of wire (physical
document, Stage budget), so the remaining 8 ps has to come from the wire
(the wide rule kept on every spine segment) or from faster cells at the
drop and gate, not from the topology.

On the final layout of run r10, after the ECO stage routed every net again,
``make check-clock`` reads 357.9, 291.6 and 260.0 ps in long range and 358.3,
292.0 and 260.5 ps in short range, skew 49.6 to 65.1 ps, within 0.5 ps of
the routed figure. The row stays in ``signoff/pending`` with these figures.
The same run found three clock pins at 61.7 ps against sign-off's 60 ps at TT,
on a leaf buffer of 31 sinks that also clocks the twiddle SRAM 33 um away
(run record r10); the leaf clusters of this attempt take no account of a
sink's distance, which a next attempt should bound.
