# Placement picture from a list of boxes, drawn by KLayout without a display:
#   klayout -z -nc -rx -r flow/picture.py -rd boxes=X.txt -rd out=X.png
# Each line of the list is: kind x0 y0 x1 y1, in database units, where kind
# is die, cell, macro or pin.
import pya

styles = {"cell": (1, 0x9DB8D9, 0x4F6F9F), "macro": (2, 0xE3C16F, 0x8C6D1F), "pin": (3, 0xD62728, 0xD62728)}

layout = pya.Layout()
top = layout.create_cell("placement")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
die = None
with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        box = pya.Box(*map(int, corners))
        if kind == "die":
            die = box
        else:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
for kind, (number, fill, frame) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_box(pya.DBox(die.left, die.bottom, die.right, die.top) * layout.dbu)
view.save_image(out, 2400, 640)
