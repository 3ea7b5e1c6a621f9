import os
import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.read(os.environ["ROUTE_GDS"])
top = layout.top_cell()

# The banks have no layout of their own, so their outlines are drawn in from
# the size in their LEF.
width, height = None, None
for line in open(os.environ["BANK_LEF"]):
    words = line.split()
    if words[:1] == ["SIZE"]:
        width, height = float(words[1]), float(words[3])
outline = layout.layer(db.LayerInfo(1000, 0, "bank"))
banks = [instance for instance in top.each_inst() if instance.cell.name.startswith("fakeregfile")]
for instance in banks:
    box = db.DBox(0, 0, width, height).to_itype(layout.dbu)
    top.shapes(outline).insert(box.transformed(instance.trans))
    instance.delete()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

# signal layers solid, the supply straps on M5 and M6 stippled so the wiring
# under them shows
styles = [("20/0", "#b0b0b0", 0, "M2"), ("30/0", "#6a9fd4", 0, "M3"), ("40/0", "#5cae5c", 0, "M4"),
          ("50/0", "#f0a040", 9, "M5"), ("60/0", "#d62728", 9, "M6"), ("1000/0", "#303030", 0, "bank")]
for source, colour, pattern, name in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source}@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 0
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["ROUTE_PNG"], 620, 560)
