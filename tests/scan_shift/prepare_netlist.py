"""Adapt a netlist written by openroad to the kit's Verilog models for Icarus."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The kit has models of its RVT cells only. L and SL cells have the same
# functions, so they simulate from the RVT models.
text = re.sub(r"^( *[A-Za-z0-9]+_ASAP7_75t_)(?:L|SL) ", r"\1R ", text, flags=re.M)

# Tap, filler and decap cells have no pins, and taps have no model
text, physical = re.subn(r"^ *[A-Za-z0-9_]+ \S+ \(\);\n", "", text, flags=re.M)

# Verilog keeps nets and instances in one name space, so an instance named
# like a net does not compile. It is renamed here and reported.
wires = set(re.findall(r"^ *wire (?:\[[^\]]*\] )?(\S+) *;", text, flags=re.M))
clashes = set()


def rename(match):
    if match.group(2) not in wires:
        return match.group(0)
    clashes.add(match.group(2))
    return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"


text = re.sub(r"^( *[A-Za-z0-9_]+ )(\S+)( +\()", rename, text, flags=re.M)

open(target, "w").write(text)
print(f"netlist: {physical} cells without pins dropped, {len(clashes)} instances named like a net renamed")
if clashes:
    print(f"note: instances named like nets, e.g. {sorted(clashes)[0]}; the netlist is not legal Verilog as written")
