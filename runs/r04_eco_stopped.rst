r04: the first ECO run stops on pins without access
===================================================

``make eco`` on the routed database of r03, with ``flow/eco.tcl`` and
``flow/eco_electrical.tcl`` of commit ee8fd95, four threads. The
stage stopped after 90 minutes in its second detailed-route round, so no
database was written and r03 stays the layout of record.

The stage's own timing of the routed layout, every mode and corner in a
session of its own on freshly extracted parasitics, gave sign-off's figures
of r03 to the picosecond (setup +14.6 ps at SS, hold +1.5 ps at FF in the
rate modes, -95.8 ps at SS and -76.8 ps at FF on 32 and 63 endpoints in
scan_shift). So the repair works on the paths that sign-off judges.

.. list-table:: What the stage changed before routing
   :header-rows: 1

   * - Step
     - Result
   * - Clock ports
     - one BUFx12f at each of clk_lr, clk_sr and clk_scan
   * - Clock-mux registers and the stray clk_fab synchronizer
     - one BUFx4f beside the 23 clk_lr registers, one beside the 7 clk_sr
       registers, one beside the synchronizer
   * - Scan enable
     - port buffer, 8 spine and 101 leaf buffers in place of 51 buffers, for
       1,234 loads
   * - Hold, long_range
     - 10 endpoints below 5 ps, 7 buffers, worst +5.0 ps
   * - Hold, short_range
     - 2 endpoints below 5 ps, none left after the long-range buffers
   * - Hold, scan_shift
     - 66 endpoints, 78 buffers in two calls, worst +5.0 ps
   * - Legalization of the new cells
     - 10.1 um largest move

The router then stopped twice on a pin that it could reach no longer:

.. code-block:: text

   [ERROR DRT-1231] Pin g_group\[1\].u_group.word\[22\]_reg/SE does not have access point
   Rerouting scan_enable_0_202 after DRT-1231
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin g_group\[0\].u_group.g_lane\[3\].u_lane.state_back\[13\]_reg/D does not have access point
   Error: eco.tcl, 405 detailed route failed in round 2: DRT-1231

Neither net was touched by the edits. The router drops the access points of a
pin that a newly placed neighbour crowds, and finds this only when it reaches
the pin's tile, ten minutes or more into a round. Each round costs 35 to 45
minutes at this size, and the stage allows two. The planned fix is to compute
pin access right after legalization, before the route starts, and to move or
pad again the new cells beside any pin that has lost its access, with two
free sites beside each new cell instead of one. A trial ECO without the
electrical edits stopped on the first of these pins too.

Not reached: the ECO's own timing of the repaired layout, the final layout,
and sign-off on it.
