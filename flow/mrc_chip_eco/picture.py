"""The patch's corner of the revised chip: the base's wiring dim, the
revision's rerouted nets bright and the spares it used outlined.
    DEF=... IMAGE=... SPARES_USED=... TOUCHED_NETS=... MACRO_LEFS=... $PYTHON_EXE picture.py
"""
import os

import klayout.db as db
import klayout.lay as lay

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
NET_NAME = 1
INST_NAME = 2

# VIEWS
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = NET_NAME
config.produce_inst_names = True
config.inst_property_name = INST_NAME
config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    platform + "/lef/bondpad_70x70.lef",
] + [os.path.abspath(path) for path in os.environ["MACRO_LEFS"].split()]
layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.top_cell()

used = [line.split()[0] for line in open(os.environ["SPARES_USED"]) if line.strip() and not line.startswith("#")]
touched = set(line.strip() for line in open(os.environ["TOUCHED_NETS"]) if line.strip())

# HIGHLIGHTS
# Wires of the touched nets and the used spares' outlines go to layers of
# their own, so that they can be drawn over the base.
routing = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
new_wires = layout.layer(1000, 0)
spare_boxes = layout.layer(1001, 0)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in routing:
        continue
    for shape in top.shapes(index).each():
        if shape.property(NET_NAME) in touched:
            top.shapes(new_wires).insert(shape.polygon)
for instance in top.each_inst():
    if instance.property(INST_NAME) in used or instance.property(NET_NAME) in used:
        top.shapes(spare_boxes).insert(instance.bbox())
box = db.Box()
for shape in top.shapes(spare_boxes).each():
    box += shape.bbox()

view = lay.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
shown = [(name, 0x404040, 1) for name in routing[1:]] + [("new", 0xffd040, 0), ("spares", 0x40ff80, 0)]
for name, colour, pattern in shown:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        match = {"new": info.layer == 1000, "spares": info.layer == 1001}.get(name, info.name == name)
        if match:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = pattern
            properties.width = 2 if name == "spares" else 1
            view.insert_layer(view.end_layers(), properties)

view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
margin = 40.0 / layout.dbu
view.zoom_box(db.DBox(box.enlarged(margin, margin)) * layout.dbu)
view.save_image(os.environ["IMAGE"], 900, 700)
