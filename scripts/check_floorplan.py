#!/usr/bin/env python3
"""Checks a placed courser_fft database and the flow settings against the floorplan and the scan plan."""

import argparse
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

# The plan
ASPECT = 4.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_TARGET = 54.0
# Before the tree, the tree, hold and repair cells that the core was sized
# for are missing, so a placed database is checked with their planned area
# added (--planned).
UTILIZATION_RANGE = (53.0, 55.0)
TOP_ROUTING_LAYER = 7
# A macro may sit up to one M4 track pitch off its edge, where flush would
# put its pins off the tracks (the 64x21 banks on the north edge).
FLUSH_UM = 0.048

WEST_PORTS = ["clk_lr", "clk_sr", "clk_fab", "clk_scan", "rst_eng_n", "sample_*", "test_mode", "scan_en", "scan_in*", "scan_out*"]
EAST_PORTS = ["ahb_*", "m_axis_*", "rst_fab_n"]

# Macro masters: how many, under which unit, and which core edge they sit on
MACROS = {
    "fakeram7_64x21": (2, "u_coarse_power", "north"),
    "fakeram_256x64": (8, "u_buffers", "south"),
    "fakeram7_256x34": (1, "u_twiddle", "south"),
    "fakeregfile_128x64": (1, "u_fifo", "south"),
}
PIXEL_BUFFER = "fakeram_256x64"
WEST_TO_EAST = [["fakeram7_64x21"], ["fakeram_256x64"], ["fakeram7_256x34", "fakeregfile_128x64"]]

CHAINS = 8
FABRIC_CHAIN = 7
SOURCE_CLOCKS = {"clk_lr", "clk_sr", "clk_fab", "clk_scan"}

SETTINGS = ["target_utilization", "added_buffers", "added_buffer_area", "aspect_ratio", "row_halo", "signal_layers",
            "clock_layers"]


class Unreadable(Exception):
    pass


results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def plain(name):
    return name.replace("\\", "")


def bit_of(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", plain(name))
    return (found[1], int(found[2])) if found else (plain(name), None)


def read_settings(path):
    """The flow's Tcl settings, by sourcing them in tclsh."""
    if not path.is_file():
        raise Unreadable(f"no settings file {path}")
    path = path.resolve()
    script = f"source {{{path}}}\n" + "".join(f'puts "{name}=[set {name}]"\n' for name in SETTINGS)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, cwd=path.parent.parent)
    if run.returncode:
        raise Unreadable(f"tclsh could not read {path}: {run.stderr.strip()}")
    return dict(line.split("=", 1) for line in run.stdout.splitlines() if "=" in line)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def check_outline(block, settings, planned):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report("aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE,
           f"die {width:.2f} x {height:.2f} um is {ratio:.3f}:1 (plan 4:1 within 2%); "
           f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um; flow aspect_ratio {settings['aspect_ratio']}")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    added = float(settings["added_buffers"]) * float(settings["added_buffer_area"]) if planned else 0.0
    percent = 100 * (cells + macros + added) / core_area
    low, high = UTILIZATION_RANGE
    report("utilization", low <= percent <= high,
           f"{percent:.1f}% (cells {cells:,.0f} um2, macros {macros:,.0f} um2"
           f"{f', planned tree and repair cells {added:,.0f} um2' if planned else ''}, core {core_area:,.0f} um2); "
           f"plan {UTILIZATION_TARGET:g}%, accepted {low:g} to {high:g}; flow target_utilization {settings['target_utilization']}")
    return die, core


def check_ports(block, die):
    edges, unplaced, unplanned, wrong = {}, [], [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        boxes = [box_um(block, box) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            unplaced.append(name)
            continue
        x0, y0, x1, y1 = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        edge = "west" if x0 <= die[0] + FLUSH_UM else "east" if x1 >= die[2] - FLUSH_UM else "south" if y0 <= die[1] + FLUSH_UM else "north"
        edges[name] = (edge, (x0 + x1) / 2, (y0 + y1) / 2)
        planned = "west" if any(fnmatch.fnmatchcase(name, p) for p in WEST_PORTS) else "east" if any(fnmatch.fnmatchcase(name, p) for p in EAST_PORTS) else None
        if planned is None:
            unplanned.append(name)
        elif planned != edge:
            wrong.append(f"{name} on the {edge} edge")
    faults = [f"{len(unplaced)} unplaced ({', '.join(sorted(unplaced)[:4])})"] * bool(unplaced)
    faults += [f"not in the plan: {', '.join(sorted(unplanned)[:4])}"] * bool(unplanned)
    faults += [f"{len(wrong)} off their edge: {', '.join(sorted(wrong)[:4])}"] * bool(wrong)
    west = sum(edge == "west" for edge, _, _ in edges.values())
    report("port_edges", not faults, "; ".join(faults) or f"{west} ports west, {len(edges) - west} east, as planned")

    buses = {}
    for name, (edge, x, y) in edges.items():
        base, bit = bit_of(name)
        if bit is not None:
            buses.setdefault(base, []).append((bit, edge, x, y))
    disordered = []
    for base, bits in sorted(buses.items()):
        bits.sort()
        along = [y if edge in ("west", "east") else x for _, edge, x, y in bits]
        steps = [b - a for a, b in zip(along, along[1:])]
        if len({edge for _, edge, _, _ in bits}) > 1 or not (all(s > 0 for s in steps) or all(s < 0 for s in steps)):
            disordered.append(base)
    report("bus_order", not disordered and bool(buses),
           f"out of bit order: {', '.join(disordered)}" if disordered else f"{len(buses)} buses in bit order" if buses else "no bus found")


def check_macros(block, core, halo):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found.setdefault(inst.getMaster().getName(), []).append(inst)

    faults = []
    for master, (count, unit, _) in MACROS.items():
        insts = found.get(master, [])
        if len(insts) != count:
            faults.append(f"{len(insts)} {master} (plan {count})")
        faults += [f"{plain(i.getName())} is not under {unit}" for i in insts if not plain(i.getName()).startswith(unit)]
    faults += [f"{len(insts)} {master}, not in the plan" for master, insts in found.items() if master not in MACROS]
    report("macro_count", not faults, "; ".join(faults) or ", ".join(f"{count} {master}" for master, (count, _, _) in MACROS.items()))
    planned = [inst for master in MACROS for inst in found.get(master, [])]
    if not planned:
        return

    turned = [f"{plain(i.getName())} {i.getOrient()}" for i in planned if i.getOrient() not in ("R0", "MY")]
    report("macro_orientation", not turned, f"not R0 or MY: {', '.join(turned)}" if turned else f"{len(planned)} macros in R0 or MY")

    loose = []
    for inst in planned:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        edge = MACROS[inst.getMaster().getName()][2]
        gap = y0 - core[1] if edge == "south" else core[3] - y1
        if abs(gap) > FLUSH_UM:
            loose.append(f"{plain(inst.getName())} {gap:.3f} um off the {edge} edge")
    report("macro_edges", not loose, "; ".join(loose[:4]) if loose else f"pixel buffers, twiddle table and FIFO flush south, 64x21 flush north, within {FLUSH_UM} um")

    spans = [[box_um(block, i.getBBox()) for master in group for i in found.get(master, [])] for group in WEST_TO_EAST]
    crossed = [f"{' and '.join(WEST_TO_EAST[n])} reach east of {' and '.join(WEST_TO_EAST[n + 1])}"
               for n in range(len(spans) - 1) if spans[n] and spans[n + 1] and max(b[2] for b in spans[n]) > min(b[0] for b in spans[n + 1])]
    report("macro_order", not crossed, "; ".join(crossed) or "64x21 west of the pixel buffers, twiddle table and FIFO east of them")

    buffers = sorted(found.get(PIXEL_BUFFER, []), key=lambda i: i.getBBox().xMin())
    faults, channels = [], []
    for left, right in zip(buffers[0::2], buffers[1::2]):
        channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        channels.append(f"{channel:.2f}")
        if left.getOrient() != "MY" or right.getOrient() != "R0" or channel <= 0:
            faults.append(f"{plain(left.getName())} {left.getOrient()} and {plain(right.getName())} {right.getOrient()} {channel:.2f} um apart")
    report("pixel_pairs", not faults and len(buffers) == 8,
           "; ".join(faults) if faults else f"four MY/R0 pairs around pin channels of {', '.join(channels)} um" if len(buffers) == 8 else "not eight pixel buffers")

    intruders = []
    for inst in planned:
        x0, y0, x1, y1 = box_um(block, inst.getBBox())
        keepout = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
        for row in block.getRows():
            r = box_um(block, row.getBBox())
            if r[0] < keepout[2] and r[2] > keepout[0] and r[1] < keepout[3] and r[3] > keepout[1]:
                intruders.append(f"row {row.getName()} within {halo:g} um of {plain(inst.getName())}")
                break
    report("macro_halos", not intruders, "; ".join(intruders[:4]) if intruders else f"no row within the flow's row_halo of {halo:g} um around any macro")


def clock_sources(iterm, cache):
    """The clock ports behind a register's clock pin, through buffers, gates and muxes; ICGs by their CLK pin alone."""
    net = iterm.getNet()
    if net is None:
        return set()
    if net.getName() in cache:
        return cache[net.getName()]
    first, seen, waiting, found = net.getName(), set(), [net], set()
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found |= {plain(b.getName()) for b in net.getBTerms()} & SOURCE_CLOCKS
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            inst = driver.getInst()
            name = inst.getMaster().getName()
            if name.startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL")) or inst.getMaster().isBlock():
                continue
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None and (not name.startswith("ICG") or pin.getMTerm().getName() == "CLK"):
                    waiting.append(pin.getNet())
    cache[first] = found
    return found


def scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


def next_in_chain(net):
    """The scan inputs and scan_out ports that a net reaches directly or through buffers and inverters."""
    found, waiting, seen = [], [net], set()
    while waiting:
        net = waiting.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        found += [("port", plain(b.getName())) for b in net.getBTerms() if plain(b.getName()).startswith("scan_out")]
        for sink in net.getITerms():
            if not sink.isInputSignal():
                continue
            inst = sink.getInst()
            if scan_flop(inst) and sink.getMTerm().getName() == "SI":
                found.append(("flop", inst))
            elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                waiting += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
    return found


def check_chains(block, required):
    ports = {plain(b.getName()): b for b in block.getBTerms()}
    starts = [ports.get(f"scan_in[{c}]") for c in range(CHAINS)]
    if None in starts:
        report("scan_chains", False, "the scan_in[7:0] ports are missing")
        return
    heads = [next_in_chain(b.getNet()) if b.getNet() else [] for b in starts]
    if not any(heads):
        if required:
            report("scan_chains", False, "not stitched")
        else:
            print("NOTE scan_chains: not stitched, so not judged (--chains makes this a failure)")
        return

    cache, faults, sizes, chained = {}, [], [], set()
    for c, start in enumerate(starts):
        flops, step, domains = [], heads[c], set()
        while True:
            if len(step) != 1:
                faults.append(f"chain {c} {'breaks' if not step else 'forks'} after {len(flops)} flops")
                break
            kind, item = step[0]
            if kind == "port":
                if item != f"scan_out[{c}]":
                    faults.append(f"chain {c} ends at {item}")
                break
            if item.getName() in chained:
                faults.append(f"chain {c} meets {plain(item.getName())} twice or shares it")
                break
            chained.add(item.getName())
            flops.append(item)
            clock = item.findITerm("CLK")
            sources = clock_sources(clock, cache) if clock else set()
            domains.add("clk_fab" if sources == {"clk_fab", "clk_scan"} else "clk_eng" if sources == {"clk_lr", "clk_sr", "clk_scan"} else "+".join(sorted(sources)) or "no clock")
            out = next((pin for pin in item.getITerms() if pin.isOutputSignal()), None)
            step = next_in_chain(out.getNet()) if out is not None and out.getNet() is not None else []
        wanted = "clk_fab" if c == FABRIC_CHAIN else "clk_eng"
        if domains - {wanted}:
            faults.append(f"chain {c} holds {', '.join(sorted(domains - {wanted}))} flops (plan {wanted})")
        sizes.append(len(flops))
    loose = [plain(i.getName()) for i in block.getInsts() if scan_flop(i) and i.getName() not in chained]
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain ({', '.join(loose[:3])})")
    report("scan_chains", not faults, "; ".join(faults[:4]) if faults else
           f"8 chains of {', '.join(map(str, sizes))} flops, 0 to 6 on clk_eng, 7 on clk_fab")


def check_layers(settings):
    faults = []
    for key in ("signal_layers", "clock_layers"):
        found = re.fullmatch(r"M(\d+)-M(\d+)", settings[key].strip())
        if not found:
            raise Unreadable(f"{key} = {settings[key]!r} is no range such as M2-M7")
        if not 1 <= int(found[1]) <= int(found[2]) <= TOP_ROUTING_LAYER:
            faults.append(f"{key} {settings[key]}")
    report("routing_layers", not faults, f"outside M1 to M{TOP_ROUTING_LAYER}: {', '.join(faults)}" if faults else
           f"signal {settings['signal_layers']}, clock {settings['clock_layers']}, within M1 to M{TOP_ROUTING_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", type=Path, help="placed or later database")
    parser.add_argument("--settings", type=Path, default=Path("flow/setup.tcl"), help="the flow's Tcl settings")
    parser.add_argument("--chains", action="store_true", help="fail if the scan chains are not stitched yet")
    parser.add_argument("--planned", action="store_true",
                        help="add the planned area of the tree, hold and repair cells (database before the tree)")
    args = parser.parse_args()

    try:
        import odb
    except ImportError:
        # Plain Python has no database reader: run again inside OpenROAD, which
        # aborts on a file that is no database.
        command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", str(Path(__file__).resolve()), *sys.argv[1:]]
        code = subprocess.run(command).returncode
        if code not in (0, 1, 2):
            print(f"FAIL input: openroad stopped with code {code} while reading {args.odb}")
            code = 2
        sys.exit(code)

    try:
        settings = read_settings(args.settings)
        missing = [name for name in SETTINGS if name not in settings]
        if missing:
            raise Unreadable(f"{args.settings} sets no {', '.join(missing)}")
        halo = float(settings["row_halo"])
        if not args.odb.is_file():
            raise Unreadable(f"no database {args.odb}")
        db = odb.dbDatabase.create()
        odb.read_db(db, str(args.odb))
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            raise Unreadable(f"{args.odb} holds no block")
        block = chip.getBlock()
        if block.getDieArea().dx() == 0 or not any(True for _ in block.getRows()):
            raise Unreadable(f"{args.odb} has no floorplan")

        die, core = check_outline(block, settings, args.planned)
        check_ports(block, die)
        check_macros(block, core, halo)
        check_chains(block, args.chains)
        check_layers(settings)
    except (Unreadable, ValueError) as problem:
        print(f"FAIL input: {problem}")
        sys.exit(2)

    failed = results.count(False)
    print(f"{len(results) - failed} of {len(results)} checks passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
