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

*Final layout of run r08 (commit 3143399), drawn by `make picture`:
411.5 x 102.9 um, placed standard cells shaded (fillers left out), the 12
SRAM macros outlined, clock, sample and scan pins on the west edge, AHB-Lite
and stream pins on the east edge.*

The routed layout of run r09 (commit 73fc8e0, before the ECO stage, 419.0 x
104.8 um) is in `doc/images/layout_r09_route.png`, drawn by `make picture
PICTURE_DB=build/flow/route/5_route.odb
PICTURE_OUT=doc/images/layout_r09_route.png`.

**Status: not signed off.** Release 1.0 (commit c2e8fff, tag `v1.0`, run
r08) passes the sign-off command: the sign-off run inside `make signoff`
gave `SIGNOFF PASS courser_fft: 28 passed` in `long_range`, `short_range`
and `scan_shift` on the one routed database, and `signoff run
signoff/courser_fft.toml --release` gave `SIGNOFF PASS courser_fft: 29
passed`. The specification counts the design as signed off only when one
run gives SIGNOFF PASS and every own check passes as well, and release 1.0
misses two of the project's own targets: clk_eng insertion (451.6 ps at SS
against 350, `make check-clock`) and the latency behind the FFT's zero
segment (2,646 cycles by the specification's table against 2,600).

Main has moved on towards release 1.1 and has no signed-off layout yet:

- The coarse power applies the flag rule to the last segment's powers as
  they are written (specification, section RTL freeze). The top-level
  testbench now holds the source off for 0 to 130 cycles ahead of pixels of
  full-rate traffic, and its latency figure, the worst over that case and
  the workload, is 2,564 cycles against 2,600, so this target is met.
- The clk_eng tree is a spine with a drop per region (attempt 4 of the
  clock attempts run record). Run r09 took main from synthesis through
  detailed routing at commit 73fc8e0. On its routed database, before the
  ECO stage, `make check-clock` reads 358.0 ps at SS, 291.7 ps at TT and
  260.1 ps at FF, so SS still misses by 8 ps (`clock_insertion` in
  `signoff/pending`).
- The ECO stage, the final stage, sign-off, the own checks of a final
  layout and the hand-off have not run on r09. The layout figures in the
  table below therefore still come from release 1.0, whose RTL predates the
  flag rule change, except where a row names run r09.

Release 1.0 builds at its commit. Run r08 was built by `make signoff` in a
fresh clone with an empty build folder in two parts, through routing at
commit 74b073b (run r07) and from the ECO stage on at 3143399, whose earlier
stages' inputs are the same content.

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | sign-off bench, main (commit a522211) |
| Latency, last sample to last record | 2,600 cycles | 2,564, worst over the workload and the pauses case (2,444 on the workload alone) | sign-off bench, main (commit a522211) |
| Setup, every mode, SS/TT/FF | slack >= 0 | +21.0 ps worst (long_range, SS); r09 routed before the ECO +14.7 ps (flow's extraction) | sign-off slack, r08 (commit 3143399); r09 route reports |
| Hold, every mode, SS/TT/FF | slack >= 0 | +5.0 ps at FF in every mode, +13.6 at TT, +23.2 at SS; r09 routed before the ECO -13.2 ps at FF, -15.6 at SS in scan_shift | sign-off slack, r08; r09 route reports |
| clk_eng insertion, every corner, both rates | 350 ps | r09: 358.0 (SS), 291.7 (TT), 260.1 (FF) ps in long_range, 358.4 at SS in short_range, routed before the ECO; r08: 451.6, 377.3, 340.6 | `make check-clock`, r09 (commit 73fc8e0) and r08 |
| clk_eng skew | 80 ps | r09: 65.0 ps worst (FF); r08: 69.0 | `make check-clock`, r09 and r08 |
| Clock-pin slew at TT, clock structure | 60 ps | pass, 54.9 ps worst | sign-off clocks, r08 |
| Slew, every pin | Liberty and SDC | pass | sign-off electrical, r08 |
| Static IR drop | 3% | 1.52% VDD, 1.37% VSS, worst at a clock buffer at (125.3, 18.1) um (estimate, typical-only SRAM views) | sign-off ir, r08 |
| RTL against the final netlist | every register paired and equal | pass | sign-off rtl, r08 |
| DRC, LVS, routing | no violation | pass, 0 router violations (DRC deck on 93 of the die's 462 windows); r09: 0 router violations after detailed routing | sign-off drc, lvs, routing, r08; r09 route stage |
| Power, workload | none | 134.2 mW (estimate, typical-only SRAM views) | sign-off power, r08 |
| Utilization | 53 to 55% | 54.3% (r08); r09 54.7% planned at global placement | `make check-layout`, r08; `check_floorplan.py --planned`, r09 |
| Outline | 4:1, at most 44,500 um2 (42,500 at RTL freeze) | r09: 419.04 x 104.76 um, 43,899 um2; r08: 411.48 x 102.87 um, 42,329 um2 | floorplan stage, r09; sign-off goals, r08 |
| SLVT share | at most 32% | 12.0% | `make check-slvt-final`, r08 |
| Scan shift through 8 chains | every chain | pass on the final netlist | `make check-scan-final`, r08 |
| Clock switching, 20 switches each way | no phase under 417 ps, no sample lost | 417 ps shortest phase, none lost, seeds 1 to 4, on the RTL and on the final netlist | `make check-switch` (main), `make check-switch-netlist` (r08) |
| Four-state outputs after reset | none unknown | none unknown | `make check-reset-x` on the RTL, main |
| Resets in every cycle of a transfer | block recovers | 3,363 cases pass (3 seeds); 8 of 10 planted reset faults caught (commit 30968f9) | `make check-reset-sweep` on the RTL |
| Segment marks in coarse power | every bin of a segment carries its marks | pass, 12 runs | `make check-segment-marks` on the RTL, main |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants, main (commit a522211) |
| Line and branch coverage | 90% | pass, 1,769 of 1,769 lines and 823 of 823 branches, with 6 unreachable points excluded with reasons | sign-off coverage, main (commit a522211) |
| Hand-off views read back | every view loads, no unmatched SDC name | pass | `make check-handoff`, r08 |

The bench, mutant and coverage figures of main come from the sign-off
checks that `make ci` runs (`signoff run signoff/courser_fft.toml --only
lock,design,bench,mutants,coverage`), on a clean clone of commit a522211
with an empty HOME. Cells: 99,605 at synthesis with the
flag rule change (93,444 before it, and 103,004 in the final layout of r08)
with LANE_GROUPS = 2; the plan assumed about 50,000 and the specification's
Size section gives the breakdown. Run records are in `runs/`.

## Open items

- clk_eng insertion is 358.0 ps at SS against 350 on the routed database
  of run r09, before the ECO (`clock_insertion` in `signoff/pending`); TT
  and FF meet it. Four tree designs were tried (run record of the clock
  attempts). The latest path now holds the mux and seven cells, the count
  that the stage budget allows (physical document, Stage budget), with the
  trunk on M6 and M7. Global routing took the wide rule off one spine
  segment for congestion, which cost about 7 ps. Keeping that rule, or
  faster cells at the drop and the group gate (BUFx12 leaves below the gates
  gave 2 ps at the tree stage), are the remaining steps. Sign-off's clock
  checks passed on r08, and the timing models carry the insertion for the
  chip's tree.
- Run r09 has not been through the ECO, the final stage or sign-off. Its
  routed database misses hold by 13.2 ps at FF (16 endpoints in long range)
  and, on three scan links in coarse power, by 15.6 ps at SS and 7.5 ps at
  TT in scan_shift. The ECO stage now ends with a hold repair at SS in every
  mode for such links, which was run once on its own on r09's routed
  database (run record r09) but not yet as part of the stage. The global
  route repeats exactly at its eight threads (the same guides in two more
  sessions, run record r09); whether detailed routing does has not been
  measured, and the r09 record keeps its route stamp and database hash for
  that.
- Run time. r09's stages took 5 min (synthesis), 3, 2 and 18 min
  (floorplan, global placement, placement), 21 min (tree) and 85 min (route,
  of which 18 min global and 51 min detailed, at a peak of 37 GB). The ECO
  stage routes the whole block again (65 min of its time in run r08), and
  the sign-off run took 29 min in r08 and runs beside the own checks in
  `make signoff` now. The routers' memory leaves no room
  for more than eight threads on this machine's 47 GB.
- Hold after routing is closed by the ECO stage, which repairs hold on the
  extracted layout, repairs setup at SS by sizing, and then routes the whole
  block again. Routing only the changed nets failed twice (runs r04 and
  r06). The hold margin of 8 ps came out at +5.0 ps in sign-off (run r08),
  so a layout with less margin would need a second ECO round. Like the route
  stage, the ECO stage writes its router violations and the layout's timing
  before the repair to its reports (`eco_drc_count.txt`, `eco_timing.txt`)
  but does not stop on them; the final stage's timing reports and sign-off's
  routing and slack checks judge the result.
- Known weaknesses of the tests: three drawn mutants survive the bench, one
  of 30 and two of 20. None of them changes an output, although the sign-off
  proof does not settle them in its time. Mutant 28 negates a Booth digit of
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
  after its address phase), so they check that timing against itself. The
  segment marks check runs on the RTL only. The reset sweep does not catch a
  synchronizer replaced by a wire, nor a configuration sent before the rate
  restore, which the bench's reset_engine run catches. The clock switching
  test on the final netlist has no delays.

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
clock switching test, the four-state reset check, the reset sweep and the
segment marks check of coarse power. The flow
stages are `make synth`, `make floorplan`, `make global_place`, `make place`,
`make cts`, `make route`, `make eco` and `make final`; each reruns only when
the content of its inputs changes. `build/` should be a link to a folder
outside the checkout.

    make signoff

builds the layout from a clean checkout to GDS (on four threads and eight
for detailed routing; run r09 took 2 h 14 min through routing), then runs the whole sign-off (`signoff run
signoff/courser_fft.toml`, with eight jobs, its output kept in
`build/signoff_run.log`) beside the project's own checks of the final
layout: the clk_eng insertion and
skew check, the scan shift through every chain on the final netlist, the SLVT
share, the floorplan check, the clock switching test on the RTL and on the
final netlist, the four-state reset check, the reset sweep and the segment
marks check. It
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
