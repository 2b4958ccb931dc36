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

*Placement after repair, run r02 (commit 414b85d): 406 x 102 um, pixel
buffers along the south edge, coarse-power banks at the north-west, twiddle
table and detection FIFO at the east end.*

**Status: not signed off.** The design is placed at full size with its
clock tree built and setup met after the tree. Routing, GDS and the whole sign-off run are still open (see
[Open items](#open-items)).

## Targets and measured results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | bench workload run, commit 961776d |
| Latency, last sample to last record | 2,600 cycles | 2,509 (workload); 2,646 behind a zero segment | bench workload run; coarse-spectrum unit bench |
| Setup at SS, long_range, after placement | WNS >= -42 ps (trial) | +12.9 ps, no failing endpoint | r02, commit 414b85d |
| clk_eng insertion, every corner | 350 ps | 459 (SS), 353 (TT), 302 (FF) ps | r02 tree, long_range |
| clk_eng skew | 80 ps | 38 (SS), 30 (TT), 34 (FF) ps | r02 tree, long_range |
| Setup and hold after the tree, long_range | 0 | setup 0 failing; hold -1.0 ps on 3 endpoints (estimated wires) | r02 |
| Utilization | 54% | 53% at placement | r02 |
| Outline | 4:1 | 406.08 x 101.52 um | r02 |
| SLVT share | at most 32% | 10.0% at placement | r02, `scripts/slvt_share.py` |
| Global-route overflow | 0 | 0 | r02 |
| Clock switching, 20 switches each way | no phase under 417 ps, no sample lost | 417 ps shortest phase, none lost | `make check-switch`, commit 668ed1b |
| Four-state outputs after reset | none unknown | none unknown | `make check-reset-x`, commit 668ed1b |
| Scan shift through 8 chains | every chain | pass on the placed netlist of the first run | `make check-scan`, tree of 07:06 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | `signoff --only mutants`, commit 961776d |
| Line and branch coverage | 90% | passes | `signoff --only coverage`, commit 541489e |
| Hold at FF, IR drop, DRC, LVS, slew, routed timing | see the specification | not run yet | |

Cells: 93,504 at synthesis with LANE_GROUPS = 2 (the plan assumed about
50,000; the specification's Size section gives the breakdown).

## Open items

- The clock tree misses its insertion budget at SS and TT (459 and 353 ps
  against 350); the trunk takes 241 ps of its 130 ps share, because the strip
  grew to 406 um with the cell count.
- Hold after the tree misses by 1.0 ps on 3 endpoints (estimated wires).
- A pixel that waits behind the FFT's zero segment in full-rate traffic can
  see 2,646 cycles of latency against 2,600 (specification, section Latency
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
