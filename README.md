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

*Final layout of run r11 (commit 72e0d57), drawn by `make picture`: 420.1 x
105.0 um, placed standard cells shaded (fillers left out), the 12 SRAM macros
outlined, clock, sample and scan pins on the west edge, AHB-Lite and stream
pins on the east edge.*

**Status: not signed off at one own target; release 1.1.** The layout of
record is run r11: the flow's stages from an empty build folder, with the
inputs of commit 72e0d57, judged by `make signoff` at that commit (run record
r11), and a clean clone's `make signoff` built the same layout again (run
r12). On it the sign-off command passes every check: `SIGNOFF PASS
courser_fft: 28 passed` in the recording run that wrote `runs/signoff.csv`,
and the release run (`signoff run signoff/courser_fft.toml --release`) at
commit 315c5c5, tagged `v1.1`, gives `SIGNOFF PASS courser_fft: 29 passed`. Of the own checks every one passes but
`make check-clock`: clk_eng insertion reads 355.5 ps at SS against the
specification's 350 ps (TT 290.3, FF 260.0). That target stays in
`signoff/pending` with its figure and cause after four tree designs and
r11's bounded leaves (run records of the clock attempts and of r11), so the
design is not signed off, and release 1.1 goes out from this layout with the
miss stated.

Release 1.0 (commit c2e8fff, tag `v1.0`, run r08) still builds at its
commit. Main differs from it in the flag rule on the last segment, finalize's
overlapped records and the clock mux's backstop (specification, RTL freeze),
and in the spine tree.

## Targets and measured results

Every figure below is of run r11's final layout or of main's RTL, from the
sign-off run and the own checks of `make signoff` at commit 72e0d57. That
sign-off run failed only on bookkeeping, two pending rows of r10 under which
nothing failed any more and figures recorded from r10; with the rows removed,
the recording run gave the same figures and `SIGNOFF PASS`. The own-check benches
were given one shared harness afterwards (commits 2c0947b and 4cc1780), and
print the same figures on the same seeds.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | sign-off bench |
| Latency, last sample to last record | 2,600 cycles | 2,574, worst over the workload and the pause cases of one and of two flagged bins at both rates (2,438.5 on the workload alone); 2,589.3 for three bins with LANE_GROUPS = 3 | sign-off bench; `make check-latency-groups`; run record of the latency of a pixel with LANE_GROUPS bins |
| Setup, every mode, SS/TT/FF | slack >= 0 | +15.5 ps worst (long_range, SS) | sign-off slack |
| Hold, every mode, SS/TT/FF | slack >= 0 | +3.6 ps at FF in every mode, +15.6 at SS in scan_shift | sign-off slack |
| clk_eng insertion, every corner, both rates | 350 ps | 355.5 (SS, fails), 290.3 (TT), 260.0 (FF) ps in long_range; 356.0 at SS in short_range | `make check-clock` |
| clk_eng skew | 80 ps | 53.1 ps worst (FF) | `make check-clock` |
| Clock-pin slew at TT, clock structure | 60 ps | 45.3 ps worst; structure passes | sign-off clocks |
| Slew, capacitance, every pin | Liberty and SDC | pass, worst slew 309.4 ps at SS and 263.4 ps at FF against 320 | sign-off electrical |
| Static IR drop | 3% | 1.08% worst (estimate, typical-only SRAM views) | sign-off ir |
| RTL against the final netlist | every register paired and equal | pass; 17 of 17,347 registers' next states (finalize's group registers) rest on 64 random runs of 20,000 cycles, not on a proof | sign-off rtl |
| DRC, LVS, routing | no violation | pass, 0 router violations (DRC deck on 95 of the die's 473 windows) | sign-off drc, lvs, routing |
| Power, workload | none | 118.0 mW (estimate, typical-only SRAM views) | sign-off power |
| Utilization | 53 to 55% | 53.6% | `make check-layout` |
| Outline | 4:1, at most 44,500 um2 (42,500 at RTL freeze) | 420.12 x 105.03 um, 44,125 um2 | sign-off goals |
| SLVT share | at most 32% | 10.8% | `make check-slvt-final` |
| Scan shift through 8 chains | every chain | pass on the final netlist | `make check-scan-final` |
| Clock switching, 20 switches each way | no phase under 417 ps, no sample lost | 417 ps shortest phase, none lost, seeds 1 to 4, on the RTL and on the final netlist | `make check-switch`, `make check-switch-netlist` |
| Clock mux in an engine reset | the clk_sr enable changes only on clk_sr edges while clk_sr runs; back on clk_lr within the reset | 600 sweep trials and 1,200 stale-request trials pass on the RTL | `make check-switch` (engine reset case) |
| Four-state outputs after reset | none unknown | none unknown | `make check-reset-x` on the RTL |
| Resets in every cycle of a transfer | block recovers | 3,099 cases pass (3 seeds); 8 of 10 planted reset faults caught (commit 30968f9) | `make check-reset-sweep` on the RTL |
| Segment marks in coarse power | every bin of a segment carries its marks | pass, 12 runs | `make check-segment-marks` on the RTL |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Line and branch coverage | 90% | pass, 100% of lines and branches, with 6 unreachable points excluded with reasons | sign-off coverage |
| Hand-off views read back | every view loads, no unmatched SDC name | pass | `make check-handoff` |

Cells: 100,290 at synthesis in the flow's count (100,089 in sign-off's), and
109,052 placed in the final layout (sign-off's count), with LANE_GROUPS = 2;
the plan assumed about 50,000 and the specification's Size section gives the
breakdown. Run records are in `runs/`.

## Open items

- clk_eng insertion is 355.5 ps at SS against 350 in long_range (356.0 in
  short_range) on r11's final layout (`clock_insertion` in
  `signoff/pending`); TT and FF meet it. The latest path holds the mux, the
  spine's four repeaters, a drop, the group gate and one leaf, the count
  that the stage budget allows (physical document, Stage budget), and the
  spine's repeaters and wires alone take 163 ps of it at SS. Faster cells at
  the drop and the group gate are the remaining steps (BUFx12 leaves below
  the gates gave 2 ps at the tree stage). The timing models carry the
  insertion for the chip's tree.
- Repeatability: a second build of the same inputs from a clean clone with
  an empty build folder and an empty HOME (run r12, `make signoff` at commit
  72e0d57, four threads and eight for detailed routing) gave r11's layout
  again. Every database through the route stage and every ECO repair script
  is identical byte for byte, and the final DEF, netlist, parasitics, GDS
  and timing summary are identical but for date fields. The ECO and
  threshold-swap databases differ in their bytes while their DEF is
  identical (run record r12).
- Run time. r11's stages took 5.6 min (synthesis), 3.1, 4.5 and 24.9 min
  (floorplan, global placement, placement, beside other simulation work),
  21 min (tree), 71 min (route, of which under a minute global and 57 min
  detailed, at a peak of 37.6 GB), 83 min (ECO), 6 min (threshold swaps)
  and 7 min (final). The sign-off run took 41 min beside the own checks
  (about 50 min with the hand-off). The routers' memory leaves no room for
  more than eight threads here.
- Hold after routing is closed by the ECO stage, which repairs hold on the
  extracted layout to a margin of 8 ps, repairs setup at SS by sizing, and
  then routes the whole block again (routing only the changed nets failed
  twice, runs r04 and r06), and by the threshold-swap stage, which swaps
  cells on what the new routing left below 3 ps of hold or over a slew
  limit, without touching a wire (run record r10; in r11 it found nothing
  to swap). The ECO stage writes its router violations and the layout's
  timing before the repair to its reports (`eco_drc_count.txt`,
  `eco_timing.txt`) but does not stop on them; the final stage's timing
  reports and sign-off's routing and slack checks judge the result.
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
for detailed routing; run r11 took 2 h 10 min through routing, 83 min for
the ECO stage, 6 min for the threshold swaps and 7 min for the final stage), then runs the whole sign-off (`signoff run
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
