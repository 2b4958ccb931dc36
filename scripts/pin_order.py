#!/usr/bin/env python3
"""Pin order of the final layout, checked against the pin plan."""

import argparse
import collections
import csv
import re
import sys
import textwrap

SIGNAL_LAYER = "M4"
SUPPLY_LAYER = "M7"
SUPPLIES = ("VDD", "VSS")
EDGE_TOLERANCE = 0.001


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Pin plan, south to north on each edge (Floorplan and clocking, section
# Pins; Courser-FFT interface, section Ports)
WEST = (
    ["sample_valid", "sample_ready", "sample_pixel_start"]
    + bus("sample_pixel_id", 12)
    + bus("sample_data", 16)
    + ["rst_eng_n", "clk_lr", "clk_sr", "clk_fab", "clk_scan", "test_mode", "scan_en"]
    + [name for chain in range(8) for name in (f"scan_in[{chain}]", f"scan_out[{chain}]")]
)
EAST = (
    ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]
    + bus("m_axis_tdata", 64)
    + ["rst_fab_n", "ahb_hsel", "ahb_hready", "ahb_hwrite"]
    + bus("ahb_htrans", 2)
    + bus("ahb_hsize", 3)
    + bus("ahb_haddr", 16)
    + bus("ahb_hwdata", 32)
    + ["ahb_hreadyout", "ahb_hresp"]
    + bus("ahb_hrdata", 32)
)

# Groups by edge (interface, section Ports): clocks, the sample port,
# rst_eng_n and scan on the west, AHB-Lite, stream and rst_fab_n on the east
WEST_GROUPS = re.compile(r"^(clk_|sample_|rst_eng_n$|test_mode$|scan_)")
EAST_GROUPS = re.compile(r"^(ahb_|m_axis_|rst_fab_n$)")

BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_shapes(path):
    die = None
    shapes = collections.defaultdict(list)
    try:
        with open(path) as source:
            rows = [line for line in source if line.strip()]
    except OSError as error:
        sys.exit(f"FAIL pin order: {error}")
    for line in rows:
        if line.startswith("# die"):
            die = tuple(float(value) for value in line.split()[2:6])
    if die is None:
        sys.exit(f"FAIL pin order: no die line in {path}")
    table = csv.DictReader(line for line in rows if not line.startswith("#"))
    expected = ["name", "direction", "use", "layer", "x_min", "y_min", "x_max", "y_max"]
    if table.fieldnames != expected:
        sys.exit(f"FAIL pin order: {path} has columns {table.fieldnames}, not {expected}")
    for row in table:
        for key in ("x_min", "y_min", "x_max", "y_max"):
            row[key] = float(row[key])
        shapes[row["name"]].append(row)
    return die, shapes


def edge_of(shape, die):
    x_min, y_min, x_max, y_max = die
    if abs(shape["x_min"] - x_min) < EDGE_TOLERANCE:
        return "west"
    if abs(shape["x_max"] - x_max) < EDGE_TOLERANCE:
        return "east"
    if abs(shape["y_min"] - y_min) < EDGE_TOLERANCE:
        return "south"
    if abs(shape["y_max"] - y_max) < EDGE_TOLERANCE:
        return "north"
    return "inside"


def centre(shape):
    return ((shape["x_min"] + shape["x_max"]) / 2, (shape["y_min"] + shape["y_max"]) / 2)


def check(die, shapes):
    errors = []
    rows = []

    # Signal pins: one shape each, on an edge, on the pin layer
    placed = {"west": [], "east": [], "north": [], "south": [], "inside": []}
    for name, pin_shapes in shapes.items():
        if name in SUPPLIES:
            continue
        if len(pin_shapes) != 1:
            errors.append(f"{name} has {len(pin_shapes)} shapes, not one")
            continue
        shape = pin_shapes[0]
        if shape["layer"] != SIGNAL_LAYER:
            errors.append(f"{name} is on {shape['layer']}, not {SIGNAL_LAYER}")
        edge = edge_of(shape, die)
        placed[edge].append((name, shape))

    for edge, pattern in (("west", WEST_GROUPS), ("east", EAST_GROUPS)):
        for name, _ in placed[edge]:
            if not pattern.match(name):
                errors.append(f"{name} is on the {edge} edge")
    for edge in ("north", "south", "inside"):
        for name, _ in placed[edge]:
            errors.append(f"{name} is on the {edge} side, not the west or east edge")

    # Order along each edge, south to north
    for edge, plan in (("west", WEST), ("east", EAST)):
        pins = sorted(placed[edge], key=lambda item: centre(item[1])[1])
        order = [name for name, _ in pins]
        missing = [name for name in plan if name not in shapes]
        if missing:
            errors.append(f"missing on the {edge} edge: {', '.join(missing[:8])}")
        extra = [name for name in order if name not in plan]
        if extra:
            errors.append(f"not in the {edge} edge's plan: {', '.join(extra[:8])}")
        planned = [name for name in plan if name in order]
        actual = [name for name in order if name in plan]
        for position, (want, have) in enumerate(zip(planned, actual), start=1):
            if want != have:
                errors.append(f"{edge} edge, place {position} from the south: {have}, planned {want}")
                break
        for position, (name, shape) in enumerate(pins, start=1):
            x, y = centre(shape)
            rows.append([edge, position, name, shape["direction"].lower(), shape["layer"], f"{x:.3f}", f"{y:.3f}"])

    # Bit order: every bus rises from south to north
    heights = collections.defaultdict(dict)
    for name, pin_shapes in shapes.items():
        match = BIT.match(name)
        if match and len(pin_shapes) == 1:
            heights[match.group(1)][int(match.group(2))] = centre(pin_shapes[0])[1]
    for name, bits in sorted(heights.items()):
        ordered = [bits[bit] for bit in sorted(bits)]
        if any(upper <= lower for lower, upper in zip(ordered, ordered[1:])):
            errors.append(f"{name} bits do not rise from south to north")

    # Supply straps, west to east
    straps = []
    for name in SUPPLIES:
        if name not in shapes:
            errors.append(f"no supply pin {name}")
            continue
        for shape in shapes[name]:
            if shape["layer"] != SUPPLY_LAYER:
                errors.append(f"{name} has a shape on {shape['layer']}, not {SUPPLY_LAYER}")
            straps.append((name, shape))
    straps.sort(key=lambda item: item[1]["x_min"])
    for position, (name, shape) in enumerate(straps, start=1):
        x, y = centre(shape)
        rows.append(["top", position, name, shape["use"].lower(), shape["layer"], f"{x:.3f}", f"{y:.3f}"])

    return errors, rows, straps


def summary_groups(rows, edge):
    groups = []
    for row in rows:
        if row[0] != edge:
            continue
        match = BIT.match(row[2])
        group = match.group(1) if match else row[2]
        if edge == "west" and group in ("scan_in", "scan_out"):
            group = "scan_in, scan_out"
        if groups and groups[-1][0] == group:
            groups[-1][1].append(row)
        else:
            groups.append((group, [row]))
    return groups


def write_rst(path, run, die, rows, straps):
    width, height = die[2] - die[0], die[3] - die[1]
    low = min(shape["y_min"] for _, shape in straps)
    high = max(shape["y_max"] for _, shape in straps)
    paragraphs = [
        f"Generated by ``scripts/pin_order.py`` from the final database of run {run} "
        "with ``make handoff`` and ``make pins``. Do not edit by hand.",
        f"The block is {width:.2f} x {height:.2f} um. Every signal pin is on {SIGNAL_LAYER} at the west or "
        "east edge, and its order counts from the south, as a neighbour abutting that edge sees it. "
        "Positions are pin centres in um from the block's south-west corner.",
        f"The supply pins are the block's {len(straps)} {SUPPLY_LAYER} straps, each from y = {low:.3f} "
        f"to {high:.3f} um, counted from the west. The chip grid meets them from above.",
    ]
    lines = ["Pin order", "=========", ""]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 78) + [""]
    for edge in ("west", "east"):
        lines += [
            f".. list-table:: {edge.capitalize()} edge, south to north",
            "   :header-rows: 1",
            "",
            "   * - Pins",
            "     - Order",
            "     - y (um)",
        ]
        for group, members in summary_groups(rows, edge):
            label = f"``{group}``" if len(members) == 1 else f"``{group}`` ({len(members)})"
            if "," in group:
                label = f"``scan_in[i]``, ``scan_out[i]`` alternating ({len(members)})"
            first, last = members[0], members[-1]
            order = str(first[1]) if len(members) == 1 else f"{first[1]} to {last[1]}"
            height_range = first[6] if len(members) == 1 else f"{first[6]} to {last[6]}"
            lines += [f"   * - {label}", f"     - {order}", f"     - {height_range}"]
        lines.append("")
    lines += [
        ".. csv-table:: Every pin",
        "   :file: pins.csv",
        "   :header-rows: 1",
        "",
    ]
    with open(path, "w") as target:
        target.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("shapes", help="pin_shapes.csv from flow/handoff.tcl")
    parser.add_argument("out", help="folder for pins.csv and pins.rst")
    parser.add_argument("--run", required=True, help="run and commit of the layout, e.g. 'r03 (commit e6c0375)'")
    arguments = parser.parse_args()

    die, shapes = read_shapes(arguments.shapes)
    errors, rows, straps = check(die, shapes)
    if errors:
        for error in errors:
            print(f"FAIL pin order: {error}")
        sys.exit(1)

    with open(f"{arguments.out}/pins.csv", "w", newline="") as target:
        table = csv.writer(target, lineterminator="\n")
        table.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        table.writerows(rows)
    write_rst(f"{arguments.out}/pins.rst", arguments.run, die, rows, straps)
    signals = sum(1 for row in rows if row[0] != "top")
    print(f"PASS pin order: {signals} signal pins and {len(straps)} supply straps as planned")


if __name__ == "__main__":
    main()
