r06: the ECO stage in the chain
===============================

``make signoff`` in a fresh clone with an empty build folder. Synthesis
through routing ran at commit 67291a9, and the ECO stage onwards at commit
b56e995, whose stage inputs up to the route are the same content (the
stamps matched). The RTL is as frozen at 541489e.

Changes against r05
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Miss of r05
   * - Tree
     - every clock gate on a scan-enable leaf takes the nearest leaf
       (commit 5f2e658)
     - slew on 54 clock-gate SE pins, 0.889 ns at SS
   * - Route, ECO
     - detailed routing on eight threads
     - 95 min of detailed routing on four
   * - ECO
     - in the chain, so the final stage reads its database; hold is
       repaired in each mode at FF alone, on the routed layout's extraction
     - hold after routing, -10.5 to -14.3 ps at FF

The stages up to the tree gave r05's figures again (tree-stage timing,
clock split and synthesis cell count equal), apart from the 45 clock gates
that moved to a nearer scan-enable leaf. The route stage took 54 min (r05:
108 min) and left no router violation and no overflow.

Routed layout before the ECO
----------------------------

Every mode and corner timed alone on the ECO stage's extraction (ps, failing
endpoints in parentheses):

.. code-block:: text

   mode         corner          setup           hold
   long_range   SS           17.3 (0)       12.9 (0)
   long_range   FF          224.4 (0)     -18.6 (68)
   short_range  SS          278.6 (0)       12.9 (0)
   short_range  FF          462.9 (0)     -18.6 (66)
   scan_shift   SS          526.2 (0)        1.1 (0)
   scan_shift   FF          668.1 (0)     -18.6 (93)

On r05's routed layout the same sessions gave exactly sign-off's figures
(-10.5, -14.3 and +6.8 ps), so the stage times the layout as sign-off does.

First ECO: incremental route, stopped
-------------------------------------

The first ECO run (commit 67291a9) added 255 hold buffers (205 in
long_range, 4 in short_range, 46 in scan_shift, margin 5 ps) and routed
only the 510 nets that changed. Its first detailed-route round stopped in
the third iteration on four pins without access (DRT-1231), three of them
SE pins of scan flops on the scan-enable tree:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffers.word\[505\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin _096010_/A does not have access point

The second round, with those nets unrouted too, finished, but left 259
markers that the router could not clear in 60 iterations:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4
   CutSpcTbl            0      0      0      2      0
   Metal Spacing       82    167      1      0      0
   Min Width            0      0      0      0      2
   Rect Only            0      0      0      0      3
   Short                0      1      0      0      1

Almost all are clock nets against the rails, at the tap and leaf buffers'
pins, and two are shorts (net8823 to net14102 on M2, a twiddle address bit
to VSS on M4). The route stage had routed the same clock nets with no
marker. The flow's own timing of that layout, every mode and corner alone,
showed hold met everywhere (+3.8 ps worst at FF) and setup +17.0 ps at SS,
so the repair itself worked. The run was stopped before sign-off.

The ECO stage now removes every signal wire after placing the buffers and
routes the block again from the guides, as the route stage does, and its
hold margin is 8 ps to cover the change of every net's wiring.

Second ECO: the block routed again
----------------------------------

At commit b56e995 the repair, with its 8 ps margin, added 449 buffers (393
in long_range, 7 in short_range, 49 in scan_shift). After legalizing them
the stage removed every signal wire and routed the block again from the
guides: one round, 43 min on eight threads, 0 violations. The stage took
56 min in all.

The final stage's own timing, every mode and corner in a session of its own
on its extraction (ps):

.. code-block:: text

   mode         corner   setup_ps    hold_ps  setup_n   hold_n
   long_range   ss            4.7       25.1        0        0
   long_range   tt          155.9       14.2        0        0
   long_range   ff          230.5        5.0        0        0
   short_range  ss          252.6       25.1        0        0
   short_range  tt          408.4       14.2        0        0
   short_range  ff          470.9        4.6        0        0
   scan_shift   ss          528.2       25.1        0        0
   scan_shift   tt          620.3       14.2        0        0
   scan_shift   ff          669.8        5.7        0        0

Routing the whole block again cost 3.4 ps of the 8 ps hold margin at FF and
12.6 ps of setup at SS in long_range (17.3 before the ECO, 4.7 after).

``make check-clock`` on the final layout (extracted, ps):

.. code-block:: text

   corner     pins    trunk     pads    below  insertion     skew
   ss         58.8    270.8     60.7    119.8      449.3     66.5
   tt         43.9    236.7     45.3     97.0      376.6     61.1
   ff         36.1    220.1     36.7     86.1      340.0     59.4
   budget       90      130        -      110        350       80

Short range gives 449.7, 376.9 and 340.2 ps with the same skew. The check
fails at SS and TT in both rate modes, as in r05 (447.5 ps at SS).

Sign-off
--------

The sign-off step of ``make signoff`` was given ``--record --release``
together, which the command refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so
sign-off was run by hand on the same build, first with ``--record``:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
   FAIL  slack        72 of 73 items passed
           fail pending/*: nothing fails under the pending row courser_fft:slack: remove the row
   SIGNOFF FAIL courser_fft (not signed off): 26 passed; failed: slack; open: electrical

Setup is +4.7 ps and hold +5.2 ps at worst over every mode and corner, so
the pending row for slack was removed, and the figures went into
``runs/signoff.csv``. The whole run again on commit 45a4f70, without
``--record``:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   OPEN  electrical   10 of 19 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN courser_fft (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Sign-off worst slack, run r06 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - long_range
     - +4.7
     - +165.1
     - +231.7
     - +25.1
     - +14.2
     - +5.7
   * - short_range
     - +254.5
     - +401.8
     - +467.7
     - +25.1
     - +14.2
     - +5.2
   * - scan_shift
     - +528.2
     - +620.3
     - +669.8
     - +25.1
     - +14.2
     - +5.7

Release 1.0 was not run with ``--release``, since electrical is open.

Electrical leaves 28 pins over the slew limit at SS (21 at TT, 7 at FF), in
every mode: 27 SE pins of AHB-Lite registers and the input of
``scan_enable_buffer_0_651``, 0.416 ns at worst against 0.32. They hang on
two leaves of the scan-enable tree, ``scan_enable_leaf_5`` and
``scan_enable_leaf_7`` (BUFx6f), that each drive 12 loads spread over about
300 um of the strip. The tree is built on the coarse placement that orders
the chains, and the global placement that follows moves loads, so these two
leaves already span the strip in the global placement's database. The same
28 pins were among the 54 over in r05, where the pending row named only the
clock gates. The 26 clock-gate pins are fixed by the tree-stage change,
which moves each gate to its nearest leaf. Moving every SE pin so is the
fix for the rest. It needs a pass from the tree stage and was not run.

Own checks from ``make signoff``: scan shift through all 8 chains on the
final netlist, SLVT share 12.1%, floorplan check 12 of 12 (utilization
54.2%), clock switching on the RTL and on the final netlist (seeds 1 to 4),
four-state reset check, reset sweep, hand-off views built and read back, all
pass. ``make check-clock`` fails at SS and TT, as above.
