import os
import klayout.db as db
import klayout.lay as lay

colours = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939"]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("slice")
layers = {}
for line in open(os.environ["LAYOUT_SHAPES"]):
    kind, *box = line.split()
    if kind not in layers:
        layers[kind] = layout.layer(db.LayerInfo(len(layers) + 1, 0, kind))
    shape = db.Box(*map(int, box))
    if kind == "die":
        top.shapes(layers[kind]).insert(db.Path([shape.p1, db.Point(shape.right, shape.bottom), shape.p2,
                                                 db.Point(shape.left, shape.top), shape.p1], 300))
    else:
        top.shapes(layers[kind]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
units = sorted(kind for kind in layers if kind.startswith("cell:"))
styles = {"die": ("#000000", 1), "keepout": ("#c8c8c8", 0), "bank": ("#404040", 0), "port": ("#ff0000", 0)}
for number, kind in enumerate(units):
    styles[kind] = (colours[number % len(colours)], 0)
for kind in ["keepout"] + units + ["bank", "port", "die"]:
    if kind not in layers:
        continue
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind] and layout.get_info(layers[kind]).layer}/0@{index + 1}"
    colour = int(styles[kind][0][1:], 16)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = styles[kind][1]
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 620, 560)
print("units: " + ", ".join(f"{kind[5:]} {styles[kind][0]}" for kind in units))
