# Layout pictures by KLayout without a display, either of a placement from a
# list of boxes or of a routed GDS:
#   klayout -z -nc -rx -r flow/picture.py -rd boxes=X.txt -rd out=X.png
#   klayout -z -nc -rx -r flow/picture.py -rd gds=X.gds -rd layers=X.lyp -rd out=X.png
# Each line of the list is: kind x0 y0 x1 y1, in database units, where kind
# is die, cell, macro or pin.
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

if "gds" in globals():
    # M4 to M7 in colours of their own. M2 and M3 are left out, and so are the
    # cell outlines, because at this scale they cover the whole core.
    view.load_layout(gds, False)
    view.load_layer_props(layers)
    colours = {40: 0x2CA02C, 50: 0x1F77B4, 60: 0xD62728, 70: 0x9467BD}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour = colours.get(properties.source_layer) if properties.source_datatype == 0 else None
        properties.visible = colour is not None
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 0
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    view.zoom_fit()
else:
    styles = {"cell": (1, 0x9DB8D9, 0x4F6F9F), "macro": (2, 0xE3C16F, 0x8C6D1F), "pin": (3, 0xD62728, 0xD62728)}
    layout = pya.Layout()
    top = layout.create_cell("placement")
    layer_of = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}
    die = None
    with open(boxes) as listing:
        for line in listing:
            kind, *corners = line.split()
            box = pya.Box(*map(int, corners))
            if kind == "die":
                die = box
            else:
                top.shapes(layer_of[kind]).insert(box)

    view.show_layout(layout, False)
    view.clear_layers()
    for kind, (number, fill, frame) in styles.items():
        node = pya.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(pya.DBox(die.left, die.bottom, die.right, die.top) * layout.dbu)

view.save_image(out, 2400, 640)
