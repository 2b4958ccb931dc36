r10: the ECO stage, the threshold-swap stage and sign-off on r09's route
=======================================================================

``make signoff`` in the working checkout, twice, on the routed database of run
r09. Every stage through ``make route`` reported "inputs unchanged": their
inputs have the same content at commits 5edfabe and 8599c2b as at 73fc8e0,
where r09 built them. The first pass (commit 5edfabe) ran the ECO stage, the
final stage, the sign-off run and the own checks. Its sign-off run failed on
three small misses, which led to the threshold-swap stage
(``flow/vt_swap.tcl``, commits 24c15b4, 46c3075 and 8599c2b). The second pass
(commit 8599c2b) reused the ECO stage's database, since the ECO's inputs were
unchanged, and ran the new stage, the final stage, the sign-off run and the
own checks again. The figures of the README come from the second pass, except
where they name the first.

ECO stage (first pass)
----------------------

The routed database before the ECO, each mode and corner timed alone on the
stage's extraction (``build/flow/reports/eco_timing.txt``):

.. code-block:: text

   mode         corner          setup           hold
   long_range   SS           14.7 (0)       23.4 (0)
   long_range   FF          217.9 (0)     -13.2 (16)
   short_range  SS          276.9 (0)       23.4 (0)
   short_range  FF          454.8 (0)     -13.2 (16)
   scan_shift   SS          565.8 (0)      -20.4 (4)
   scan_shift   FF          690.5 (0)     -13.2 (21)

   Cells added: hold long_range 149, hold short_range 4, hold scan_shift 22,
   setup 0, slow_hold scan_shift 6; resized by the setup repair: 3
   Nets with changed pins: 368, every signal net routed again, violations left: 0
   Run time: 92 min

The hold repairs ended at the 8 ps margin in every mode (``Hold repair call 1
in long_range: worst hold slack 8.0 ps``), and the setup repair at SS left
+20.7 ps in long_range. The new fourth round, hold at SS, found the three
scan links in coarse power below the margin in scan_shift and took them to
+10.2 ps with six buffers. Detailed routing used about 36 GB on eight
threads and ended with 0 violations. The final stage took 8 min.

First sign-off pass (commit 5edfabe)
------------------------------------

The flow's timing of the final layout met setup everywhere (+15.0 ps at SS
in long_range) and missed hold at FF by 1.2 ps on two endpoints in every mode.
The sign-off run took 53 min and gave:

.. code-block:: text

   SIGNOFF FAIL courser_fft (not signed off): 25 passed; failed: slack, clocks, electrical, record
   fail hold/long_range/FF: -0.001166 ns (at least 0), u_buffers.g_buf[7].ram_wdata[13]_reg/QN to
        u_buffers.g_buf[7].u_ram.u_macro/wd_in[13]; 2 of 34405 endpoints miss, by 0.001809 ns in all
   fail hold/scan_shift/SS: -0.001031 ns (at least 0), scan_in[6] to u_coarse_power.pair_center[9]_reg/SI;
        1 of 34439 endpoints miss
   fail slew/long_range/SS: 7 pins over; worst _120476_/A2 0.3326 ns (at most 0.32)
   fail slew/long_range/FF: 13 pins over; worst _096327_/A2 0.3299 ns (at most 0.32)
   fail slew/long_range/TT: 61.73 ps (at most 60), u_twiddle.ram_wdata[2]_reg/CLK; 3 of 16864 pins over
   fail bench_latency_cycles: 2564, recorded as 2509 (within 50.2)
   ... (record: synth_cells, die, core and cell area, power, timed endpoints and
        wire length moved with the new RTL and layout; runs/signoff.csv was still r08's)

The own checks passed except ``make check-clock`` (357.9 ps at SS in long
range, 358.3 ps in short range). The misses and their causes:

- Hold at FF: the two SRAM write-data pins had been repaired to the 8 ps
  margin and lost 9.2 ps when the ECO stage routed the whole block again.
  Neither path has a hold buffer to resize; one is a register and an
  inverter.
- Hold at SS on ``scan_in[6]``: the flow's own timing gave +9.0 ps there. It
  loads the SDC before the parasitics, so the port budgets' reference
  register, picked at the mean clock arrival, is another one than in
  sign-off's order (parasitics, SDC, parasitics again), where the reference
  arrives 10 ps earlier.
- Slew: three signal nets, two of them driven by an SDFHx1 QN over about
  40 um, one by a BUFx10 with 61 loads. The ECO stage does not repair slew
  after its new routing.
- Clock-pin slew at TT: three registers on ``clock_leaf_75_out``, a leaf
  buffer (BUFx16f, super-low threshold) with 31 sinks that include the
  twiddle SRAM's clock pin 33 um away. The route stage's database already
  read 64.5 ps on the same pin at TT, so the tree stage's leaf clusters cause
  it, not the ECO.

Threshold-swap stage
--------------------

The three flavours of an ASAP7 cell have the same size and pins and differ
only in their threshold layers (the kit's LEFs of SDFHx1 L and R differ in
the LVTN/RVTN and LVTP/RVTP obstruction layers alone), so a swap changes no
wire. Timed by hand on the first pass's final layout, SDFHx1 in the regular
flavour gave the two write-data paths 10.8 and 10.0 ps more at FF than the
low flavour. The stage (physical document, Timing) reads the ECO stage's
database, loads each mode and corner in sign-off's order, and found exactly
the sign-off misses above, with sign-off's figures. Its report
(``build/flow/reports/vt_swap.txt``, 15 min):

.. code-block:: text

   Cells swapped (6):
     u_buffers.g_buf[7].ram_wdata[13]_reg   SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold; setup 156.6 ps at SS)
     u_fifo.ram_write_data[4]_reg           SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold; setup 577.7 ps at SS)
     input84                                BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (hold; setup 758.6 ps at SS)
     u_buffers.word[423]_reg                SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew; hold 34.3 ps through it)
     u_buffers.word[9]_reg                  SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew; hold 28.7 ps through it)
     place5482                              BUFx10_ASAP7_75t_L -> BUFx10_ASAP7_75t_SL (slew; hold 160.5 ps through it)
   Cells left alone (0):

The clock-pin slew is outside its reach, since the leaf buffer is already of
the fastest flavour. The stage's first version found no instance whose name
has brackets (commit 46c3075) and stopped; 8599c2b looks them up by their
escaped database names.

Second pass (commit 8599c2b)
----------------------------

The flow's timing of the final layout, each mode and corner alone
(``build/flow/reports/final_timing_summary.txt``):

.. code-block:: text

   mode         corner   setup_ps    hold_ps  setup_n   hold_n
   long_range   ss           15.0       22.9        0        0
   long_range   tt          148.3       14.9        0        0
   long_range   ff          214.1        4.2        0        0
   short_range  ss          269.2       22.9        0        0
   short_range  tt          385.9       14.9        0        0
   short_range  ff          451.6        4.2        0        0
   scan_shift   ss          563.9       17.6        0        0
   scan_shift   tt          647.7       12.4        0        0
   scan_shift   ff          688.5        4.2        0        0

The sign-off run took 52 min and gave:

.. code-block:: text

   SIGNOFF FAIL courser_fft (not signed off): 26 passed; failed: electrical, record; open: clocks
   fail slew/long_range/FF: 12 pins over; worst _096327_/A2 0.3273 ns (at most 0.32)
   fail slew/long_range/TT: 61.73 ps (at most 60), u_twiddle.ram_wdata[2]_reg/CLK; 3 of 16864 pins over [open: ...]
   figures: setup_slack_ns=0.015033 hold_slack_ns=0.004237 power_mw=130.58 die_area_um2=43899
            cell_area_um2=15746 wire_length_um=5.7922e+05 timed_endpoints=1.0359e+05

Slack now passes in every mode at every corner: setup +15.0 ps (long_range,
SS), hold +4.2 ps (FF, every mode), +7.6 ps at SS in scan_shift. The slew at
SS is gone. At FF the BUFx10 in the super-low flavour brought its net from
329.9 to 327.3 ps, still over 320 on 12 loads; the routed database before
the ECO already had 20 loads of that net over, up to 340.3 ps in the flow's
extraction, so placement and routing leave it so and the net needs
splitting before routing. Clock-pin slew stays at 61.7 ps, listed in
``signoff/pending`` before the run. ``record`` compared the figures with
release 1.0's ``runs/signoff.csv``; a recording run of the same layout at
the same commit, in a second checkout with the same build folder and an
output folder of its own, started beside it and wrote the new figures (its
own verdict: ``SIGNOFF FAIL ... failed: clocks, electrical``, since that
checkout's pending list had only the clock insertion row). IR drop is
1.31% at worst and power 130.6 mW on the workload, both estimates on
typical-only SRAM views; the DRC deck passes on 93 of 462 windows, LVS
(metal trace) and routing pass.

The own checks: ``make check-clock`` fails (357.9 ps at SS in long range,
358.3 ps in short range; TT 291.6 and FF 260.0 ps, skew 49.6 to 65.1 ps);
the scan shift through all eight chains on the final netlist, the SLVT
share (10.0%), the floorplan check (53.5% utilization), the own RTL checks,
the clock switching test on the final netlist, the hand-off views, their
read-back and the model tables pass (8 passed, 1 failed).

Third sign-off run (commit 300ed88)
-----------------------------------

With the renewed ``runs/signoff.csv`` and the two slew rows added to
``signoff/pending``, the sign-off run alone (``signoff run
signoff/courser_fft.toml -j 8``) on the same final layout took 45 min and
gave:

.. code-block:: text

   SIGNOFF OPEN courser_fft (not signed off): 27 passed; open: clocks, electrical

``record`` passes (17 of 17 items). The release run was not made, since it
admits no open item.

Repeatability
-------------

Whether detailed routing repeats at its pinned thread count was not
measured: the route stage was not run again, since a second detailed route
needs the 35 to 37 GB that each sign-off pass left too little room for on
this machine. The ECO stage's detailed route starts from no wires, like the
route stage's; its database and its run are in this record only once.
