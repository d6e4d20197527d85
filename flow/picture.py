import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    kit + "/sg13g2_stdcell/lef/sg13g2_tech.lef",
    kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef",
    platform + "/lef/bondpad_70x70.lef",
]
config.produce_cell_outlines = True
config.produce_obstructions = True
config.produce_blockages = True
config.produce_routing = True
config.produce_special_routing = True
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier_levels = 3
view.add_missing_layers()

# one colour per metal, outlines in black
colors = {"Metal1": 0x3060FF, "Metal2": 0xD03030, "Metal3": 0x30A030, "Metal4": 0xC0A000, "Metal5": 0xA000C0,
          "TopMetal1": 0xFF8000, "TopMetal2": 0x008080}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    name = layout.get_info(properties.layer_index()).name if properties.layer_index() >= 0 else ""
    color = 0x808080
    for metal, value in colors.items():
        if name == metal or name.startswith(metal + "."):
            color = value
    if "OUTLINE" in name or name.startswith("PLACEMENT") or "BOUNDARY" in name:
        color = 0x000000
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if ("OBS" in name or "BLK" in name) else 5
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_file, 1200, 1200)
