# Layout picture from a DEF

import os
import pya

# Read the DEF with the kit's and the macros' LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
view = pya.LayoutView()
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()

# Show the outlines, the M9 straps and the signal layers above the cells
colors = {"OUTLINE": 0x404040, "M9": 0x3060c0, "M7": 0x30a050, "M6": 0xc09030, "M5": 0xc03030}
view.clear_layers()
for name, color in colors.items():
    for layer in layout.layer_indexes():
        if layout.get_info(layer).name != name:
            continue
        props = pya.LayerPropertiesNode()
        props.source_layer_index = layer
        props.source_cellview = index
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if name == "OUTLINE" else 5
        props.name = name
        view.insert_layer(view.end_layers(), props)

# Save the picture
view.max_hier()
view.zoom_fit()
height = int(int(width) * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width())
print(f"picture: {def_file} -> {png}")
view.save_image(png, int(width), height)
