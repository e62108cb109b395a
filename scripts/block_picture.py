import sys

import klayout.db as db
import klayout.lay as lay

gds, image, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

view = lay.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Metal2 and Metal3 alone, in their own colours, so that the partitions'
# logic, the SRAMs and the band show through the grid above them
colours = {(10, 0): "#c0504d", (30, 0): "#2c7bb6"}
view.clear_layers()
layout = view.cellview(0).layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) not in colours:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    colour = int(colours[(info.layer, info.datatype)][1:], 16)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

box = layout.top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
