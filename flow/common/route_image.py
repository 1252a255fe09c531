# Picture of a routed level, drawn by KLayout from its DEF
import pya

floorplan = globals().get("floorplan", "") == "1"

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
if floorplan:
    options.lefdef_config.instance_property_name = "name"

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.add_missing_layers()
layout = view.cellview(0).layout()

# Signal wiring by layer, without the grid, and cell outlines
colours = {"OUTLINE": 0xa0a0a0, "M2": 0x4060c0, "M3": 0x40a060, "M4": 0xc08030,
           "M5": 0xb04090, "M6": 0xc03030, "M7": 0x606060}


# Die outline, macros, edge pins and captions
if floorplan:
    top = layout.top_cell()
    die = top.bbox(layout.find_layer(pya.LayerInfo("OUTLINE")))
    dbu = layout.dbu
    wired = []
    for name in colours:
        index = layout.find_layer(pya.LayerInfo(name))
        if name != "OUTLINE" and index is not None and not top.shapes(index).is_empty():
            wired.append(name)

    # Lettering and pin marks are sized in pixels of the requested width
    pixel = die.width() // (int(width) - 80)
    frame = die.enlarged(40 * pixel, 40 * pixel)
    frame.bottom -= 32 * pixel
    letter = 12 * pixel
    tick = 10 * pixel
    captions = layout.layer(pya.LayerInfo(1003, 0, "CAPTION"))

    def caption(string, x, y, rotate=False, halign=pya.Text.HAlignCenter):
        label = pya.Text(string, pya.Trans(pya.Trans.R90 if rotate else pya.Trans.R0, int(x), int(y)))
        label.halign = halign
        label.valign = pya.Text.VAlignCenter
        top.shapes(captions).insert(label)

    top.shapes(layout.layer(pya.LayerInfo(1000, 0, "DIE"))).insert(die)

    macros = layout.layer(pya.LayerInfo(1001, 0, "MACRO"))
    for instance in top.each_inst():
        if instance.cell.name.startswith("fakeram"):
            box = instance.bbox()
            top.shapes(macros).insert(box)
            centre = box.center()
            caption(instance.property("name"), centre.x - 0.8 * letter, centre.y, True)
            caption(instance.cell.name, centre.x + 0.8 * letter, centre.y, True)

    # Signal pins touch the die edge, while the power pins are stripes that stop at the core
    edges = {"north": [], "south": [], "west": [], "east": []}
    pin_layers = {edge: set() for edge in edges}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            for edge, touches in (("north", box.top == die.top), ("south", box.bottom == die.bottom),
                                  ("west", box.left == die.left), ("east", box.right == die.right)):
                if touches:
                    edges[edge].append(box.center())
                    pin_layers[edge].add(name[:-len(".PIN")])

    pins = layout.layer(pya.LayerInfo(1002, 0, "PIN"))
    for edge, centres in edges.items():
        for centre in centres:
            if edge == "north":
                box = pya.Box(centre.x - pixel, die.top + pixel, centre.x + pixel, die.top + tick)
            elif edge == "south":
                box = pya.Box(centre.x - pixel, die.bottom - tick, centre.x + pixel, die.bottom - pixel)
            elif edge == "west":
                box = pya.Box(die.left - tick, centre.y - pixel, die.left - pixel, centre.y + pixel)
            else:
                box = pya.Box(die.right + pixel, centre.y - pixel, die.right + tick, centre.y + pixel)
            top.shapes(pins).insert(box)
        if centres:
            summary = "%s: %d pins on %s" % (edge, len(centres), ", ".join(sorted(pin_layers[edge])))
        else:
            summary = "%s: no pins" % edge
        offset = tick + int(1.2 * letter)
        if edge == "north":
            caption(summary, die.center().x, die.top + offset)
        elif edge == "south":
            caption(summary, die.center().x, die.bottom - offset)
        elif edge == "west":
            caption(summary, die.left - offset, die.center().y, True)
        else:
            caption(summary, die.right + offset, die.center().y, True)

    # Size and wiring layer key along the bottom
    row = die.bottom - tick - int(3.2 * letter)
    caption("%s, %.1f x %.1f um" % (top.name, die.width() * dbu, die.height() * dbu), die.left, row,
            halign=pya.Text.HAlignLeft)
    x = die.center().x
    for name in wired:
        top.shapes(layout.layer(pya.LayerInfo(name))).insert(
            pya.Box(x, row - letter // 2, x + 2 * letter, row + letter // 2))
        caption(name, x + 2.5 * letter, row, halign=pya.Text.HAlignLeft)
        x += 6 * letter

    view.add_missing_layers()
    colours.update({"DIE": 0x000000, "MACRO": 0xf2ead6, "PIN": 0xc00000, "CAPTION": 0x000000})
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", "%g" % (letter * dbu))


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
    if name == "DIE":
        properties.dither_pattern = 1
        properties.width = 2
    if name == "MACRO":
        properties.frame_color = 0x604010
        properties.width = 2
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true" if floorplan else "false")
view.set_config("ghost-cells-visible", "false")
if not floorplan:
    view.zoom_fit()
    view.save_image(image_file, int(width), int(height))
else:
    # The drawing has a handful of flat colours, so a colour table keeps it exact at half the file size
    view.zoom_box(frame.to_dtype(dbu))
    image = view.get_image(int(width), int(height))
    image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither).save(image_file, "PNG")
