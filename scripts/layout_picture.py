# Layout picture from a GDS
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE [-rd width=600]

import pya

gds = globals().get("gds")
png = globals().get("png")
width = int(globals().get("width", "600"))
if not gds or not png:
    raise SystemExit("layout_picture: give -rd gds=FILE -rd png=FILE")

# Show cell outlines and the upper metals, so that the macros and the grid read
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
shown = {"Metal2": 0xc8a000, "Metal3": 0x00a0a0, "Metal4": 0xa000a0, "Metal5": 0x30a030,
         "TopMetal1": 0xe06000, "TopMetal2": 0x4060e0}
numbers = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
layout = view.cellview(0).layout()
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = numbers.get(info.layer)
    if info.datatype != 0 or name not in shown:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = shown[name]
    node.frame_color = shown[name]
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# Fit the die and write the picture
view.zoom_fit()
box = layout.top_cell().bbox()
height = int(width * box.height() / max(box.width(), 1))
view.save_image(png, width, height)
print("layout_picture: wrote %s (%d x %d)" % (png, width, height))
