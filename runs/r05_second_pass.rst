r05: the second pass from synthesis
===================================

``make signoff`` stages on commit e8254fe, four threads, RTL as frozen at
541489e. This pass carries every fix that the misses of run r03 called for
before routing, so that the route starts from a database that is clean in
every mode and corner.

.. list-table:: Changes against r03, and the miss each one answers
   :header-rows: 1

   * - Stage
     - Change
     - Miss of r03
   * - Synthesis
     - ``proc -norom``, ``memory_collect`` and ``memory_map`` right after
       elaboration, so that the FFT delay lines stay one flop per register
     - sign-off rtl: 1,466 registers unpaired
   * - Floorplan
     - core sized with the tree and repair area that r03 added (1,311 um2),
       die 411.48 x 102.87 um (42,329 um2)
     - utilization 55.6% against 54%
   * - Floorplan
     - the 64x21 banks get M5 straps of both nets at 1.08 um, five of each
       across a bank instead of one
     - IR drop 3.41% and 3.45% at the banks
   * - Global placement
     - scan-enable tree (port buffer, 8 spine and 73 leaf buffers for 829
       loads), a BUFx12f at each clock port, a BUFx4f beside the clock mux's
       23 clk_lr and 7 clk_sr registers
     - 528 pins over the slew limit, clock ports unbuffered, mux registers on
       the port nets
   * - Every stage
     - the kit's sequential views are read without the clock-gate condition
       that leaves gated registers untimed with SE at 1, as sign-off reads
       them
     - hold in scan_shift -95.8 ps, unseen by the flow
   * - Tree
     - H-tree trunk on the ``clock_trunk`` rule and padding of shallow taps
       only (clock attempts run record, attempt 1); clk_fab repeated to the
       middle of its registers
     - clk_eng insertion 458.4 ps at SS
   * - Tree
     - hold repaired in each mode at FF in a session of its own
       (``flow/hold.tcl``)
     - hold misses that a two-corner session does not see
   * - Reports
     - every mode at SS, TT and FF, one session each
     - a -2.6 ps hold of a two-corner report that sign-off does not see

Two tree runs were stopped or redone on the way. In the first, the clk_fab
test mux had moved next to the west pins, and the tree builder copied the
fab root next to the registers 260 um east and left the copy driving 474
sinks with no tree below it (setup -530 ps in clk_fab during repair). The
tree now starts from the registers' centroid behind 100 um repeater hops. The
second showed 10 AHB input paths at -4.4 ps of hold when FF was timed alone,
after a two-corner repair had met them, which led to the per-mode hold
sessions.

.. list-table:: Tree stage of r05, every mode and corner in a session of its own, estimated wires (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - long_range
     - +0.4
     - +131.6
     - +207.4
     - +23.8
     - +14.4
     - +10.0
   * - short_range
     - +237.8
     - +373.7
     - +442.5
     - +23.8
     - +14.4
     - +10.0
   * - scan_shift
     - +513.1
     - +606.8
     - +657.2
     - +18.0
     - +14.4
     - +10.0

Hold repair added 5,224 buffers in the two-corner session after the tree,
then 217 (long_range), 8 (short_range) and 271 (scan_shift) in the per-mode
sessions at FF. The tree has 73 taps and 83 padding buffers.

.. list-table:: clk_eng after the tree, estimated wires, long_range (ps)
   :header-rows: 1

   * - Corner
     - Pins to mux
     - Trunk
     - Padding
     - Below a tap
     - Insertion
     - Skew
   * - SS
     - 60.4
     - 250.1
     - 61.7
     - 119.9
     - 443.8
     - 65.1
   * - TT
     - 45.0
     - 212.0
     - 45.8
     - 96.7
     - 361.5
     - 55.7
   * - FF
     - 36.9
     - 192.3
     - 37.0
     - 84.6
     - 318.9
     - 51.0

The global route found no overflow (M2 46%, M3 36%, M4 31%). Setup at SS
was -21.6 ps before the repair with its parasitics and met after it, and 238
hold buffers went in.

Detailed routing took 6,476 s for the route stage as a whole. The router
went from 21,368 violations after its first pass to 3 "Rect Only" markers on
M4 by its fourth, which stayed through the stubborn-tile passes and were gone
in its final report: 0 violations. The final layout has 102,415 standard
cells at 54.1% utilization (``make check-layout``, 12 of 12 checks pass) and
12.1% SLVT cells.

.. list-table:: Final layout, the flow's extraction, every mode and corner in a session of its own (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - long_range
     - +6.8
     - +9.7
     - -3.4 (6)
     - -18.9 (126)
   * - short_range
     - +280.5
     - +11.0
     - -5.4 (8)
     - -11.8 (107)
   * - scan_shift
     - +521.6
     - -3.8 (2)
     - -5.2 (7)
     - -14.7 (104)

Hold that met by +10 ps after the tree was lost in routing. The route stage
repaired hold after global routing in long_range only, with SS and FF in one
session (238 buffers), which is the kind of session that had missed hold
after the tree. The worst paths are the sample-port skid registers
(``u_ingress.skid``, -18.9 ps in the flow's report), scan links from QN to SI
and AHB-Lite inputs. The ECO stage is the fix and was not run: it takes about
90 minutes, and a second sign-off after it did not fit in this pass.

``make check-clock`` on the final layout, extracted, one corner a session:

.. code-block:: text

   FAIL long_range ss: insertion 447.5 ps over the 350 ps budget
   PASS long_range ss: skew 69.3 ps within the 80 ps budget
   FAIL long_range tt: insertion 371.6 ps over the 350 ps budget
   PASS long_range ff: insertion 335.1 ps within the 350 ps budget
   FAIL short_range ss: insertion 447.8 ps over the 350 ps budget
   FAIL short_range tt: insertion 371.9 ps over the 350 ps budget
   PASS short_range ff: insertion 335.3 ps within the 350 ps budget

Against r03 (458.4, 361.2 and 312.9 ps, skew 51.6 ps) the H-tree gains 11 ps
at SS and loses 10 to 22 ps at TT and FF, and its skew grows. The trunk nets
stay on M4 and M5 in routing.

The first whole sign-off run on r05 (32 minutes, eight jobs) gave:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row courser_fft:rtl: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row courser_fft:ir: remove the row
   FAIL  clocks       21 of 22 items passed
           fail pending/*: nothing fails under the pending row courser_fft:clocks: remove the row
   OPEN  electrical   10 of 19 items passed
           fail slew/long_range/SS: 54 pins over; worst g_group[0].u_group.u_gate.u_icg_tap7_0/SE 0.8889 ns (at most 0.32)
   OPEN  slack        66 of 72 items passed
           fail hold/long_range/FF: -0.010462 ns (at least 0), u_buffers.word[343]_reg/QN to u_buffers.word[409]_reg/SI; 92 of 32488 endpoints miss
           fail hold/scan_shift/FF: -0.01434 ns (at least 0), scan_in[0] to u_buffers.word[4]_reg/SI; 104 of 32522 endpoints miss
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL courser_fft (not signed off): 23 passed; failed: rtl, ir, clocks, record; open: slack, electrical

So rtl, ir and clocks now pass: synthesis keeps the delay lines as flops, the
banks' own M5 straps carry their current, and the clock ports and mux
registers are buffered. The scan-enable tree passes too. What remains of
electrical is the clock-gate copies' test enables: every copy takes its
original's test-enable net, a leaf of the scan-enable tree, which then spans
the strip (0.889 ns at SS against 0.32).

The project's own checks on the final layout of r05: ``make check-scan-final``
passes (8 chains), ``make check-slvt-final`` gives 12.1% (limit 32%),
``make check-layout`` passes 12 of 12 checks at 54.1% utilization, and
``make check-clock`` fails as above. ``make handoff`` built every view and
``make check-handoff`` read all of them back (72 items pass). The clock
switching test, the four-state reset check and the reset sweep run on the
RTL, which did not change, and passed in a clean-clone run of ``make ci`` at
commit e6b2b12.

After r05, the tree stage moves every clock gate on a scan-enable leaf to the
nearest leaf (commit 5f2e658). On r05's placement, at the tree stage only, 45
gates moved and the worst test-enable slew at SS fell from 1,014 to 97 ps on
estimated wires. That change has not been routed or signed off.

The second whole run, with the rows for rtl, ir and clocks removed from
``signoff/pending`` and the figures recorded (``--record``, 36 minutes):

.. code-block:: text

   PASS  clocks       21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN courser_fft (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop is now 1.51% on VDD and 1.36% on VSS (3.41% and 3.45% in
r03), at its worst at a clock buffer at (125.3, 18.1) um between the pixel
buffers, no longer at the banks. It rests on the typical-only SRAM views and
is an estimate.

.. list-table:: Sign-off figures, r03 and r05
   :header-rows: 1

   * - Figure
     - r03
     - r05
   * - Setup slack (ns)
     - +0.0146
     - +0.0068
   * - Hold slack (ns)
     - -0.0958
     - -0.0143
   * - Power (mW)
     - 134.1
     - 134.1
   * - Die area (um2)
     - 41,225
     - 42,329
   * - Wire length (um)
     - 557,555
     - 553,925
   * - Cells at synthesis
     - 93,422
     - 93,444

