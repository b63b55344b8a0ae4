# Layout picture

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_labels = False
config.produce_lef_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()

# Drop the die outline, so that only the cells are filled
layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
if "OUTLINE" in layers:
    layout.top_cell().shapes(layers["OUTLINE"]).clear()

# Draw cell outlines, the upper grid and the pins
styles = [
    ("OUTLINE", 0x9fb7d8, 0x3c5a8a, 0),
    ("Metal5", 0xd8b24a, 0xd8b24a, 1),
    ("TopMetal1", 0xc05a5a, 0xc05a5a, 1),
    ("TopMetal2", 0x6a9c5a, 0x6a9c5a, 1),
    ("Metal2.PIN", 0xe02020, 0xe02020, 0),
    ("Metal3.PIN", 0xe02020, 0xe02020, 0),
]
view.clear_layers()
for source, fill, frame, pattern in styles:
    if source not in layers:
        continue
    info = layout.get_info(layers[source])
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = 0xff000000 | fill
    node.frame_color = 0xff000000 | frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
box = layout.top_cell().dbbox()
size = int(width)
height = max(1, int(size * box.height() / box.width()))
view.zoom_box(box)
view.save_image(out_file, size, height)
print(f"picture {out_file} {size} x {height}")
