# Courser-FFT

Courser-FFT is the range engine of one detector quadrant of an FMCW flash
lidar. It takes 1,024-sample chirps per pixel, finds the occupied coarse bins
with a 128-point FFT while the samples stream in, resolves each occupied bin
at eight times the resolution with Goertzel lanes that re-read the stored
samples, and sends one 64-bit detection record per resolved bin on an
AXI4-Stream port. It is one flat ASAP7 block, `courser_fft`, closed at 1.2 GHz
in three modes (`long_range`, `short_range`, `scan_shift`), with 12 SRAM
macros.

![Placement of courser_fft](doc/images/placement.png)

*Placement after repair, run r01 (commit 792d38e): 406 x 102 um, pixel
buffers along the south edge, coarse-power banks at the north-west, twiddle
table and detection FIFO at the east end.*

**Status: not signed off.** The design is placed at full size with a trial
clock tree. Routing, GDS and the whole sign-off run are still open (see
[Open items](#open-items)).

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | bench workload, `signoff --only bench`, commit a4d9339 |
| Latency, last sample to last record | 2,600 cycles | 2,499 | same run |
| Setup at SS, long_range, after placement | WNS >= -42 ps at the trial netlist | -52.1 ps (TNS -2,037.5 ps) | r01, commit 792d38e |
| clk_eng insertion, every corner | 350 ps | 642 (SS), 493 (TT), 412 (FF) ps | r01 trial tree |
| clk_eng skew | 80 ps | 85 ps | r01 trial tree |
| Utilization | 54% | 54% at placement | r01 |
| Outline | 4:1 | 406.08 x 101.52 um | r01 |
| SLVT share | at most 32% | 12.6% after the trial tree | r01 |
| Global-route overflow | 0 | 0 | r01 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff --only mutants`, commit a4d9339 |
| Line and branch coverage | 90% | passes | `signoff --only coverage`, commit a4d9339 |
| Hold at FF, IR drop, DRC, LVS, slew | see the specification | not run yet | |

Cells: 94,736 at the first synthesis with LANE_GROUPS = 2 (the plan assumed
about 50,000; the specification's Size section gives the breakdown).

## Open items

- The trial clock tree misses insertion (642 ps at SS against 350) and skew
  (85 ps against 80).
- Placement setup misses the trial target by 10 ps, in the coarse FFT's
  twiddle multipliers and the Goertzel lanes' second loop stage.
- A pixel that waits behind the FFT's zero segment in full-rate traffic can
  see 2,641 cycles of latency against 2,600 (specification, section Latency
  and throughput).
- Not yet built: routing, GDS, the hand-off views, `make signoff`, static IR
  drop, hold repair.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only its SIGNOFF PASS
counts as signed off), OpenROAD and OpenSTA, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test command, which CI runs, is:

    make ci

It checks that the bench vectors match the reference model, runs sign-off's
lock, design, bench and mutant checks, runs the flow through global
placement, runs sign-off's early checks on the placed database, holds the
placement to the floorplan with `scripts/check_floorplan.py`, and runs the
clock switching test and the four-state reset check. The flow stages are
`make synth`, `make floorplan`, `make place` and `make cts`; each reruns only
when the content of its inputs changes. `build/` should be a link to a folder
outside the checkout.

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
