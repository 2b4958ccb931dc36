Runs
====

One row for each flow run that decided something; the records beside this file
give the cause and the fix. Times are at SS in long_range unless noted; slack
in ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold (FF)
     - Overflow
     - DRC
     - Cells
     - Die (um)
   * - r01
     - 792d38e
     - trial tree
     - -52.1
     - -2,037.5
     - not run
     - 0
     - not routed
     - 94,736
     - 406.08 x 101.52
   * - r02
     - 414b85d
     - clock tree, repair
     - +12.9 (placement); 0 failing after the tree
     - 0
     - -1.0 (3 endpoints)
     - 0
     - not routed
     - 93,504
     - 406.08 x 101.52
   * - r03
     - e6c0375
     - routed, GDS, whole sign-off (FAIL, 6 checks)
     - +14.6 (sign-off)
     - 0
     - +1.5 (rate modes); -95.8 at SS in scan_shift
     - 0
     - 0 (router), deck passes
     - 102,502
     - 406.08 x 101.52
   * - r04
     - ee8fd95
     - ECO stopped in detailed routing (DRT-1231)
     - +14.6 before the ECO
     - 0
     - +5.0 after repair, not routed
     - 0
     - not finished
     - 102,502 before the ECO
     - 406.08 x 101.52
   * - r05
     - e8254fe
     - routed, GDS, whole sign-off (open: slack, electrical)
     - +6.8 (sign-off)
     - 0
     - -10.5 (rate modes, 92 endpoints); -14.3 in scan_shift
     - 0
     - 0 (router), deck passes
     - 102,415
     - 411.48 x 102.87
   * - r06
     - 67291a9, b56e995
     - routed, ECO, routed again, GDS, whole sign-off (open: electrical)
     - +4.7 (sign-off)
     - 0
     - +5.2 (sign-off, every mode and corner)
     - 0
     - 0 (router), deck passes
     - 102,852
     - 411.48 x 102.87
   * - r07
     - 74b073b, a20f38f
     - routed, ECO, routed again, GDS; sign-off stopped after slack and electrical failed
     - -62.5 (sign-off)
     - -391 (sign-off, 9 endpoints)
     - +4.4 (flow's final report)
     - 0
     - 0 (router), deck not run
     - not counted
     - 411.48 x 102.87
   * - r08
     - 74b073b, 3143399
     - r07's route, ECO with buffers and setup repair, routed again, GDS, whole sign-off (SIGNOFF PASS)
     - +21.0 (sign-off)
     - 0
     - +5.0 (sign-off, every mode)
     - 0
     - 0 (router), deck passes
     - 103,004
     - 411.48 x 102.87
   * - r09
     - 73fc8e0
     - synthesis to detailed route with the flag rule on the last segment and the spine tree; ECO, final and sign-off in r10
     - +14.7 (route, flow's extraction)
     - 0
     - -13.2 (route, before the ECO)
     - 0
     - 0 (router)
     - not counted
     - 419.04 x 104.76
   * - r10
     - 5edfabe, 8599c2b, 300ed88
     - r09's route, ECO, threshold swaps, GDS, whole sign-off three times (second: FAIL on electrical and record, clocks open; third, with the figures recorded and both slew misses pending: OPEN)
     - +15.0 (sign-off)
     - 0
     - +4.2 (sign-off, every mode)
     - 0
     - 0 (router), deck passes
     - 107,816 placed (sign-off)
     - 419.04 x 104.76
   * - r11
     - 7b43da1, 939d124, 72e0d57
     - synthesis to GDS with finalize's overlapped records, the mended clock mux and leaves bounded by distance (the first tree's route stopped, the second routed); ECO 123 hold buffers, every net routed again; no threshold swap; whole sign-off (FAIL on stale pending rows and record only), recording run
     - +15.5 (sign-off)
     - 0
     - +3.6 (sign-off, every mode)
     - 0
     - 0 (router), deck passes
     - 109,052 placed (sign-off)
     - 420.12 x 105.03

   * - r12
     - 72e0d57
     - clean clone, empty build folder and HOME, synthesis to GDS: r11 again (databases identical through routing; final DEF, netlist, parasitics and GDS identical but dates); its sign-off stopped
     - +15.5 (flow's extraction, as r11)
     - 0
     - +3.6 (flow's extraction, as r11)
     - 0
     - 0 (router)
     - as r11
     - 420.12 x 105.03

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Subject
   * - ``r01_first_placement.rst``, ``r02_placement_met.rst``
     - placement and the first clock trees
   * - ``r03_first_signoff.rst``
     - the first routed layout and its sign-off
   * - ``r04_eco_stopped.rst``
     - the first ECO run, stopped in detailed routing
   * - ``clock_attempts.rst``
     - four designs of the clk_eng tree at the tree stage, the fourth also
       routed in run r09
   * - ``latency_zero_segment.rst``
     - the latency behind the FFT's zero segment, the fixes tried and the one
       in the design
   * - ``r11_overlap_leaves.rst``
     - finalize's overlapped records and the mended clock mux from
       synthesis, with leaves bounded by distance, to GDS and sign-off
   * - ``r12_clean_rebuild.rst``
     - a clean rebuild of r11 at the pinned thread counts, compared stage
       by stage
   * - ``latency_lane_groups.rst``
     - the latency of a pixel with LANE_GROUPS flagged bins behind a pause,
       and finalize's overlapped records
   * - ``r05_second_pass.rst``
     - the second pass from synthesis and its sign-off
   * - ``r06_eco_in_chain.rst``
     - the ECO stage in the chain, from a fresh clone, and its sign-off
   * - ``r07_scan_enable_leaves.rst``
     - the scan-enable leaves built again at the tree stage, and the delay
       cells of the hold repair that broke setup at SS
   * - ``r08_eco_buffers.rst``
     - the ECO with buffers, a setup repair and estimates for the nets of
       earlier repairs; SIGNOFF PASS and the release run
   * - ``r09_flag_rule_spine.rst``
     - the flag rule on the last segment and the spine tree, from synthesis
       through detailed routing; clk_eng extracted on the routed database
   * - ``r10_eco_vt_swap.rst``
     - the ECO stage, the final stage and sign-off on r09's route, the
       threshold-swap stage for the misses of the first pass, and the second
       pass
