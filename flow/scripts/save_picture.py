#!/usr/bin/env python3
"""Picture of the placed block from its DEF."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--congestion", help="global-route congestion report, drawn over the cells")
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=1600)
args = parser.parse_args()

# Read cells as outlines and leave the power grid out
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_routing = False
config.produce_obstructions = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

view = lay.LayoutView()
index = view.load_layout(args.def_file, options, True)
layout = view.cellview(index).layout()

# Draw the congested global-route cells on a layer of their own
# The report lists each cell with its box in microns after "bbox = ( ... )".
congested = 0
if args.congestion:
    layer = layout.layer(db.LayerInfo(999, 0, "CONGESTION"))
    top = view.cellview(index).cell
    for line in open(args.congestion):
        if "bbox" not in line:
            continue
        numbers = [float(value) for value in line.split("(")[1].split(")")[0].replace(";", ",").split(",")]
        box = db.DBox(numbers[0], numbers[1], numbers[2], numbers[3])
        top.shapes(layer).insert(box)
        congested += 1
    view.add_missing_layers()

# Show outlines, blockages, pins and congestion only
shown = ("OUTLINE", "PLACEMENT_BLK", "PIN", "CONGESTION", "LABEL")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    source = properties.source
    properties.visible = any(word in source.upper() for word in shown)
    if "CONGESTION" in source.upper():
        properties.fill_color = 0xff2020
        properties.frame_color = 0xff2020
        properties.dither_pattern = 0
    iterator.next()

view.max_hier()
view.zoom_fit()
height = int(args.width * layout.top_cell().dbbox().height() / layout.top_cell().dbbox().width()) + 20
view.save_image(args.output, args.width, height)
print(f"save_picture: {args.output}, {congested} congested cells drawn")
