# Layout picture of the placed top, drawn by KLayout from the DEF
import pya

platform = flow_home + "/platforms/asap7"
options = pya.LoadLayoutOptions()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef",
                                   platform + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
                                   platform + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
                                   platform + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
                                   platform + "/lef/fakeram_256x64.lef",
                                   lane_lef]

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
layout = view.cellview(0).layout()

# Cells in grey, the staging and hub fences in orange and the M6 straps,
# which mark the lanes, in red
colours = {"OUTLINE": 0x909090, "REGIONS": 0xe08000, "M6": 0xc03030, "M6.PIN": 0xc03030}
iterator = view.begin_layers()
while not iterator.at_end():
    name = layout.get_info(iterator.current().layer_index()).name
    properties = iterator.current().dup()
    properties.visible = name in colours
    if name in colours:
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 1 if name == "REGIONS" else 0
        properties.width = 2 if name == "REGIONS" else 0
    # The die outline is the top cell's own, so only the cells' are drawn
    if name == "OUTLINE":
        properties.lower_hier_level = 1
        properties.upper_hier_level = 10
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-frame-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.zoom_fit()
view.save_image(image_file, 1600, 320)
