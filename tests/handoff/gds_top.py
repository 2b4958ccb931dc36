"""GDS read back in KLayout: one top cell, the block, over its own outline."""

import sys

import klayout.db

path, design, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
layout = klayout.db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"FAIL gds: top cells {tops}, not {design}")
box = layout.top_cell().dbbox()
inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
if box.empty() or not inside:
    sys.exit(f"FAIL gds: {design} spans {box}, outside 0,0 to {width},{height}")
print(f"pass gds: {design}, {len(list(layout.each_cell()))} cells, spans {box}")
