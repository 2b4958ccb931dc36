#!/usr/bin/env python3
"""Trunk nets of an estimated SPEF read as another wire: trunk_spef.py IN OUT R_SCALE C_SCALE

The trunk nets are the outputs of the clock_spine_* and clock_branch_* buffers
that flow/cts.tcl builds. Their wire resistances and capacitances are
multiplied by the two factors; the via stacks at the pins, which the
estimate writes with the platform's via resistances, and every other net are
copied as they are.
"""
import re
import sys

TRUNK = re.compile(r"^clock_(spine|branch)_\d+_out$")
VIAS = {0.0172, 0.0118, 0.0082, 0.0063}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    r_scale, c_scale = float(sys.argv[3]), float(sys.argv[4])
    names = {}
    in_map = False
    in_trunk = False
    part = None
    scaled = 0
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                name = names.get(fields[1], fields[1]).replace("\\", "")
                in_trunk = bool(TRUNK.match(name))
                part = None
                if in_trunk:
                    scaled += 1
                    line = f"*D_NET {fields[1]} {float(fields[2]) * c_scale:.6g}\n"
            elif in_map and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif in_trunk and fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                part = fields[0]
            elif in_trunk and part == "*CAP" and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * c_scale:.6g}\n"
            elif in_trunk and part == "*RES" and len(fields) == 4 and float(fields[3]) not in VIAS:
                line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * r_scale:.6g}\n"
            out.write(line)
    if scaled == 0:
        sys.exit(f"no trunk net in {source}")
    print(f"{scaled} trunk nets scaled")


if __name__ == "__main__":
    main()
