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

*Final layout of run r05 (flow at commit e8254fe), drawn by `make picture`:
411.5 x 102.9 um, placed standard cells shaded (fillers left out), the 12
SRAM macros outlined, clock, sample and scan pins on the west edge, AHB-Lite
and stream pins on the east edge.*

**Status: not signed off.** Run r05, the second pass from synthesis, is
routed with no router violation and streamed to GDS, and the whole sign-off
has been run on it in all three modes. Checks that failed on r03 and now pass
are rtl, ir and clocks. Two checks stay open, each with a row in
`signoff/pending`:

- slack: hold misses of 10 to 14 ps at FF (92 to 104 endpoints) and 3 to 5 ps
  at TT after routing. Setup is met everywhere, by +6.8 ps at worst.
- electrical: 54 clock-gate test-enable pins are over the slew limit.

The first sign-off run on r05 reported `SIGNOFF FAIL`, because the pending
rows for rtl, ir and clocks no longer matched a failure and the recorded
figures were r03's. With those rows removed and the figures recorded
(`runs/signoff.csv`), the second whole run gives `SIGNOFF OPEN courser_fft
(not signed off): 26 passed; open: slack, electrical`. Two targets that the
sign-off command does not measure also miss:

- clk_eng insertion: 447.5 ps at SS and 371.6 ps at TT, against 350 ps.
- latency behind the FFT's zero segment: 2,646 cycles, against 2,600.

The RTL is frozen at commit 541489e (specification, section RTL freeze) and
did not change in this pass.

## Targets and measured results

Figures come from run r05 (flow at commit e8254fe, RTL at 541489e) unless a
row names another source.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Sustained rate, one bin per pixel | 1,024 cycles per pixel | 1,024 | sign-off bench |
| Latency, last sample to last record | 2,600 cycles | 2,509 (workload); 2,646 behind a zero segment (2,629 measured) | sign-off bench; run record of the latency behind a zero segment |
| Setup, every mode, SS/TT/FF | slack >= 0 | +6.8 ps worst (long_range, SS) | sign-off slack |
| Hold, long_range and short_range | slack >= 0 | -10.5 ps (FF, 92 endpoints), -3.4 ps (TT, 6 or 7) | sign-off slack |
| Hold, scan_shift | slack >= 0 | -14.3 ps (FF, 104 endpoints), -4.9 ps (TT, 7) | sign-off slack |
| clk_eng insertion, every corner, both rates | 350 ps | 447.5 (SS), 371.6 (TT), 335.1 (FF) ps in long_range; 447.8, 371.9, 335.3 in short_range | `make check-clock` |
| clk_eng skew | 80 ps | 69.3 ps worst (SS) | `make check-clock` |
| Clock-pin slew at TT, clock structure | 60 ps | pass | sign-off clocks |
| Slew, every pin | Liberty and SDC | 54 clock-gate SE pins over at SS, 0.889 ns worst | sign-off electrical |
| Static IR drop | 3% | 1.51% VDD, 1.36% VSS, worst at a clock buffer at (125.3, 18.1) um (estimate, typical-only SRAM views) | sign-off ir |
| RTL against the final netlist | every register paired and equal | pass | sign-off rtl |
| DRC, LVS, routing | no violation | pass, 0 router violations (DRC deck on 93 of the die's 462 windows) | sign-off drc, lvs, routing |
| Power, workload | none | 134.1 mW (estimate, typical-only SRAM views) | sign-off power |
| Utilization | 53 to 55% | 54.1% | `make check-layout` |
| Outline | 4:1, at most 42,500 um2 | 411.48 x 102.87 um, 42,329 um2 | sign-off goals |
| SLVT share | at most 32% | 12.1% | `make check-slvt-final` |
| Scan shift through 8 chains | every chain | pass on the final netlist | `make check-scan-final` |
| Clock switching, 20 switches each way | no phase under 417 ps, no sample lost | 417 ps shortest phase, none lost (seeds 1 to 4) | `make check-switch` on the RTL, clean-clone CI at commit 24bff67 |
| Four-state outputs after reset | none unknown | none unknown | `make check-reset-x` on the RTL, CI at 24bff67 |
| Resets in every cycle of a transfer | block recovers | 3,363 cases pass (3 seeds); 8 of 10 planted reset faults caught (commit 30968f9) | `make check-reset-sweep` on the RTL, CI at 24bff67 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off mutants |
| Line and branch coverage | 90% | pass, with 6 unreachable points excluded with reasons | sign-off coverage |
| Hand-off views read back | every view loads, no unmatched SDC name | pass | `make check-handoff` |

Cells: 93,444 at synthesis and 102,415 in the final layout with LANE_GROUPS
= 2 (the plan assumed about 50,000; the specification's Size section gives
the breakdown). Run records are in `runs/`.

## Open items

- Hold after routing (sign-off slack). The tree stage meets hold by +10 ps
  in every mode at FF, each mode timed alone. The route stage repairs hold
  after global routing in long_range only, with SS and FF in one session,
  and such a session misses hold that a single-corner session finds. The
  misses are scan links (QN to SI) and sample-port inputs. The ECO stage
  (`make eco`), which times and repairs each mode at each corner alone on
  extracted parasitics and reroutes only what it changed, was not run on
  r05. Its detailed-route step now leaves two free sites beside each new
  cell, after run r04 stopped on pins left without access.
- Test-enable slew (sign-off electrical). The tree stage copies each group
  clock gate into the regions of its flops, and every copy takes the test
  enable net of its original, so that leaf net of the scan-enable tree spans
  the strip. Since r05 the tree stage moves every such gate to the nearest
  leaf (commit 5f2e658), which brings the worst test-enable slew at SS from
  1,014 to 97 ps on r05's placement, judged at the tree stage only. The flow
  at the head of main therefore differs from the one that built r05 by this
  change, which has not been routed or signed off. The scan-enable tree
  itself, built at global placement, and the clock-port buffers now pass.
- clk_eng insertion is 447.5 ps at SS against 350 (`clock_insertion` in
  `signoff/pending`). Three tree designs were tried (run record of the clock
  attempts): the trunk's latest path is about 400 um of wire and five cells,
  about 250 ps, against a 130 ps share. The H-tree of r05 removed most of the
  padding but made skew and the TT figure worse than r03's spine. Putting
  the trunk on M6 and M7 is the next step, since the router kept the wide
  trunk rule on M4.
- A pixel that waits behind the FFT's zero segment in full-rate traffic can
  see 2,646 cycles of latency against 2,600. Three fixes were tried and none
  is in the design (run record of the latency behind a zero segment).
- The hand-off views (`make handoff`) are built from the r05 layout, which is
  not signed off, so they carry the open items above (integration notes,
  section Status). Release 1.0 has not been made: it needs one `make signoff`
  from a clean checkout with nothing open.
- Known weaknesses of the tests: five drawn mutants survive the bench, three
  of 30 and two of 20. Three of them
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
  restore, which the bench's reset_engine run catches. The clock switching
  test runs on the RTL only.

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
clock switching test, the four-state reset check and the reset sweep. It
ends by building the hand-off views into `build/handoff/` (`make handoff`)
and reading them back (`make check-handoff`). Every step runs, and the
target fails if any failed. `make pins` writes the pin order in `doc/` from
the hand-off, and `make picture` the layout picture above.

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
