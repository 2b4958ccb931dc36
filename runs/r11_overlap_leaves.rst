r11: finalize's overlapped records, the mended clock mux and bounded leaves
=========================================================================

``make cts`` and ``make route`` in the working checkout from an empty build
folder, on main's RTL with finalize's overlapped records and the mended
clock mux (commit 7b43da1), and a tree stage whose leaf groups are bounded
by distance, with an own leaf buffer for each SRAM clock pin and a 15% slew
margin in the repairs before detailed routing (commits e29c82a and 939d124).
The aim was to clear run r10's two sign-off misses, clock-pin slew at TT and
one net's slew at FF, on the new RTL.

Trial on the earlier RTL
------------------------

The tree changes were judged first on the placement of r10's inputs (the RTL
before the two mends, placed in this session with and without the slew
margin). Clock-pin slew at TT, estimated by OpenSTA on the tree stage's
database with the clock wires on M6 (a session of its own, not committed):

.. code-block:: text

   tree                                   pins > 30 ps   > 40 ps   worst
   r10's tree stage                            193           31     55.0 ps (u_twiddle.ram_wdata[2])
   leaves within 40 um, SRAM pins alone          1            1     42.6 ps (FIFO read clock, clk_fab)

The twiddle registers that failed sign-off in r10 read 13.4 ps. The tree
took 763 leaves in place of 739, and the padding target rose from 357.1 to
360.5 ps at SS. With ``repair_design -slew_margin 15`` at placement, no
signal pin but the stream data ports read over 260 ps at SS or FF, where
38 had read up to 300 ps, for 2 um2 more cell area. The global route of that
trial took the wide rule off ``clock_spine_2_out`` and ``clock_drop_10_out``
again, as in r09.

Synthesis to the tree
---------------------

Synthesis gives 100,290 cells (16,976 flops; finalize 12,861 cells and 1,539
flops), and the floorplan stage sizes the die at 420.12 x 105.03 um
(44,125 um2, against the goal of 44,500) for 54% of the scan netlist.
Placement meets setup at SS (worst slack 0.0 ps). The stages took 5.6, 3.1,
4.5 and 24.9 min, beside other simulation work on the machine.

The first tree (commit e29c82a) bounded only the groups of more than 32
sinks. A copy of an FFT stage's clock gate kept 32 registers over 92 um
and read 59.5 ps of estimated clock slew at TT, with 22 pins over 50 ps.
Its global route converged in four extra rounds (1 min) and kept every wide
rule, and its detailed route was stopped: commit 939d124 gives spread small
groups leaves too. The second tree has 804 leaves, 331 pads and an own leaf
for each of the 12 SRAM clock pins that share a register leaf's tap.

.. code-block:: text

   clock-pin slew at TT on the tree stage's database, estimated on M6
   pins > 30 ps: 71   > 40 ps: 37   > 45 ps: 1
   worst after the far-register buffers: 42.9 ps (u_clock_mux.backstop, clk_lr port buffer)

The tree stage's own report, estimated on M6, long range (short range reads
the same within 0.5 ps):

.. code-block:: text

   corner     pins    trunk     pads    below  insertion     skew
   ss         51.7    225.2    187.7    107.3      360.5     60.6
   tt         37.6    190.0    139.7     87.3      289.2     52.3
   ff         30.2    174.1    112.6     80.3      254.5     49.8

Hold repair after the tree added 5,355 buffers in the two-corner session
and 279 in the sessions of each mode at FF (r09: 4,896 and 224), since the
skew rose from 48.1 to 60.6 ps. After the tree, setup at SS is +0.3 ps and
hold is met in every mode and corner (+9.3 ps worst, scan_shift at TT). The
stage took 21 min.

Routing
-------

The global route converged in four extra rounds in under a minute and kept
the wide rule on every trunk net, where r09 and the trial on the earlier RTL
lost it on ``clock_spine_2_out`` and ``clock_drop_10_out`` after 14 to 18
minutes. After the repair with its parasitics, setup at SS was -0.1 ps on
one path and hold was met. Detailed routing on eight threads took 57 min at
a peak of 37.6 GB and left no violation, 582,126 um of wire and 1,044,531
vias. The route stage took 71 min.

The routed database, before the ECO stage, with the ECO stage's extraction
and each mode and corner loaded alone in sign-off's order
(``build/flow/eco/timing``):

.. code-block:: text

   mode         corner   setup_ps        hold_ps
   long_range   ss           12.2      19.4
   long_range   ff          217.1      -0.2 (1 endpoint)
   short_range  ss          281.2      19.4
   short_range  ff          456.8      -0.2 (1)
   scan_shift   ss          590.3     -15.6 (1)
   scan_shift   ff          704.3      -9.5 (4)

r09's routed database had 16 to 21 endpoints at FF down to -13.2 ps. The
two sign-off misses of r10 are gone before the ECO. On the same extraction
(an OpenSTA session of its own, long range, not committed), the worst
clock-pin slew at TT is 45.3 ps against 60 (the clock mux's 28 backstop
flops on the clk_lr port buffer; five pins over 45 ps, none over 50), and
one signal pin reads over 290 ps at SS (291.1 ps, limit 320) and none at FF.
``make check-clock`` on the routed database:

.. code-block:: text

   mode         corner   insertion   skew
   long_range   ss          353.2 (FAIL)   57.4
   long_range   tt          288.4          53.8
   long_range   ff          258.0          54.1
   short_range  ss          353.6 (FAIL)   57.4

The kept wide rule took 4.8 ps off r10's insertion at SS (357.9); the
target of 350 ps is still missed by 3.2 ps.

ECO stage
---------

``make eco`` on the routed database (``build/flow/reports/eco_timing.txt``):

.. code-block:: text

   Cells added: hold long_range 102, hold short_range 2, hold scan_shift 19,
   setup 0, slow_hold 0; resized by the setup repair: 4 (long_range)
   Nets with changed pins: 251, every signal net routed again, violations left: 0
   Run time: 83 min

Each hold repair ended at the 8 ps margin (``Hold repair call 1 in
long_range: worst hold slack 8.0 ps``), and the setup repair at SS left
+20.8 ps in long_range, on its estimated wires for the new nets. Detailed
routing of the whole block again took about 57 min on eight threads and
left no violation.

Threshold swaps
---------------

``make vt_swap`` timed the ECO stage's database in every mode at every
corner, each loaded alone in sign-off's order on its own extraction, and
found no path below its 3 ps hold margin and no pin over its slew limit, so
it swapped nothing (6 min, ``build/flow/reports/vt_swap.txt``). On r10's ECO
database the same stage had found sign-off's three misses.

Final stage
-----------

``make final`` wrote the GDS and timed the final layout in every mode at
every corner (``build/flow/reports/final_timing_summary.txt``, the flow's
extraction):

.. code-block:: text

   mode         corner   setup_ps    hold_ps  setup_n   hold_n
   long_range   ss           15.5       19.9        0        0
   long_range   tt          170.6        4.0        0        0
   long_range   ff          220.0        3.6        0        0
   short_range  ss          284.8       19.3        0        0
   short_range  ff          454.1        3.6        0        0
   scan_shift   ss          590.7        9.9        0        0
   scan_shift   ff          704.8        3.6        0        0

Sign-off
--------

``make signoff LAYOUT_RUN="r11 (commit 72e0d57)"`` in the working checkout
found every stage's inputs unchanged and went straight to the sign-off run
and the own checks on the final layout. The sign-off run gave:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 1394 s
           fail pending/slew/*/FF: nothing fails under the pending row courser_fft:electrical:slew/*/FF: remove the row
   FAIL  clocks       21 of 22 items passed, 2104 s
           fail pending/slew/*/TT: nothing fails under the pending row courser_fft:clocks:slew/*/TT: remove the row
   FAIL  record       15 of 17 items passed, 0 s
           fail excepted_endpoints: 1202, recorded as 1184 (within 0.02)
           fail power_mw: 118.01, recorded as 130.58 (within 2.61)
   SIGNOFF FAIL courser_fft (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both slew misses of r10 are gone, and the two pending rows were removed.
The worst clock pin at TT reads 45.3 ps against 60 (``u_clock_mux.backstop[27]_reg``),
and the worst signal pin 309.4 ps at SS and 263.4 ps at FF against 320.
``record`` compared the new layout with r10's recorded figures. Every other
check passed. With the two rows removed, the recording run on the same
layout (``signoff run signoff/courser_fft.toml --record``, 31 min) gave the
same figures and ``SIGNOFF PASS courser_fft: 28 passed``.

.. code-block:: text

   item                          r10          r11
   setup, worst (SS)            +15.0 ps     +15.5 ps (long_range)
   hold, worst (FF)              +4.2 ps      +3.6 ps (every mode)
   clock-pin slew (TT)           61.7 ps      45.3 ps
   signal slew (FF)             327.3 ps     263.4 ps
   static IR drop                1.31 %       1.08 % (VDD), estimate
   power, workload              130.6 mW     118.0 mW, estimate
   placed cells (sign-off)      107,816      109,052
   wire                         579,216 um   582,346 um
   excepted endpoints            1,184        1,202

The breakdown of r10's power was not kept, so the 12.6 mW drop was not
traced to a unit.

Of the own checks, 8 passed and ``make check-clock`` failed at SS. The
insertion at SS is 2.3 ps above the routed database's 353.2 ps, after the
ECO stage routed the whole block again:

.. code-block:: text

   corner     pins    trunk     pads    below  insertion     skew
   ss         50.8    222.0    185.0    110.7      355.5     52.6
   tt         37.0    189.9    137.8     86.9      290.3     48.9
   ff         29.8    176.0    111.1     78.2      260.0     53.1

Short range reads 356.0, 290.8 and 260.5 ps. The latest sink at SS lies
behind the four spine repeaters, a drop, the group gate and one leaf, and
the spine alone takes 163 ps. The hand-off views, the pin order and the
model tables were written from this layout.

The release run on the same layout at commit 315c5c5 (``signoff run
signoff/courser_fft.toml --release``, 39 min) gave ``SIGNOFF PASS
courser_fft: 29 passed``, and that commit is tagged ``v1.1``.
