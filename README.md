# Courser-FFT

Courser-FFT is the range engine of one detector quadrant of an FMCW flash
lidar. It takes 1,024-sample chirps per pixel, finds the occupied coarse bins
with a 128-point FFT while the samples stream in, resolves each occupied bin
at eight times the resolution with Goertzel lanes that re-read the stored
samples, and sends one 64-bit detection record per resolved bin on an
AXI4-Stream port. It is one flat ASAP7 block, `courser_fft`, closed at 1.2 GHz
in three modes (`long_range`, `short_range`, `scan_shift`), with 12 SRAM
macros.

![Layout of courser_fft](doc/images/layout.png)

*Final layout of run r11 (flow stages as at commit 939d124, RTL of 7b43da1;
not through sign-off), drawn by `make picture`: 420.1 x 105.0 um, placed standard cells shaded (fillers left out), the 12
SRAM macros outlined, clock, sample and scan pins on the west edge, AHB-Lite
and stream pins on the east edge.*

**Status: not signed off.** Main's RTL has two mends since the last layout
that sign-off judged: finalize overlaps the records of one round, so a pixel
with LANE_GROUPS flagged bins meets the latency limit behind the FFT's zero
segment, and the clock mux's backstop acts only when clk_sr cannot answer
(specification, RTL freeze). Their layout is run r11, from synthesis, with a
tree stage whose leaf groups are bounded by distance, an own leaf buffer for
each SRAM clock pin, and a slew margin in the repairs before detailed routing
(run record r11). At commit 939d124 it was routed with no router violation.
On the routed database, before the ECO stage, r10's two sign-off misses are
gone (worst clock-pin slew at TT 45.3 ps against 60, and no signal pin over
291.1 ps against 320, both on the flow's extraction), setup at SS is +12.2
ps, hold misses on one to four endpoints per mode and corner by up to 15.6
ps, and clk_eng insertion reads 353.2 ps at SS against 350. The ECO stage
then repaired hold to its 8 ps margin in every mode with 123 buffers and
routed the block again with no violation, and the threshold-swap stage,
timing every mode and corner in sign-off's order on its own extraction,
found no hold path below 3 ps and no pin over its slew limit. The final
stage's timing of the final layout meets setup (+15.5 ps at SS) and hold
(+3.6 ps at FF) in every mode and corner. The own checks of the final
layout and the sign-off run of r11 have not been run.

The last layout with a sign-off verdict is run r10, of the RTL before the
mends: the RTL with the flag rule on the last segment and the spine clk_eng
tree, taken from synthesis through routing in run r09 and through the ECO
stage, the threshold-swap stage, the final stage and sign-off in run r10.
`make signoff` at commit 8599c2b gave `SIGNOFF FAIL courser_fft (not signed
off): 26 passed; failed: electrical, record; open: clocks`, and of the own
checks every one passed but `make check-clock` (8 passed, 1 failed).
`record` failed because `runs/signoff.csv` still held release 1.0's
figures; a recording run of the same layout and commit wrote the new
figures, which are committed. With those figures and the pending rows
below, the sign-off run on the same layout at commit 300ed88 gave `SIGNOFF
OPEN courser_fft (not signed off): 27 passed; open: clocks, electrical`.
Three items stay open on r10, each in `signoff/pending`:

- clk_eng insertion: 357.9 ps at SS against 350 (`make check-clock`); TT
  and FF meet it.
- Clock-pin slew at TT: three registers at 61.7 ps against sign-off's 60 ps,
  on one leaf buffer of the tree.
- Signal slew at FF: 12 loads of one net at up to 327.3 ps against the
  SDC's 320 ps.

The specification counts the design as signed off only when one run gives
SIGNOFF PASS and every own check passes, so release 1.1 is not made: a
release run (`signoff run signoff/courser_fft.toml --release`) admits no open
item, and it was not run.

Release 1.0 (commit c2e8fff, tag `v1.0`, run r08) still builds at its commit.
It passes the sign-off command (`SIGNOFF PASS courser_fft: 29 passed` in its
release run) and misses two own targets: clk_eng insertion (451.6 ps at SS)
and the latency behind the FFT's zero segment (2,646 cycles by the
specification's table against 2,600), which main now meets (2,574 cycles in
the bench, and 2,589.3 with three groups).

## Targets and measured results

Rows whose source is r10 are of run r10's layout, whose RTL is older than
main's; rows whose source is main are of the present RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | sign-off bench, main (CI's clean clone of 7b43da1) |
| Latency, last sample to last record | 2,600 cycles | 2,574, worst over the workload and the pause cases of one and of two flagged bins at both rates (2,438.5 on the workload alone); 2,589.3 for three bins with LANE_GROUPS = 3 | sign-off bench, main (7b43da1); `make check-latency-groups`; run record of the latency of a pixel with LANE_GROUPS bins |
| Setup, every mode, SS/TT/FF | slack >= 0 | +15.0 ps worst (long_range, SS) | sign-off slack, r10 |
| Hold, every mode, SS/TT/FF | slack >= 0 | +4.2 ps at FF in every mode, +7.6 at SS in scan_shift | sign-off slack, r10 |
| clk_eng insertion, every corner, both rates | 350 ps | 357.9 (SS, fails), 291.6 (TT), 260.0 (FF) ps in long_range; 358.3 at SS in short_range | `make check-clock`, r10 |
| clk_eng skew | 80 ps | 65.1 ps worst (FF) | `make check-clock`, r10 |
| Clock-pin slew at TT, clock structure | 60 ps | open: 61.7 ps on 3 of 16,864 clock pins; structure passes | sign-off clocks, r10 |
| Slew, every pin | Liberty and SDC | open at FF: 12 loads of one net up to 327.3 ps against 320; SS and TT pass | sign-off electrical, r10 |
| Static IR drop | 3% | 1.31% worst (estimate, typical-only SRAM views) | sign-off ir, r10 |
| RTL against the final netlist | every register paired and equal | pass | sign-off rtl, r10 |
| DRC, LVS, routing | no violation | pass, 0 router violations (DRC deck on 93 of the die's 462 windows) | sign-off drc, lvs, routing, r10 |
| Power, workload | none | 130.6 mW (estimate, typical-only SRAM views) | sign-off power, r10 |
| Utilization | 53 to 55% | 53.5% | `make check-layout`, r10 |
| Outline | 4:1, at most 44,500 um2 (42,500 at RTL freeze) | 419.04 x 104.76 um, 43,899 um2 | sign-off goals, r10 |
| SLVT share | at most 32% | 10.0% | `make check-slvt-final`, r10 |
| Scan shift through 8 chains | every chain | pass on the final netlist | `make check-scan-final`, r10 |
| Clock switching, 20 switches each way | no phase under 417 ps, no sample lost | 417 ps shortest phase, none lost, seeds 1 to 4, on the RTL and on the final netlist of r10 | `make check-switch`, `make check-switch-netlist`, r10 |
| Clock mux in an engine reset | the clk_sr enable changes only on clk_sr edges while clk_sr runs; back on clk_lr within the reset | 600 sweep trials and 1,200 stale-request trials pass on the RTL | `make check-switch` (engine reset case), main |
| Four-state outputs after reset | none unknown | none unknown | `make check-reset-x` on the RTL, r10 |
| Resets in every cycle of a transfer | block recovers | 3,357 cases pass (3 seeds); 8 of 10 planted reset faults caught (commit 30968f9) | `make check-reset-sweep` on the RTL, r10 |
| Segment marks in coarse power | every bin of a segment carries its marks | pass, 12 runs | `make check-segment-marks` on the RTL, r10 |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, main (69f9e39) |
| Line and branch coverage | 90% | pass, 100% of lines and branches, with 6 unreachable points excluded with reasons | sign-off coverage, main (69f9e39) |
| Hand-off views read back | every view loads, no unmatched SDC name | pass | `make check-handoff`, r10 |

Run r10's figures come from `make signoff` at commit 8599c2b in the working
checkout, whose stages through routing were run r09's (the same input
content) and whose ECO stage ran in the first pass at 5edfabe (run record
r10). That is not a clean clone with an empty build folder. Main's RTL and
tree stage have changed since, so `make signoff` at main builds run r11's
layout from synthesis.

Cells: 100,290 at synthesis in the flow's count on main's RTL (99,605 on
r10's), and 107,816 placed in the final layout of r10 (sign-off's count),
108,941 in r11's routed database (taps aside), with LANE_GROUPS = 2; the plan assumed about 50,000 and the
specification's Size section gives the breakdown. Run records are in
`runs/`.

## Open items

- clk_eng insertion is 357.9 ps at SS against 350 on the final layout of
  run r10 (`clock_insertion` in `signoff/pending`), and 353.2 ps on r11's
  routed database, where the global route kept the wide rule of every
  trunk net; TT and FF meet it. Four tree designs were tried (run record of
  the clock attempts). The latest path holds the mux and seven cells, the
  count that the stage budget allows (physical document, Stage budget),
  with the trunk on M6 and M7. Faster cells at the drop and the group gate
  (BUFx12 leaves below the gates gave 2 ps at the tree stage) are the
  remaining steps. The timing models carry the insertion for the chip's
  tree.
- Clock-pin slew at TT on r10: three registers on `clock_leaf_75_out` read
  61.7 ps against sign-off's 60 ps (`courser_fft:clocks:slew/*/TT`); the
  leaf also carried the twiddle SRAM's clock pin 33 um away. The tree stage
  now splits every leaf group to at most 40 um and gives each SRAM clock pin
  a leaf of its own, and r11's routed database reads 45.3 ps at worst. The
  row stays until sign-off runs on r11's final layout.
- Signal slew at FF on r10: 12 loads of one net, `net5474`, read up to
  327.3 ps against the SDC's 320 ps (`courser_fft:electrical:slew/*/FF`),
  one BUFx10 for 61 loads from placement's repair. The repairs before
  detailed routing now keep a 15% slew margin, and r11's routed database
  has no signal pin over 291.1 ps. The row stays until sign-off runs on
  r11's final layout.
- Hold after routing is closed by the ECO stage, which repairs hold on the
  extracted layout to a margin of 8 ps, repairs setup at SS by sizing, and
  then routes the whole block again (routing only the changed nets failed
  twice, runs r04 and r06), and by the threshold-swap stage, which swaps
  cells on what the new routing left below 3 ps of hold or over a slew
  limit, without touching a wire (run record r10). The ECO stage writes its
  router violations and the layout's timing before the repair to its reports
  (`eco_drc_count.txt`, `eco_timing.txt`) but does not stop on them; the
  final stage's timing reports and sign-off's routing and slack checks judge
  the result.
- Repeatability: the global route repeats exactly at its eight threads (the
  same guides in two more sessions, run record r09). Whether detailed
  routing does has not been measured, because a second detailed route needs
  35 to 37 GB of this machine's 47 GB and could not run beside the sign-off
  runs; r09's record keeps its route stamp and database hash for that.
- Run time. r11's stages took 5.6 min (synthesis), 3.1, 4.5 and 24.9 min
  (floorplan, global placement, placement, beside other simulation work),
  21 min (tree) and 71 min (route, of which under a minute global and 57
  min detailed, at a peak of 37.6 GB). In run r10 the ECO stage took 92
  min, the threshold-swap stage 15 min, the final stage 8 min, and the
  sign-off run 53 min, beside the own checks. The routers' memory leaves no
  room for more than eight threads here.
- Known weaknesses of the tests: three drawn mutants survive the bench, one
  of 30 and two of 20. None of them changes an output, although the sign-off
  proof does not settle them in its time. Mutant 29 negates a Booth digit of
  finalize that only ever reads copies of the cosine's sign bit and is
  therefore zero. Mutant 99 drops a term of zoom_group's room that
  issued_last already covers in the one step that reads it. Mutant 91 lets
  group 1's queue_bin load whenever pass_valid is high, also with the queue
  full. The scheduler offers a pass only to a group whose queue is empty and
  which has no offer pending, and withdraws the offer on the first edge with
  pass_ready high, which is the edge that fills the queue. pass_valid
  therefore never meets a full queue: that holds after reset and every step
  keeps it, so the extra loads never happen. The bench's timed configuration
  writes, COARSE reads and engine resets place themselves by latencies taken
  from the RTL (bin 0 of the last segment 163 or 164 cycles after the last
  sample, a configuration write three clk_fab cycles and three clk_eng edges
  after its address phase), so they check that timing against itself, and
  its bound on the rise of `sample_ready` after an engine reset infers the
  bundle's crossing into clk_eng, which the interface does not state. The
  segment marks check runs on the RTL only. The reset sweep does not catch a
  synchronizer replaced by a wire, nor a configuration sent before the rate
  restore, which the bench's reset_engine run catches. The clock switching
  test on the final netlist has no delays, and its engine reset case runs on
  the clock mux of the RTL alone.
- LANE_GROUPS = 3 is built only by `make check-latency-groups`, which runs
  the three-bin pause case. The bench's reset_engine and reset_fabric runs
  fail with three groups, because the bench's models of the stream slice and
  of the engine's idle cycle assume the records of a pixel far apart. With
  two groups, removing the term of finalize that holds a start while an empty
  record waits at a full FIFO changes no record, so the bench cannot see it;
  finalize's argument that its one divider needs no retry holds for at most
  three groups, and an assertion states it.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD and OpenSTA, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It checks that the bench vectors match the reference model, runs sign-off's
lock, design, bench, mutant and coverage checks, runs the flow through global
placement, runs sign-off's early checks on the placed database, holds the
placement to the floorplan with `scripts/check_floorplan.py`, and runs the
clock switching test, the four-state reset check, the reset sweep, the
segment marks check of coarse power and the latency check with the design
built at three lane groups. The flow
stages are `make synth`, `make floorplan`, `make global_place`, `make place`,
`make cts`, `make route`, `make eco`, `make vt_swap` and `make final`; each reruns only when
the content of its inputs changes. `build/` should be a link to a folder
outside the checkout.

    make signoff

builds the layout from a clean checkout to GDS (on four threads and eight
for detailed routing; run r09 took 2 h 14 min through routing, and run r10
92 min for the ECO stage, 15 min for the threshold swaps and 8 min for the
final stage), then runs the whole sign-off (`signoff run
signoff/courser_fft.toml`, with eight jobs, its output kept in
`build/signoff_run.log`) beside the project's own checks of the final
layout: the clk_eng insertion and
skew check, the scan shift through every chain on the final netlist, the SLVT
share, the floorplan check, the clock switching test on the RTL and on the
final netlist, the four-state reset check, the reset sweep, the segment
marks check and the latency check at three lane groups. It
ends by building the hand-off views into `build/handoff/` (`make handoff`),
reading them back (`make check-handoff`) and tabulating the timing models
(`make check-model-table`). Every step runs, and the target fails if any
failed. The hand-off, the pin order and the model tables name the layout
by `LAYOUT_RUN`, which is the checked-out commit unless it is given, for
example `make signoff LAYOUT_RUN="r10 (commit 1234567)"`.
`make pins` and `make model-table` write the pin order and the timing-model
tables in `doc/` from the hand-off, and `make picture` the layout picture
above.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `courser_fft` |
| `tb/` | the top-level testbench and simulation models of the SRAM macros |
| `model/` | bit-exact Python reference model |
| `tests/` | generated bench vectors and their generator, own checks |
| `constraints/` | one SDC per mode and the shared clock, port and crossing files |
| `flow/` | Tcl flow stages |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, floorplan and clocking, integration notes, design review |
| `runs/` | runs table and records |
