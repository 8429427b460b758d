# Layout picture of a placed level from its outlines:
# klayout -zz -r image.py -rd outlines=FILE -rd png=FILE [-rd size=PIXELS]

import pya

styles = {
    "die": (0x000000, 1),
    "macro": (0x7f7f7f, 0),
    "cell": (0x4a78c8, 0),
    "register": (0xd08000, 0),
    "pin": (0xd02020, 0),
    "line": (0x20a040, 0),
    "clock": (0xd02020, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
with open(outlines) as lines:
    for line in lines:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "line":
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(int(x1), int(y1)), pya.Point(int(x2), int(y2))], 500))
        elif kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([box.p1, pya.Point(box.right, box.bottom), box.p2, pya.Point(box.left, box.top), box.p1], 400))
        else:
            top.shapes(layers[kind]).insert(box.enlarged(150, 150) if kind == "pin" else box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.clear_layers()
for kind, (color, dither) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (list(styles).index(kind) + 1)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)

# The longer side gets 2,000 pixels, or -rd size=PIXELS
longest = int(globals().get("size", 2000))
box = top.dbbox().enlarged(2.0, 2.0)
view.zoom_box(box)
scale = longest / max(box.width(), box.height())
view.save_image(png, int(box.width() * scale), int(box.height() * scale))
