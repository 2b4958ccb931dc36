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

**Status: not signed off; release 1.0 passes the sign-off command.** Run r08
is the layout of record. The sign-off run inside `make signoff` gave
`SIGNOFF PASS courser_fft: 28 passed` in `long_range`, `short_range` and
`scan_shift` on the one routed database, and `signoff run
signoff/courser_fft.toml --release` on commit c2e8fff gave `SIGNOFF PASS
courser_fft: 29 passed` with the release bars met. The specification counts
the design as signed off only when one run gives SIGNOFF PASS and every own
check passes as well, and two of the project's own targets, which the
sign-off command does not measure, still miss:

- clk_eng insertion: 451.6 ps at SS and 377.3 ps at TT, against 350 ps
  (`make check-clock` fails).
- latency behind the FFT's zero segment: 2,646 cycles by the
  specification's table, against 2,600.

Both stand in `signoff/pending`. Release 1.0 is commit c2e8fff (tag `v1.0`)
and builds at that commit. Run r08 was built by `make signoff` in a fresh
clone with an empty build folder in two parts, through routing at commit
74b073b (run r07) and from the ECO stage on at 3143399, whose earlier
stages' inputs are the same content. The recording sign-off run was given
`SIGNOFF="signoff run signoff/courser_fft.toml --record"` so that it wrote
`runs/signoff.csv`. The RTL is frozen at commit 541489e (specification,
section RTL freeze).

## Targets and measured results

Figures come from run r08 (commit 3143399, RTL at 541489e) unless a row
names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | sign-off bench |
| Latency, last sample to last record | 2,600 cycles | 2,509 (workload); 2,646 behind a zero segment (2,629 measured) | sign-off bench; run record of the latency behind a zero segment |
| Setup, every mode, SS/TT/FF | slack >= 0 | +21.0 ps worst (long_range, SS) | sign-off slack |
| Hold, every mode, SS/TT/FF | slack >= 0 | +5.0 ps at FF in every mode; +13.6 at TT, +23.2 at SS | sign-off slack |
| clk_eng insertion, every corner, both rates | 350 ps | 451.6 (SS), 377.3 (TT), 340.6 (FF) ps in long_range; 452.0, 377.6, 340.9 in short_range | `make check-clock` |
| clk_eng skew | 80 ps | 69.0 ps worst (SS) | `make check-clock` |
| Clock-pin slew at TT, clock structure | 60 ps | pass, 54.9 ps worst | sign-off clocks |
| Slew, every pin | Liberty and SDC | pass | sign-off electrical |
| Static IR drop | 3% | 1.52% VDD, 1.37% VSS, worst at a clock buffer at (125.3, 18.1) um (estimate, typical-only SRAM views) | sign-off ir |
| RTL against the final netlist | every register paired and equal | pass | sign-off rtl |
| DRC, LVS, routing | no violation | pass, 0 router violations (DRC deck on 93 of the die's 462 windows) | sign-off drc, lvs, routing |
| Power, workload | none | 134.2 mW (estimate, typical-only SRAM views) | sign-off power |
| Utilization | 53 to 55% | 54.3% | `make check-layout` |
| Outline | 4:1, at most 44,500 um2 (42,500 at RTL freeze) | 411.48 x 102.87 um, 42,329 um2 | sign-off goals |
| SLVT share | at most 32% | 12.0% | `make check-slvt-final` |
| Scan shift through 8 chains | every chain | pass on the final netlist | `make check-scan-final` |
| Clock switching, 20 switches each way | no phase under 417 ps, no sample lost | 417 ps shortest phase, none lost, seeds 1 to 4, on the RTL and on the final netlist | `make check-switch`, `make check-switch-netlist` |
| Four-state outputs after reset | none unknown | none unknown | `make check-reset-x` on the RTL |
| Resets in every cycle of a transfer | block recovers | 3,363 cases pass (3 seeds); 8 of 10 planted reset faults caught (commit 30968f9) | `make check-reset-sweep` on the RTL |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off mutants |
| Line and branch coverage | 90% | pass, with 6 unreachable points excluded with reasons | sign-off coverage |
| Hand-off views read back | every view loads, no unmatched SDC name | pass | `make check-handoff` |

Cells: 93,444 at synthesis and 103,004 in the final layout with LANE_GROUPS
= 2 (the plan assumed about 50,000; the specification's Size section gives
the breakdown). Run records are in `runs/`.

## Open items

- clk_eng insertion is 451.6 ps at SS against 350 (`clock_insertion` in
  `signoff/pending`). Three tree designs were tried (run record of the clock
  attempts): the trunk's latest path is about 400 um of wire and five cells,
  about 250 ps, against a 130 ps share. The H-tree removed most of the
  padding but made skew and the TT figure worse than r03's spine. Putting
  the trunk on M6 and M7 is the next step, since the router kept the wide
  trunk rule on M4. Sign-off's clock checks (structure, clock-pin slew, port
  skew) pass, and the timing models carry the insertion for the chip's tree.
- A pixel that waits behind the FFT's zero segment in full-rate traffic can
  see 2,646 cycles of latency against 2,600. Three fixes were tried and none
  is in the design (run record of the latency behind a zero segment).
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
clock switching test, the four-state reset check and the reset sweep. The flow
stages are `make synth`, `make floorplan`, `make global_place`, `make place`,
`make cts`, `make route`, `make eco` and `make final`; each reruns only when
the content of its inputs changes. `build/` should be a link to a folder
outside the checkout.

    make signoff

builds the layout from a clean checkout to GDS (155 min in run r07, on
four threads and eight for detailed routing), runs the whole sign-off
(`signoff run signoff/courser_fft.toml`, about 30 minutes with eight jobs) and
then the project's own checks of the final layout: the clk_eng insertion and
skew check, the scan shift through every chain on the final netlist, the SLVT
share, the floorplan check, the clock switching test on the RTL and on the
final netlist, the four-state reset check and the reset sweep. It
ends by building the hand-off views into `build/handoff/` (`make handoff`),
reading them back (`make check-handoff`) and tabulating the timing models
(`make check-model-table`). Every step runs, and the target fails if any
failed; `make check-clock` fails on the layout of record (see Open items).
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
