#!/usr/bin/env python3
"""Picture of the placed block, registers coloured by unit."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("shapes", help="lines of 'layer x1 y1 x2 y2' in microns")
parser.add_argument("output")
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Colours of the units and of the frame
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf,
           0xbcbd22, 0x7f7f7f, 0xaec7e8, 0xffbb78, 0x98df8a, 0xc5b0d5, 0x393b79, 0xdbdb8d]
fixed = {"logic": (0xd8d8d8, 0xd8d8d8, False), "die": (0x606060, 0, True), "core": (0xa0a0a0, 0, True), "macro": (0x505060, 0xc0c0d0, False),
         "halo": (0x808080, 0x404040, False), "pin": (0xffff00, 0xffff00, False),
         "congestion": (0xff0000, 0xff0000, False)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("occlusion_filler")
layers = {}
numbers_of = {}
order = []
for line in open(args.shapes):
    name, *numbers = line.split()
    if name not in layers:
        numbers_of[name] = len(layers) + 1
        layers[name] = layout.layer(db.LayerInfo(numbers_of[name], 0, name))
        order.append(name)
    x1, y1, x2, y2 = (float(value) for value in numbers)
    top.shapes(layers[name]).insert(db.DBox(x1, y1, x2, y2))

# Add a legend of the units to the right of the block
box = layout.top_cell().dbbox()
step = box.height() / 26.0
legend_text = layout.layer(db.LayerInfo(900, 0, "legend"))
units = sorted(name for name in order if name not in fixed)
legend = ["logic"] * ("logic" in layers) + units + ["congestion"] * ("congestion" in layers)
for row, name in enumerate(legend):
    y = box.top - (row + 1) * step
    top.shapes(layers[name]).insert(db.DBox(box.right + step, y, box.right + 1.8 * step, y + 0.8 * step))
    label = db.DText(name, db.DTrans(db.DVector(box.right + 2.1 * step, y + 0.1 * step)))
    label.size = 0.6 * step
    top.shapes(legend_text).insert(label)
margin = layout.layer(db.LayerInfo(901, 0, "margin"))
top.shapes(margin).insert(db.DBox(box.right, box.bottom, box.right + 9 * step, box.top))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# Draw the units first, then the frame, macros, pins and congestion on top
for name in ["logic"] * ("logic" in layers) + units + [name for name in fixed if name in layers and name != "logic"]:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{numbers_of[name]}/0@1"
    properties.name = name
    if name in fixed:
        frame, fill, hollow = fixed[name]
    else:
        frame = fill = palette[units.index(name) % len(palette)]
        hollow = False
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = 1 if hollow else (5 if name == "halo" else 0)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

text = lay.LayerPropertiesNode()
text.source = "900/0@1"
text.frame_color = 0x000000
view.insert_layer(view.end_layers(), text)
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
view.save_image(args.output, args.width, int(args.width * box.height() / box.width()) + 10)
print(f"save_picture: {args.output} with {', '.join(units)}")
