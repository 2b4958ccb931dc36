# GDS from the final DEF and the kit's cell layouts, by KLayout without a display:
#   klayout -zz -r flow/stream.py -rd tech=T.lyt -rd lefs="A.lef B.lef" -rd gds="C.gds" \
#     -rd in_def=X.def -rd top=NAME -rd out=X.gds
# The platform's technology file is read where it is installed. Its LEF list
# is relative to the DEF's folder, so the LEFs are given here with full paths:
# without them the routing vias are lost with only a warning.
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# Cell views from the DEF are abstracts: empty them, so that the kit's
# layouts fill them. Vias that the DEF made are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for file in gds.split():
    layout.read(file)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The SRAM macros ship no layout and stay black boxes.
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top)
unexpected = [name for name in empty if not name.startswith("fake")]
for name in empty:
    print(f"empty cell {name}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if unexpected or orphans:
    print(f"ERROR cells without layout: {unexpected}, orphan cells: {orphans}")
    sys.exit(1)

result.write(out)
print(f"wrote {out}")
