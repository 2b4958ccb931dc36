r03: first routed layout and first whole sign-off run
=====================================================

Commit e6c0375, ``make final`` on the clock tree of r02 (RTL 541489e), four
threads, then ``signoff run signoff/courser_fft.toml -j 8 --record``, whole,
in long_range, short_range and scan_shift at SS, TT and FF. The sign-off run
took 32 minutes.

Routing was clean on the first attempt. The global route has no overflow,
with M2 at 47% of its tracks, M3 at 37% and M4 at 31%. The detailed router
ended with 0 violations, on 557,555 um of signal wire and 983,004 vias,
nothing above M7, and the route stage took 106 minutes. The final layout has
102,502 cells and a utilization of 55.6%.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1319 s
           note: the deck ran on 91 of the die's 451 windows; --seed draws others
           note: 36907 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 441 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   N/A   antenna      the kit has no antenna rules
   PASS  routing      6 of 6 items passed, 1928 s
   PASS  gatesim      24 of 24 items passed, 1132 s
   PASS  equiv        6 of 6 items passed, 204 s
   SIGNOFF FAIL courser_fft (not signed off): 22 passed; failed: rtl, crossings, ir, slack, clocks, electrical

A second whole run on the same layout (the DEF and netlist were rebuilt by
``make final`` and match byte for byte), with the reset echo crossings listed
and the misses below in ``signoff/pending``, took 23 minutes with ten jobs:

.. code-block:: text

   SIGNOFF OPEN courser_fft (not signed off): 23 passed; open: rtl, ir, slack, clocks, electrical

Setup is met in every mode and corner, and so is hold in the two rate modes.
Hold fails in scan_shift only.

.. list-table:: Worst slack, run r03 (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - long_range
     - +14.6
     - +136.3
     - +203.1
     - +19.0
     - +13.4
     - +1.5
   * - short_range
     - +252.3
     - +375.2
     - +443.0
     - +19.0
     - +13.4
     - +1.5
   * - scan_shift
     - +547.1
     - +630.7
     - +676.5
     - -95.8
     - -82.4
     - -76.8

The slack check's own lines at SS and FF:

.. code-block:: text

   pass setup/long_range/SS: 0.01461 ns (at least 0), sample_valid to u_ingress.head[1]_reg/D
   pass hold/long_range/SS: 0.019009 ns (at least 0), u_scheduler.bin_mask[273]_reg/QN to u_coarse_fft.u_stage5.g_complex.line_im[0][0]_reg/SI
   pass setup/long_range/FF: 0.20312 ns (at least 0), sample_valid to u_ingress.head[9]_reg/D
   pass hold/long_range/FF: 0.001458 ns (at least 0), g_group[0].u_group.g_lane[3].u_lane.rows[17]_reg/QN to g_group[0].u_group.g_lane[3].u_lane.term[1]_reg/SI
   pass setup/short_range/SS: 0.25227 ns (at least 0), u_ahb_regs.request_addr[1]_reg/QN to u_config_sync.response_data[9]_reg/D
   pass hold/short_range/SS: 0.019009 ns (at least 0), u_scheduler.bin_mask[273]_reg/QN to u_coarse_fft.u_stage5.g_complex.line_im[0][0]_reg/SI
   pass setup/short_range/FF: 0.44304 ns (at least 0), sample_valid to u_ingress.head[9]_reg/D
   pass hold/short_range/FF: 0.001458 ns (at least 0), g_group[0].u_group.g_lane[3].u_lane.rows[17]_reg/QN to g_group[0].u_group.g_lane[3].u_lane.term[1]_reg/SI
   pass setup/scan_shift/SS: 0.54707 ns (at least 0), u_ahb_regs.select_sr_reg/QN to u_clock_mux.u_lr_select.stage[0]_reg/D
   fail hold/scan_shift/SS: -0.095786 ns (at least 0), u_fifo.rd_ptr_gray[3]_reg/QN to u_fifo.u_rd_ptr_sync.stage[3]_reg/D; 32 of 32558 endpoints miss, by 1.282 ns in all
   pass setup/scan_shift/FF: 0.6765 ns (at least 0), u_ahb_regs.select_sr_reg/QN to u_clock_mux.u_lr_select.stage[0]_reg/D
   fail hold/scan_shift/FF: -0.076796 ns (at least 0), u_fifo.rd_ptr_gray[3]_reg/QN to u_fifo.u_rd_ptr_sync.stage[3]_reg/D; 63 of 32558 endpoints miss, by 1.348 ns in all

Six checks failed. Each is taken in turn below.

Hold in scan_shift
------------------

.. code-block:: text

   fail hold/scan_shift/SS: -0.095786 ns (at least 0), u_fifo.rd_ptr_gray[3]_reg/QN to u_fifo.u_rd_ptr_sync.stage[3]_reg/D; 32 of 32558 endpoints miss, by 1.282 ns in all
   fail hold/scan_shift/FF: -0.076796 ns (at least 0), u_fifo.rd_ptr_gray[3]_reg/QN to u_fifo.u_rd_ptr_sync.stage[3]_reg/D; 63 of 32558 endpoints miss, by 1.348 ns in all

In shift, clk_scan clocks both domains, so the crossings between clk_fab and
clk_eng become paths of one clock, and the D pins of the scan flops keep their
hold checks. The flow never saw these misses. In the kit's Liberty an ICG
passes its rising edge only under a condition on ENA and SE, so with SE held
at 1 OpenSTA passes no edge through the clock gates, and every gated register
was left untimed in the flow's shift session (worst hold +7.4 ps there).
Sign-off drops that condition. The ECO stage times with a run-time copy of
the sequential views without it, and its repair brings every mode to +5 ps
(run r04). The lasting fix is to give the tree stage's shift session the same
view, so that the misses are repaired before routing.

Electrical and clocks
---------------------

.. code-block:: text

   fail slew/long_range/SS: 528 pins over; worst g_group[0].u_group.u_gate.u_icg_tap14_3/SE 3.05 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: clk_lr, clk_scan, clk_sr
   fail tree/long_range: clk_lr: drives 23 registers with no tree between; clk_sr: drives 7 registers with no tree between
   fail slew/long_range/TT: 133.87 ps (at most 60), u_ahb_regs.u_selected_sync.stage[0]_reg/CLK; 24 of 15924 pins over

Every slew miss is on the scan-enable network. scan_en is held constant in
every mode, so repair never looked at it, and its first level of buffers was
grouped by chain order, so each of their nets crossed the strip. The clock
ports went straight to the mux cells to save insertion, which left the mux's
own 30 registers on the port nets, and one clk_fab synchronizer was left 137
um from its clock buffer. The ECO stage rebuilds the upper scan-enable levels
as a placed tree, puts a buffer at each clock port and one beside each of the
mux's registers and the stray synchronizer (``flow/eco_electrical.tcl``).

Crossings
---------

.. code-block:: text

   fail qualified/u_*: u_fab_reset_echo.stage[0]_reg takes u_fab_reset_seen.stage[*]_reg with no select, enable or clock gate that follows from a listed synchroniser out of clk_lr+clk_sr

The reset echo synchronizers, which return each domain's view of the other
domain's reset, had no entry of their own. The configuration now lists them
as synchronizers, and ``--only crossings`` passes.

RTL against the final netlist
-----------------------------

.. code-block:: text

   fail registers: 1466 of 15467 registers' next states differ from the RTL: g_group[0].u_group.g_lane[0].u_lane.rows, ...
   note: 899 registers of the RTL have no partner: u_finalize.mul_addend[15], ...
   note: 776 registers of the final netlist have no partner: _135194_, _135195_, ...

The netlist is right: gatesim passes on the final netlist, and equiv proves it
equal to the synthesized one. The check can't pair the registers because
synthesis turned the FFT stages' delay lines into memories and widened them
(``line_re[0][0..223]`` in the netlist for ``line_re[0..31][0..13]`` in the
RTL), and moved the twiddle table's and some address registers into ROM read
ports. A scratch synthesis that maps the arrays to flops before ``synth``
(``proc -norom``, ``memory_collect``, ``memory_map``) passes ``rtl`` with
16,240 of 16,244 registers proved and the rest on random runs, for 22 more
cells. The 24 registers reported as different in the Goertzel lanes were
proved equal module by module. They are a consequence of the unpaired
registers, which makes the check guess state encodings that clash. This
change restarts the flow from synthesis and is planned for the next pass.

IR drop
-------

.. code-block:: text

   fail drop/VDD: 3.4129 % (at most 3), 23.9 mV at u_coarse_power.g_bank[0].u_ram.u_macro (26.755, 93.552)
   fail drop/VSS: 3.4456 % (at most 3), 24.1 mV at u_coarse_power.g_bank[1].u_ram.u_macro (38.265, 93.552)

Only the two 64x21 banks are over. The worst standard cell sees 2.1%. The
banks are 5.51 um wide, so their fourteen M4 supply bars meet a single M5
strap of each net at the grid's 5.4 um pitch. The macro powers are the
specification's figures over a typical-only view, so the drop is an estimate.
The planned fix is a macro grid with M5 straps at a finer pitch over the
banks, which changes the floorplan stage and is planned for the next pass.

Own checks on this layout
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-clock`` (clk_eng, extracted, one corner a session)
     - fails: insertion 458.4 ps at SS and 361.2 ps at TT in long_range
       (442.7 and 353.2 in short_range) against 350; skew at most 51.6 ps
   * - ``make check-scan-final`` (8 chains on the final netlist)
     - passes
   * - ``make check-slvt-final``
     - passes, 10.6%
   * - ``make check-layout``
     - passes, 12 of 12, utilization 55.6%

Not run on this layout: the flow's own hand-off views (timing models and
abstract), which wait for a layout that passes.
