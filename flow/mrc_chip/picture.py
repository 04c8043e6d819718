import os
import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"

# VIEWS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    platform + "/lef/bondpad_70x70.lef",
] + [os.path.abspath(path) for path in os.environ["MACRO_LEFS"].split()]

view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
view.clear_layers()

# LAYERS
# Signal routing and the top supply straps. Cell outlines are left out, since
# the fill cells would cover the core.
layout = view.cellview(0).layout()
shown = [("TopMetal2", 0x6080c0, 9), ("TopMetal1", 0x60a060, 9), ("Metal5", 0xc09040, 1),
         ("Metal4", 0xa050a0, 1), ("Metal3", 0x4090a0, 1), ("Metal2", 0xa04040, 1)]
for name, colour, pattern in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or (info.name == "" and name == "OUTLINE" and info.layer == 20):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["IMAGE"], 800, 800)
