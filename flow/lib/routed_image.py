import sys

import klayout.lay as lay

gds_file, image_file, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])

# Routing layers M2 to M7 and the die outline
shown = {20: 0x4060c0, 30: 0x40a040, 40: 0xc08020, 50: 0xa040a0, 60: 0x20a0a0, 70: 0xc04040, 235: 0x000000}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for layer, colour in shown.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if layer == 235 else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, width, height)
