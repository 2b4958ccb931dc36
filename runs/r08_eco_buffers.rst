r08: the ECO with buffers and a setup repair
============================================

``make signoff`` in the clone of run r07, advanced to commit 3143399. Every
stage up to the route had the same inputs as in r07 (the stamps matched),
so the ECO stage ran on r07's routed database, followed by the final stage,
the whole sign-off with ``--record``, the project's own checks and the
hand-off. The RTL is as frozen at 541489e.

ECO
---

The routed layout before the ECO is r07's (run r07 record): setup +20.8 ps
at SS, hold -20.5, -20.5 and -26.2 ps at FF in long_range, short_range and
scan_shift, and -4.2 ps at SS in scan_shift on one endpoint.

.. list-table:: Repair sessions, in order
   :header-rows: 1

   * - Session
     - Nets estimated again
     - Cells added
     - Cells resized
   * - hold, long_range, FF
     - 0
     - 405
     - 0
   * - hold, short_range, FF
     - 806
     - 9
     - 0
   * - hold, scan_shift, FF
     - 815
     - 113
     - 0
   * - setup, each mode, SS
     - 1,041
     - 0
     - 0
   * - hold again, each mode, FF
     - 1,041
     - 0
     - 0

Every added cell is a buffer. With the nets of the earlier sessions
estimated, the setup sessions found no endpoint under the 20 ps margin
(+20.8 ps in long_range), so nothing was sized, and the second hold
repairs found hold met with the 8 ps margin in every mode. Timed at SS on
placement estimates alone, the repaired database gives the same worst setup
slack as the routed layout (+0.4 ps in both; r07's gave -122.4 ps), so the
buffers did not slow the setup-critical paths.
The block was routed again with no router violation in 65 min of stage
time (3 markers left after the first iterations, cleared by the last).

Final layout
------------

The flow's own final reports, each mode and corner timed alone on the final
stage's extraction (ps):

.. code-block:: text

   mode         corner   setup_ps    hold_ps  setup_n   hold_n
   long_range   ss           21.0       23.2        0        0
   long_range   tt          161.8       13.6        0        0
   long_range   ff          238.2        2.1        0        0
   short_range  ss          282.7       23.2        0        0
   short_range  tt          409.0       13.6        0        0
   short_range  ff          470.2        5.0        0        0
   scan_shift   ss          521.4       23.2        0        0
   scan_shift   tt          617.7       13.6        0        0
   scan_shift   ff          669.9        5.0        0        0

Setup at SS is 0.2 ps better than before the ECO, where r06 lost 12.6 ps.
Hold at FF is the thinnest figure: 2.1 ps in long_range, of the 8 ps margin
that the ECO repaired to.

Sign-off
--------

The sign-off run inside ``make signoff`` (``--record``) gave ``SIGNOFF
PASS courser_fft: 28 passed`` in 29 min, with frozen, antenna, rebuilt,
levels, faults and record not applicable. Its figures are in
``runs/signoff.csv``.

.. code-block:: text

   worst slack, ps   setup SS   setup TT   setup FF   hold SS   hold TT   hold FF
   long_range           +21.0     +166.7     +231.3     +23.2     +13.6      +5.0
   short_range         +282.8     +403.9     +467.7     +23.2     +13.6      +5.0
   scan_shift          +521.4     +617.7     +669.9     +23.2     +13.6      +5.0

The worst setup path at SS is inside ``u_coarse_power`` (``square_in[1]``
to ``part_low[16]``), the worst hold path at FF a scan link from
``u_buffers.g_buf[4].ram_addr[7]_reg`` to ``g_group[1].u_group.word[60]_reg/SI``.
Static drop is 1.52% on VDD and 1.37% on VSS at (125.3, 18.1) um, power
134.2 mW on the workload (both estimates, typical-only SRAM views), the
clock-pin slew at TT 54.9 ps at worst, and the DRC deck ran on 93 of the
die's 462 windows with no violation.

Once the figures were recorded, ``signoff run signoff/courser_fft.toml
--release`` ran on commit c2e8fff, which adds only ``runs/signoff.csv`` to
the clone's commit, on the same build folder. It gave ``SIGNOFF PASS courser_fft: 29 passed`` (record
now compared, 17 of 17 items), and the report marks the release bars as met.
It took 33 min beside the own checks below.

Own checks
----------

.. list-table:: The project's own checks in ``make signoff``
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock``
     - fails: clk_eng insertion 451.6, 377.3 and 340.6 ps at SS, TT and FF in
       long_range (452.0, 377.6 and 340.9 in short_range) against 350; skew
       69.0 ps at worst, within 80
   * - ``make check-scan-final``
     - passes, 8 chains on the final netlist
   * - ``make check-slvt-final``
     - passes, SLVT 12.0% of 103,004 standard cells
   * - ``make check-layout``
     - passes, 12 of 12, utilization 54.3%
   * - ``make check-own`` (switching on the RTL, four-state reset check, reset sweep)
     - passes
   * - ``make check-switch-netlist``
     - passes, seeds 1 to 4 on the final netlist, the same edges, phases and
       records as the RTL (19 to 25 s a seed)
   * - ``make handoff``, ``make check-handoff``
     - pass; the netlist with supply pins links with 108,347 instances
   * - ``make check-model-table``
     - passes on the nine models, and the trimmed model fails as it should

``make signoff`` therefore ends in ``signoff: 9 passed, 1 failed``, the one
being ``make check-clock``, whose miss stands in ``signoff/pending`` as
``clock_insertion``. The pin order (``make pins``) is r06's, position for
position, and the timing-model tables (``make model-table``) and the layout
picture were written again from this run.
