import sys

import klayout.db as db
import klayout.lay as lay

gds_file, image_file = sys.argv[1:]

# Routing layers M2 to M6 and the die outline; the supply mesh on M7 to M9 would cover everything.
shown = {"M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "die": (235, 0)}
colours = {"M2": 0x4060c0, "M3": 0x40a040, "M4": 0xc08020, "M5": 0xa040a0, "M6": 0x20a0a0, "die": 0x000000}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds_file, False)
view.clear_layers()
for name, (layer, datatype) in shown.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = colours[name]
    props.frame_color = colours[name]
    props.dither_pattern = 0 if name != "die" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1100, 380)
