#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a database or netlist."""

import argparse
import collections
import os
import re
import subprocess
import sys

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Physical-only cells carry no logic and are counted apart
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_database(path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    for instance in block.getInsts():
        master = instance.getMaster()
        yield master.getName(), master.getType()


def masters_from_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                name = match.group(1)
                kind = "CORE" if CELL.search(name) else "BLOCK"
                if PHYSICAL_NAMES.match(name):
                    kind = "CORE_WELLTAP"
                yield name, kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed or routed database (.odb) or Verilog netlist")
    parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    if not os.path.isfile(args.design):
        print(f"FAIL slvt_share: missing {args.design}")
        return 1

    if args.design.endswith(".odb"):
        try:
            import odb  # noqa: F401
        except ImportError:
            # Databases are read through openroad's own Python
            command = ["openroad", "-python", "-no_init", "-no_splash", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
            return subprocess.run(command).returncode
        masters = masters_from_database(args.design)
    else:
        masters = masters_from_netlist(args.design)

    counts = collections.Counter()
    physical = 0
    macros = 0
    others = collections.Counter()
    for name, kind in masters:
        if kind in PHYSICAL_TYPES:
            physical += 1
        elif not kind.startswith("CORE"):
            macros += 1
        elif CELL.search(name):
            counts[CELL.search(name).group(1)] += 1
        else:
            others[name] += 1

    total = sum(counts.values()) + sum(others.values())
    if total == 0:
        print(f"FAIL slvt_share: no standard cells in {args.design}")
        return 1

    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for suffix, flavour in FLAVOURS.items():
        print(f"{flavour:8} {counts[suffix]:8d} {100.0 * counts[suffix] / total:6.1f}%")
    for name, count in sorted(others.items()):
        print(f"{name:8} {count:8d} {100.0 * count / total:6.1f}%  (no flavour)")
    print(f"{'total':8} {total:8d}")
    print(f"not counted: {physical} tap, filler and decap cells, {macros} macros")

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} slvt_share: SLVT {share:.1f}% of standard cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
