#!/usr/bin/env python3
"""Table of the block's timing models for the integration notes."""

import argparse
import collections
import re
import sys
import textwrap

DESIGN = "courser_fft"
MODES = ("long_range", "short_range", "scan_shift")
CORNERS = ("ss", "tt", "ff")
LOAD = 5.0

# Port groups by name (interface, section Ports)
INTERFACES = (("sample_*", r"sample_"), ("ahb_*", r"ahb_"), ("m_axis_*", r"m_axis_"),
              ("scan", r"scan_(in|out)\b"), ("rst_*", r"rst_"))

# Clock pins and port groups that every model of a mode must time
RATE_GROUPS = [("sample_*", "in", "engine"), ("sample_*", "out", "engine"), ("ahb_*", "in", "clk_fab"),
               ("ahb_*", "out", "clk_fab"), ("m_axis_*", "in", "clk_fab"), ("m_axis_*", "out", "clk_fab")]
EXPECTED = {
    "long_range": ("clk_lr", ["clk_lr", "clk_fab"], RATE_GROUPS),
    "short_range": ("clk_sr", ["clk_sr", "clk_fab"], RATE_GROUPS),
    "scan_shift": ("clk_scan", ["clk_scan"], [("scan", "in", "engine"), ("scan", "out", "engine")]),
}
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "output",
         "min_clock_tree_path": "tree", "max_clock_tree_path": "tree"}

GROUP_OPEN = re.compile(r"^(\w+)\s*\((.*)\)\s*\{$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")


class Failure(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind, self.args, self.line = kind, args, line
        self.attributes, self.children = {}, []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def split(text):
    return [part.strip().strip('"').strip() for part in text.split(",") if part.strip()]


# Liberty as write_timing_model writes it: one statement a line
def parse(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    stack = [Group("file", [], 0)]
    for number, raw in enumerate(lines, start=1):
        line = raw.strip()
        if not line:
            continue
        if match := GROUP_OPEN.match(line):
            group = Group(match.group(1), split(match.group(2)), number)
            stack[-1].children.append(group)
            stack.append(group)
        elif line in ("}", "};") and len(stack) > 1:
            stack.pop()
        elif match := COMPLEX.match(line) or SIMPLE.match(line):
            stack[-1].attributes[match.group(1)] = match.group(2).strip('"')
        else:
            raise Failure(f"{path}:{number}: cannot parse '{line[:60]}'")
    if len(stack) != 1:
        raise Failure(f"{path}: group {stack[-1].kind} at line {stack[-1].line} is not closed")
    return stack[0]


def numbers(group, name, path):
    try:
        return [float(value) for value in split(group.attributes[name])]
    except (KeyError, ValueError):
        raise Failure(f"{path}:{group.line}: {group.kind} has no readable {name}")


def at_load(table, templates, path, points):
    values = numbers(table, "values", path)
    if "index_1" in table.attributes:
        index = numbers(table, "index_1", path)
    else:
        index = templates.get(table.args[0] if table.args else "", [])
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise Failure(f"{path}:{table.line}: {table.kind} is not a table of load alone")
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= LOAD <= high:
            points.add((low, high))
            return low_value + (high_value - low_value) * (LOAD - low) / (high - low)
    raise Failure(f"{path}:{table.line}: {LOAD:g} fF is outside the index of {table.kind}")


def read_model(path, points):
    libraries = parse(path).find("library")
    cells = [cell for library in libraries for cell in library.find("cell") if cell.args == [DESIGN]]
    if not cells:
        raise Failure(f"{path}: no cell {DESIGN}")
    comment = libraries[0].attributes.get("comment", "")
    if "Estimate" not in comment and "No port path starts or ends at a macro" not in comment:
        raise Failure(f"{path}: the comment does not say whether a port path rests on a macro")
    templates = {template.args[0]: numbers(template, "index_1", path)
                 for template in libraries[0].find("lu_table_template") if template.args}

    # Arcs as (port, clock pin, kind, {edge: value})
    model = {"estimate": "Estimate" in comment, "ports": {}, "arcs": []}
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    for pin in pins:
        name = pin.args[0]
        model["ports"][name] = {"input": "in", "output": "out"}.get(pin.attributes.get("direction"), "other")
        for arc in pin.find("timing"):
            kind = KINDS.get(arc.attributes.get("timing_type"))
            clock = name if kind == "tree" else arc.attributes.get("related_pin")
            if kind is None or clock is None or not arc.children:
                raise Failure(f"{path}:{arc.line}: cannot read this arc of {name}")
            if kind == "output":
                edges = {table.kind: at_load(table, templates, path, points)
                         for table in arc.find("cell_rise") + arc.find("cell_fall")}
            else:
                edges = {table.kind: numbers(table, "values", path)[0] for table in arc.children}
            model["arcs"].append((name, clock, kind, edges))
    return model


def interface(name):
    for key, pattern in INTERFACES:
        if re.match(pattern, name):
            return key
    return name


def label(key, names):
    bases = {re.sub(r"\[\d+\]$", "", name) for name in names}
    bits = [int(bit) for name in names for bit in re.findall(r"\[(\d+)\]$", name)]
    if len(bases) > 1:
        return f"``{key}``"
    if len(bits) > 1:
        return f"``{bases.pop()}[{max(bits)}:{min(bits)}]``"
    return f"``{min(names)}``"


def span(values):
    return f"{min(values):.1f} to {max(values):.1f}" if values else "none"


def mode_table(mode, models, run):
    engine, clocks, groups = EXPECTED[mode]
    groups = [(key, direction, engine if clock == "engine" else clock) for key, direction, clock in groups]
    corners = [models[(mode, corner)] for corner in CORNERS]
    errors, rows = [], []

    # Clock pins, expected ones first
    trees = set(name for model in corners for name, _, kind, _ in model["arcs"] if kind == "tree")
    for clock in clocks + sorted(trees - set(clocks)):
        for edge, table in (("rising", "cell_rise"), ("falling", "cell_fall")):
            cells = [span([edges[table] for name, _, kind, edges in model["arcs"]
                           if name == clock and kind == "tree" and table in edges]) for model in corners]
            rows.append([f"``{clock}``", f"insertion, {edge} edge", *cells])
            errors += [f"{DESIGN}_{mode}_{corner}.lib: no insertion arc on {clock}, {edge} edge"
                       for corner, cell in zip(CORNERS, cells) if cell == "none" and clock in clocks]

    # Port groups, worst port of each
    for key, direction, clock in groups:
        members = [name for name, way in corners[0]["ports"].items() if interface(name) == key and way == direction]
        timed, cells = set(members), collections.defaultdict(list)
        for corner, model in zip(CORNERS, corners):
            arcs = [(name, kind, edges) for name, related, kind, edges in model["arcs"]
                    if related == clock and name in members]
            timed &= {name for name, _, _ in arcs}
            for kind in ("setup", "hold") if direction == "in" else ("output",):
                values = [value for _, arc_kind, edges in arcs if arc_kind == kind for value in edges.values()]
                if not values:
                    errors.append(f"{DESIGN}_{mode}_{corner}.lib: no {kind} arc on any {key} {direction}put "
                                  f"against {clock}")
                cells[kind].append(span(values) if kind == "output" else (f"{max(values):.1f}" if values else "none"))
        name = f"{label(key, members)} {direction}put"
        if len(members) > 1:
            name += f"s ({len(members)})" if len(timed) == len(members) else f"s ({len(timed)} of {len(members)} timed)"
        if direction == "in":
            rows.append([name, f"setup, hold ({clock})", *(f"{s}, {h}" for s, h in zip(cells["setup"], cells["hold"]))])
        else:
            rows.append([name, f"clock to output ({clock})", *cells["output"]])

    header = ["Ports", "Figure"] + [corner.upper() + (", estimate" if model["estimate"] else "")
                                    for corner, model in zip(CORNERS, corners)]
    lines = [f".. list-table:: Timing models in {mode}, run {run}, in ps", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]

    # Arcs outside those groups
    others = collections.defaultdict(set)
    for model in corners:
        for name, related, kind, _ in model["arcs"]:
            if kind != "tree" and (interface(name), model["ports"][name], related) not in groups:
                others[(interface(name), model["ports"][name], related)].add((name, kind))
    if others:
        lines += ["", f"The {mode} models also hold these arcs, which the table leaves out:", ""]
    for (key, _, related), arcs in sorted(others.items()):
        names = {name for name, _ in arcs}
        kinds = " and ".join(kind for kind in ("setup", "hold", "clock to output")
                             if kind.replace("clock to ", "") in {kind for _, kind in arcs})
        lines.append(f"- {label(key, names)}, {kinds} ({related}), {len(names)} port{'s' * (len(names) > 1)}")
    return errors, lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("models", help="folder of the nine timing models, as make handoff writes them")
    parser.add_argument("out", help="RST file to write")
    parser.add_argument("--run", required=True, help="run and commit of the layout, e.g. 'r06 (commit b56e995)'")
    options = parser.parse_args()

    models, errors, points, body = {}, [], set(), []
    for mode in MODES:
        for corner in CORNERS:
            try:
                models[(mode, corner)] = read_model(f"{options.models}/{DESIGN}_{mode}_{corner}.lib", points)
            except Failure as error:
                errors.append(str(error))
    for mode in MODES if not errors else ():
        mode_errors, lines = mode_table(mode, models, options.run)
        errors += mode_errors
        body += lines
    if not errors and not points:
        errors.append(f"no clock-to-output table to read at {LOAD:g} fF")
    if errors:
        for error in errors:
            print(f"FAIL model table: {error}")
        sys.exit(1)

    loads = ", ".join(f"{low:g} and {high:g} fF" for low, high in sorted(points))
    note = (f"Figures are for the worst port of each group. Setup and hold are the largest over the "
            f"group's ports and both edges. Clock to output runs from the fastest to the slowest port and "
            f"edge at {LOAD:g} fF, interpolated linearly between the table points at {loads}. Insertion runs "
            f"from the clock pin's min_clock_tree_path arc to its max_clock_tree_path arc. A port counts as "
            f"timed when it has an arc of its group at every corner.")
    lines = [f".. Generated by scripts/model_table.py from the timing models of run {options.run}.",
             "   Do not edit by hand. Rebuild with make handoff and make model-table.", ""]
    with open(options.out, "w") as target:
        target.write("\n".join(lines + textwrap.wrap(note, 78) + [""] + body))
    print(f"PASS model table: {len(models)} models, {options.out} written")


if __name__ == "__main__":
    main()
