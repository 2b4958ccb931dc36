# Layout picture with the macros labelled, from the listing of flow/layout_picture.tcl:
#   klayout -z -nc -rx -r flow/layout_picture.py -rd boxes=X.txt -rd out=X.png
import re
import sys

import pya

ROLES = {
    "u_buffers": ("pixel buffer", "pixel buffers"),
    "u_coarse_power": ("coarse-power bank", "coarse-power banks"),
    "u_twiddle": ("twiddle table", "twiddle tables"),
    "u_fifo": ("detection FIFO", "detection FIFOs"),
}
WIDTH, HEIGHT = 1600, 450

# Sizes in um. The default font's capitals are 0.7 of its text height.
FONT_CAP = 0.7
TEXT = 9.0
CAP = TEXT * FONT_CAP
ROW = CAP * 1.7
GAP = 1.5
PIN_TICK = 3.0
LINE = 0.35
SCALE_BAR = 50.0


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


# Listing
dbu = None
die = None
cells, pins, macros = [], [], []
try:
    with open(boxes) as listing:
        for line in listing:
            kind, *fields = line.split()
            if kind == "dbu":
                dbu = 1.0 / int(fields[0])
                continue
            box = pya.Box(*map(int, fields[:4]))
            if kind == "die":
                die = box
            elif kind == "cell":
                cells.append(box)
            elif kind == "pin":
                pins.append(box)
            elif kind == "macro":
                macros.append((box, fields[4].replace("\\", ""), fields[5]))
            else:
                fail(f"unknown line in {boxes}: {line.strip()}")
except (OSError, ValueError, IndexError) as problem:
    fail(f"cannot read {boxes}: {problem}")
if dbu is None or die is None:
    fail(f"{boxes} gives no die")
if not macros:
    fail(f"{boxes} lists no macro")

# Macro groups by unit, with the size from the master name (fakeram_256x64)
groups = {}
for box, name, master in macros:
    unit = name.split(".")[0]
    size = re.search(r"(\d+x\d+)$", master)
    if unit not in ROLES or size is None:
        fail(f"macro {name} ({master}) has no role in the picture")
    index = re.search(r"\[(\d+)\]", name)
    groups.setdefault(unit, []).append((box.to_dtype(dbu), index.group(1) if index else None, size.group(1)))

layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("layout")
STYLES = [
    # name, fill, frame, hollow, line width
    ("cell", 0xB9CBE3, 0xB9CBE3, False, 1),
    ("macro", 0xF2DFA7, 0x7A5A12, False, 2),
    ("die", 0x000000, 0x000000, True, 2),
    ("pin", 0xD62728, 0xD62728, False, 1),
    ("ink", 0x202020, 0x202020, False, 1),
]
layers = {name: layout.layer(number + 1, 0) for number, (name, *_) in enumerate(STYLES)}
generator = pya.TextGenerator.default_generator()


def shapes(name):
    return top.shapes(layers[name])


def write(text, x, y, height=TEXT, rotate=False, centre=False):
    region = generator.text(text, dbu, height)
    bbox = region.bbox()
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
        bbox = region.bbox()
    shift_x = x / dbu - (bbox.center().x if centre else bbox.left)
    shift_y = y / dbu - (bbox.center().y if centre else bbox.bottom)
    region.move(round(shift_x), round(shift_y))
    shapes("ink").insert(region)


def line(x0, y0, x1, y1):
    shapes("ink").insert(pya.DBox(min(x0, x1) - LINE / 2, min(y0, y1) - LINE / 2,
                                  max(x0, x1) + LINE / 2, max(y0, y1) + LINE / 2).to_itype(dbu))


# Die, cells and pins. Pins are drawn as ticks out of the die edge, because
# at this scale the pin shapes themselves are under one pixel.
shapes("die").insert(die)
for box in cells:
    shapes("cell").insert(box)
outline = die.to_dtype(dbu)
tick = PIN_TICK / dbu
for box in pins:
    if box.left <= die.left:
        box = pya.Box(die.left - tick, box.bottom, die.left, box.top)
    elif box.right >= die.right:
        box = pya.Box(die.right, box.bottom, die.right + tick, box.top)
    elif box.bottom <= die.bottom:
        box = pya.Box(box.left, die.bottom - tick, box.right, die.bottom)
    else:
        box = pya.Box(box.left, die.top, box.right, die.top + tick)
    shapes("pin").insert(box)
margin = PIN_TICK + 2.0
if any(box.left <= die.left for box in pins):
    write("west pins", outline.left - margin - CAP / 2, outline.center().y, rotate=True, centre=True)
if any(box.right >= die.right for box in pins):
    write("east pins", outline.right + margin + CAP / 2, outline.center().y, rotate=True, centre=True)

# Label rows above and below the die
placed = {"north": [], "south": []}


def row_bottom(side, row):
    if side == "south":
        return outline.bottom - GAP - (row + 1) * ROW + (ROW - CAP) / 2
    return outline.top + GAP + row * ROW + (ROW - CAP) / 2


# Die size and scale bar
text_y = row_bottom("north", 0)
bar_y = text_y + CAP / 2
line(outline.right - SCALE_BAR, bar_y, outline.right, bar_y)
for x in (outline.right - SCALE_BAR, outline.right):
    line(x, bar_y - CAP / 3, x, bar_y + CAP / 3)
label = f"die {outline.width():.1f} x {outline.height():.1f} um     {SCALE_BAR:g} um"
left = outline.right - SCALE_BAR - 3.0 - generator.text(label, dbu, TEXT).bbox().width() * dbu
write(label, left, text_y)
placed["north"].append((0, left, outline.right))

# Macros, each numbered by its index, and one label per group above or
# below the die. Labels are placed east to west so that a leader never
# crosses a label placed before it.
for unit, members in groups.items():
    for box, index, _ in members:
        shapes("macro").insert(box.to_itype(dbu))
        if index is not None:
            digit = min(CAP * 1.5, box.width() * 0.8, box.height() * 0.8)
            write(index, box.center().x, box.center().y, height=digit / FONT_CAP, centre=True)

for unit in sorted(groups, key=lambda unit: -min(box.left for box, _, _ in groups[unit])):
    members = groups[unit]
    singular, plural = ROLES[unit]
    sizes = sorted({size for _, _, size in members})
    role = singular if len(members) == 1 else f"{len(members)} {plural}"
    text = f"{role}, {' and '.join(sizes)}"
    left = min(box.left for box, _, _ in members)
    right = max(box.right for box, _, _ in members)
    side = "north" if min(box.bottom for box, _, _ in members) > outline.center().y else "south"
    end = left + 2.0 + generator.text(text, dbu, TEXT).bbox().width() * dbu
    row = 0
    while any(r == row and not (end < l or left > r_end) for r, l, r_end in placed[side]) or \
            any(r < row and l <= left <= r_end for r, l, r_end in placed[side]):
        row += 1
    placed[side].append((row, left, end))
    text_y = row_bottom(side, row)
    write(text, left + 2.0, text_y)
    if side == "south":
        near = min(box.bottom for box, _, _ in members)
    else:
        near = max(box.top for box, _, _ in members)
    line(left + LINE / 2, near, left + LINE / 2, text_y + CAP / 2)
    if len(members) > 1:
        line(left, near, right, near)
rows = {side: 1 + max((r for r, _, _ in placed[side]), default=-1) for side in placed}

# View of the die with room for the labels, at the picture's aspect ratio
top_margin = GAP + max(rows["north"], 1) * ROW
bottom_margin = GAP + max(rows["south"], 1) * ROW
frame = pya.DBox(outline.left, outline.bottom - bottom_margin, outline.right, outline.top + top_margin)
frame = frame.enlarged(margin + TEXT + 2.0, GAP)
if frame.width() / frame.height() < WIDTH / HEIGHT:
    frame = frame.enlarged((frame.height() * WIDTH / HEIGHT - frame.width()) / 2, 0)
else:
    frame = frame.enlarged(0, (frame.width() * HEIGHT / WIDTH - frame.height()) / 2)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, fill, frame_colour, hollow, line_width) in enumerate(STYLES):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = 1 if hollow else 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.save_image_with_options(out, WIDTH, HEIGHT, 0, 2, 0, frame, False)
