# Courser-FFT

Courser-FFT is the range engine of one detector quadrant of an FMCW flash
lidar. It takes 1,024-sample chirps per pixel, finds the occupied coarse bins
with a 128-point FFT while the samples stream in, resolves each occupied bin
at eight times the resolution with Goertzel lanes that re-read the stored
samples, and sends one 64-bit detection record per resolved bin on an
AXI4-Stream port. It is one flat ASAP7 block, `courser_fft`, closed at 1.2 GHz
in three modes (`long_range`, `short_range`, `scan_shift`), with 12 SRAM
macros.

![Routed layout of courser_fft](doc/images/routed.png)

*Routed layout, run r03 (commit e6c0375), M4 (green), M5 (blue), M6 (red)
and M7 (violet): 406 x 102 um, pixel buffers along the south edge,
coarse-power banks at the north-west, twiddle table and detection FIFO at the
east end.*

**Status: not signed off.** The block is routed with no router violation and
streamed to GDS, and the whole sign-off run has been made on it in all three
modes (run r03): `SIGNOFF FAIL`, with 22 checks passed and 6 failed (rtl,
crossings, ir, slack, clocks, electrical). With the reset echo crossings
listed, a second whole run on the same layout gives `SIGNOFF OPEN`: 23 checks
pass, DRC and LVS among them, and rtl, ir, slack, clocks and electrical stay
open. The open items are listed below and in `signoff/pending`. The ECO
stage that repairs the hold, slew and clock-port misses stopped in detailed
routing on its first run (r04), so r03 stays the layout of record. The RTL is frozen at commit 541489e
(specification, section RTL freeze).

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | sign-off bench, run r03 |
| Latency, last sample to last record | 2,600 cycles | 2,509 (workload); 2,646 behind a zero segment | sign-off bench, r03; coarse-spectrum unit bench |
| Setup, every mode, SS/TT/FF | slack >= 0 | +14.6 ps worst (long_range, SS) | sign-off, r03 |
| Hold, long_range and short_range | slack >= 0 | +1.5 ps worst (FF) | sign-off, r03 |
| Hold, scan_shift | slack >= 0 | -95.8 ps (SS), 32 to 63 endpoints | sign-off, r03 |
| clk_eng insertion, every corner, both rates | 350 ps | 458.4 (SS), 361.2 (TT), 312.9 (FF) ps | `make check-clock`, r03 |
| clk_eng skew | 80 ps | 51.6 ps worst (FF) | `make check-clock`, r03 |
| Clock-pin slew at TT | 60 ps | 133.9 ps on one synchronizer, 24 pins over | sign-off clocks, r03 |
| Slew, every pin | Liberty and SDC | 528 pins over at SS, all on the scan-enable network | sign-off electrical, r03 |
| Static IR drop | 3% | 3.41% VDD, 3.45% VSS at the 64x21 banks (estimate, typical-only SRAM views) | sign-off ir, r03 |
| DRC, LVS, routing | no violation | pass (deck on 91 of 451 windows) | sign-off, r03 |
| Power, workload | none | 134.1 mW, 71.7 mW of it in the macros (estimate) | sign-off power, r03 |
| Utilization | 54% | 55.6% | `make check-layout`, r03 |
| Outline | 4:1 | 406.08 x 101.52 um | r03 |
| SLVT share | at most 32% | 10.6% | `make check-slvt-final`, r03 |
| Scan shift through 8 chains | every chain | pass on the final netlist | `make check-scan-final`, r03 |
| Clock switching, 20 switches each way | no phase under 417 ps, no sample lost | 417 ps shortest phase, none lost | `make check-switch`, commit 30968f9 |
| Four-state outputs after reset | none unknown | none unknown | `make check-reset-x`, commit 30968f9 |
| Resets in every cycle of a transfer | block recovers | 3,363 cases pass (3 seeds); 8 of 10 planted reset faults caught | `make check-reset-sweep`, commit 30968f9 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants, commit ed1c4d8 |
| Hand-off views read back | every view loads, no unmatched SDC name | pass | `make check-handoff`, r03 |
| Line and branch coverage | 90% | 100% and 100%, with 6 unreachable points excluded with reasons (99.77% and 99.51% without) | sign-off coverage, second r03 run |

Cells: 93,422 at synthesis and 102,502 in the final layout with LANE_GROUPS
= 2 (the plan assumed about 50,000; the specification's Size section gives
the breakdown). Run records are in `runs/`.

## Open items

- The ECO stage (`make eco`, `flow/eco.tcl`) repairs hold in scan_shift,
  buffers the clock ports and the clock mux's registers, and rebuilds the
  scan-enable tree, which would clear the slack, clocks and electrical misses
  of r03. Its first run stopped twice in detailed routing on pins left
  without access (DRT-1231, `runs/r04_eco_stopped.rst`); pin access is to be
  checked right after legalization in the next run. The shift hold misses
  should be repaired before routing instead: the flow's shift session left
  the gated registers untimed, because the kit's ICG view passes no edge with
  SE held at 1, and sign-off drops that condition.
- RTL against the final netlist (sign-off rtl): 1,466 of 15,467 registers
  are not paired, because synthesis turns the FFT delay lines into widened
  memories. A synthesis that maps the arrays to flops first passes the check
  on its netlist; it restarts the flow and waits for the next pass.
- Static IR drop of 3.4% at the two 64x21 banks against 3%: their M4 bars
  meet one M5 strap of each net. A finer macro grid over them is planned,
  which also restarts the flow at the floorplan.
- clk_eng insertion is 458 ps at SS against 350; the trunk takes about 250 ps
  of its 130 ps share across the 406 um strip. Skew meets its budget.
- A pixel that waits behind the FFT's zero segment in full-rate traffic can
  see 2,646 cycles of latency against 2,600 (specification, section Latency
  and throughput).
- The hand-off views (`make handoff`) are built from the r03 layout and read
  back clean (`make check-handoff`), but they carry the open items above
  until a layout passes (integration notes, section Status).
- Known weaknesses of the tests: five drawn mutants survive the bench, three
  of 30 and two of 20 in the sign-off run at commit ed1c4d8. Three of them
  change no output, although the sign-off proof does not settle them in its
  time. Mutant 28 negates a Booth digit of finalize that only ever reads
  copies of the cosine's sign bit and is therefore zero. Mutant 99 lets
  prev_power load outside a scan, whose looks come in consecutive cycles.
  Mutant 100 drops a term of zoom_group's room that issued_last already
  covers in the one step that reads it. The other two move an event by one
  clock cycle and change no specified behaviour. Mutant 19 lets the engine
  report idle one clk_eng cycle early after a record dropped by a fabric
  reset, when no pass is queued or running any more, and mutant 21 restarts
  clk_sr one cycle sooner after an engine reset in short range, which only
  metastability would punish. The reset sweep does not catch a synchronizer
  replaced by a wire either, nor a configuration sent before the rate
  restore, which the bench's reset_engine run catches. The DRC deck ran on
  91 of the die's 451 windows.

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
`make cts`, `make route` and `make final`, and `make eco` runs the ECO stage
on the routed database; each reruns only when the content of its inputs
changes. `build/` should be a link to a folder
outside the checkout.

    make signoff

builds the layout from a clean checkout to GDS (about three hours on four
threads), runs the whole sign-off (`signoff run signoff/courser_fft.toml`,
about 35 minutes with eight jobs) and then the project's own checks of the
final layout: the clk_eng insertion and skew check, the scan shift through
every chain on the final netlist, the SLVT share, the floorplan check, the
clock switching test, the four-state reset check and the reset sweep. Every
step runs, and the target fails if any failed.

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
