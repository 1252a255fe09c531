# Picture of a routed level, drawn by KLayout from its DEF
import pya

platform = flow_home + "/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + \
    [platform + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")] + \
    [platform + "/lef/fakeram_256x64.lef", platform + "/lef/fakeram7_256x32.lef"] + \
    ([lane_lef] if lane_lef else [])

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
layout = view.cellview(0).layout()

# Signal wiring by layer, without the grid, and cell outlines
colours = {"OUTLINE": 0xa0a0a0, "M2": 0x4060c0, "M3": 0x40a060, "M4": 0xc08030,
           "M5": 0xb04090, "M6": 0xc03030, "M7": 0x606060}
iterator = view.begin_layers()
while not iterator.at_end():
    name = layout.get_info(iterator.current().layer_index()).name
    properties = iterator.current().dup()
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        properties.width = 0
    if name == "OUTLINE":
        properties.lower_hier_level = 1
        properties.upper_hier_level = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(image_file, int(width), int(height))
