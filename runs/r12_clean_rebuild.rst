r12: a clean rebuild of r11
===========================

``make signoff LAYOUT_RUN="r12 (commit 72e0d57)"`` on a fresh clone of
commit 72e0d57, with an empty build folder and an empty HOME, beside the
working checkout's sign-off of r11. The aim was to see whether the flow
repeats at its pinned thread counts (four threads, eight for detailed
routing), so that a release rebuilt from the tag gives the layout that
sign-off judged.

Every database and repair script of the clone was compared with r11's,
byte for byte (``cmp``):

.. code-block:: text

   stage          output                                   r12 against r11
   synth          synth/courser_fft.v                      identical
   floorplan      floorplan/2_floorplan.odb                identical
   global_place   place/3_1_global_place.odb               identical
   place          place/3_place.odb                        identical
   cts            cts/4_1_tree.odb, cts/4_cts.odb          identical
   route          route/5_1_global_route.odb, 5_route.odb  identical
   eco            route.spef                               identical but its *DATE line
   eco            twelve repair scripts and databases      identical
   eco            eco/5_eco.odb                            differs in bytes; its DEF identical
   vt_swap        vt_swap/5_vt_swap.odb                    differs in bytes as the ECO's; report identical but run time
   final          6_final.def, courser_fft.v               identical
   final          final.spef                               identical but its *DATE line
   final          6_final.gds                              identical but the date fields of its library and cell headers
   final          final_timing_summary.txt                 identical

The detailed route went through the same violation counts in every
iteration (22,739 after the first, 0 at the end). The route stage was held
for 51 min while the recording and release runs of r11 took the memory, so
its time is not comparable. The other stages took 3.9 min (synthesis), 2.2,
3.8, 23.6 and 20.2 min, beside the sign-off runs of r11.

The ECO stage's database differs from r11's in its bytes (the first
difference at byte 42,103,367), while
``write_def`` of both gives identical DEF (every cell, pin and wire), and so
do the final stage's DEF, netlist, parasitics and timing summary; the
difference was not traced inside the database. The GDS was compared record
by record with the date fields of its library and cell headers left out.
``make check-clock`` on r12's final layout gave the same 355.5, 290.3 and
260.0 ps at SS, TT and FF in long range.

r12's sign-off run and the rest of its own checks were stopped, since
the layout they judge is r11's: its checkout is of commit 72e0d57, whose
pending rows and recorded figures are r10's.
