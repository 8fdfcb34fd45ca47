# placement picture from the boxes that picture.tcl writes, run as klayout -zz -r
import os
import pya

colours = {
    "macro": 0x808080, "blockage": 0xffff00, "pin": 0xff0000, "top": 0xffffff,
    "u_fetch_a": 0x1f77b4, "u_lanes_a": 0x17becf, "u_signature_a": 0x2ca02c,
    "u_fetch_b": 0xd62728, "u_lanes_b": 0xff7f0e, "u_signature_b": 0xe377c2,
    "u_checker": 0x9467bd, "u_reg_file": 0x8c564b, "u_reg_port": 0xbcbd22,
    "u_video_timing": 0x7f7f7f, "clock": 0xffffff,
    "line_upper": 0xff0000, "line_middle": 0xffff00, "line_lower": 0x00ffff,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
die = None
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        group, *numbers = line.split()
        numbers = [int(n) for n in numbers]
        if group == "die":
            die = pya.Box(*numbers)
            continue
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        if group.startswith("line_"):
            shape = pya.Path([pya.Point(*numbers[:2]), pya.Point(*numbers[2:])], 3000)
        else:
            shape = pya.Box(*numbers)
        top.shapes(layers[group]).insert(shape)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
for properties in view.each_layer():
    name = properties.source_name
    colour = colours.get(name, 0xaaaaaa)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if name not in ("blockage", "die") else 1
    properties.name = name
view.zoom_fit()
width = 1800
height = int(width * die.height() / die.width())
view.save_image(os.environ["PICTURE_FILE"], width, height)
