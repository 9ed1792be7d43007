import os
import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in lefs.split()]
options.lefdef_config.macro_resolution_mode = 1

# Cells by their outline and Vt implant, macros, and the pins. The power grid is left out,
# since its straps would cover everything else.
shown = {"OUTLINE", "LVTN.OBS", "SLVTN.OBS", "RVTN.OBS", "M4.OBS",
         "M4.PIN", "M5.PIN", "M6.PIN", "M7.PIN"}
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layout = view.cellview(0).layout()
names = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    names[(info.layer, info.datatype)] = info.name
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    name = names.get((properties.source_layer, properties.source_datatype), "")
    properties.visible = name in shown
    if name == "SLVTN.OBS":
        properties.fill_color = 0xd02020
        properties.frame_color = 0xd02020
    view.set_layer_properties(node, properties)
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(height))
