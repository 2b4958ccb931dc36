r09: the flag rule on the last segment and the spine tree, through routing
=========================================================================

``make place``, ``make cts`` and ``make route`` in the working checkout, from
synthesis, with the stages' inputs as at commit 73fc8e0: the RTL with the
coarse power's flag rule on the last segment (commit 357b5cb) and the fourth
clk_eng tree (commits e83fee2 and 73fc8e0). The ECO stage, the final stage,
the sign-off run and the own checks of a final layout were not run.

Synthesis to placement
----------------------

Synthesis gives 99,605 cells (16,864 flops), 6,079 more than the frozen RTL,
almost all in coarse power. The floorplan stage sizes the die for 54% from
the scan netlist: 419.04 x 104.76 um (43,899 um2, against the outline goal of
44,500 um2), core 414.72 x 100.44 um. After global placement
``scripts/check_floorplan.py --planned`` passes every item, with 54.7%
planned utilization (continuous integration's run on a clean clone of commit
a522211). Placement meets setup at SS with the 5% derate (worst slack 0.0 ps,
no failing endpoint).

Tree
----

The tree is attempt 4 of the clock attempts run record: a spine of four
BUFx16f repeaters, a BUFx24 drop per region, taps and gates as before, and
BUFx16f leaf buffers straight below them. The mux's gates take their clock
from the ports ahead of the port buffers. The tree has 76 taps, 280 padding
buffers and 739 leaf buffers, 1,115 buffers and gates below the mux for
16,372 sinks. The hold repair after the tree added 4,896 buffers in the
two-corner session and 224 in the sessions of each mode at FF (r05: 5,224
in the first).

.. code-block:: text

   clk_eng in long_range, after the tree and repair, estimated on M6, ps
   corner     pins    trunk     pads    below  insertion     skew
   ss         52.3    225.9    181.9     86.1      357.2     48.1
   tt         38.0    189.7    135.5     68.3      286.6     47.5
   ff         30.4    173.2    109.7     60.4      252.0     53.6

Short range reads the same within 0.2 ps. After the tree, setup at SS is
+0.9 ps, and hold is met in every mode at FF. Three scan links in coarse
power miss hold at SS in scan_shift (-17.4 ps on
``u_coarse_power.pair_center[9]_reg/SI``) and two at TT (-12.0 ps), where
they pass at FF: the flow repairs hold at FF only.

Routing
-------

The global route needed three rounds of congestion iterations (17 min 45 s)
and ended with no overflow after it took the wide rule off two trunk nets:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_spine_2_out
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_drop_10_out

A global route of the same tree database with the wide rule taken off the
16 drop nets beforehand (a session of its own, not committed) took 6 min 15
s and two rounds, and still took the rule off ``clock_spine_2_out``, so the
drops' rule accounts for most of the global route's time but not for the
spine segment's loss. The congestion map around that segment was not read.

Detailed routing on eight threads took 51 min with a peak of 37.3 GB and left
no violation, 578,895 um of wire and 1,034,902 vias. The route stage took
5,097 s in all. The clock layers did what they were set for. In the routed
database the spine's wire lies 91% on M6, the drops' and taps' nets 40% on M6
and about 50% on M7, and the leaf nets 90% on M2 and M3.

.. code-block:: text

   route_timing_summary.txt (flow's extraction, each mode and corner alone)
   mode         corner   setup_ps    hold_ps  setup_n   hold_n
   long_range   ss           14.7       23.4        0        0
   long_range   tt          148.4       10.4        0        0
   long_range   ff          214.5      -13.2        0       16
   short_range  ff          452.1      -13.2        0       16
   scan_shift   ss          565.8      -15.6        0        3
   scan_shift   tt          649.3       -7.5        0        2
   scan_shift   ff          690.5      -13.2        0       18

The hold misses at FF (FIFO macro write data, AHB-Lite read data, scan links)
are what the ECO stage repairs. The scan links at SS and TT are not, so the
ECO stage gained a fourth round, a hold repair at SS in every mode (commit
after 73fc8e0, not part of this run's inputs). That round was run on its own
on this routed database in scan_shift; see the last section.

clk_eng on the routed database
------------------------------

``make check-clock CLOCK_DB=build/flow/route/5_route.odb`` (the flow's
extraction, one corner a session):

.. list-table:: clk_eng, run r09, routed before the ECO, extracted (ps)
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
     - Skew (worst)
   * - long_range
     - 358.0 (FAIL)
     - 291.7
     - 260.1
     - 65.0 (FF)
   * - short_range
     - 358.4 (FAIL)
     - see below
     - see below
     -
   * - r08, final layout
     - 451.6
     - 377.3
     - 340.6
     - 69.0

The tree stage, which now estimates clock wires on M6, predicted the
extracted figure within 1 ps at SS (357.2 against 358.0). r08's own tree
stage report did not survive, so the comparison the old M5 estimate asks
for rests on other placements: the same H-tree read 453.8 ps on the M5
estimate (attempt 1, on the placement of run r03) and 411.4 ps on the M6
estimate (on the placement of the frozen RTL), and r08's final layout gave
451.6 ps extracted, with the trunk on M4. The latest path at SS after
routing:

.. code-block:: text

   pins to mux output                           50.9
   clock_spine_0    BUFx16f   20.8   wire 101 um  18.2
   clock_spine_1    BUFx16f   27.9   wire  99 um  21.0
   clock_spine_2    BUFx16f   28.4   wire  99 um  26.1
   clock_spine_3    BUFx16f   30.7   wire  32 um   9.1
   clock_drop_6     BUFx24    31.6   wire  26 um  11.0
   gate             ICGx8DC   39.8   wire  17 um   9.7
   clock_leaf_508   BUFx16f   28.9   wire   7 um   3.5
   latest sink                                 358.0

SS misses by 8 ps. The spine segment whose wide rule the global router took
off reads 26.1 ps against 19.0 estimated, so keeping the rule there is worth
about 7 ps. A gate's leaves as BUFx12 (1.2 fF against 2.3 fF) took the tree
stage's latest sink from 358.2 to 356.1 ps on this placement (tree part
only, not committed).

Hold repair at SS, on its own
-----------------------------

The ECO stage's new last round was run once by hand on this routed database,
as a child session of ``flow/eco.tcl`` (``ECO_STEP=repair
ECO_CHECK=slow_hold ECO_MODE=scan_shift``, with the route stage's
extraction): it loaded SS alone, found the scan links below the 8 ps margin,
and six buffers took the worst hold slack at SS from -15.6 to +10.7 ps. Its
edits were not replayed or routed, and the other two modes were not run.

Repeatability of the global route
---------------------------------

The global route of this tree database was run twice more, side by side, in
sessions of their own with the route stage's settings and eight threads,
each writing its guides. Both gave the same guide file (MD5
``fb430a0650cdf731dcfe2c517ca84406``), 767,702 um of wire and 959,780 vias,
as the route stage itself did, and both took the wide rule off the same two
nets. Detailed routing was not repeated.

Not done in this run
--------------------

The ECO stage, the final stage, sign-off, the own checks of a final layout,
the hand-off views, the layout picture and the timing models. Whether
detailed routing repeats at its pinned thread count was not measured: the
stamp of this route stage is ``64554add622a...`` and its database
``5_route.odb`` has SHA-256 ``3b2958a376e965b2...``, 0 router violations and
578,895 um of wire, to be compared with a later run whose route stamp is the
same.
