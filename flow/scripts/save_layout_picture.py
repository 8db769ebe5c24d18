#!/usr/bin/env python3
"""Render the routed block's GDS to a PNG for runs/.

The kit's layer properties colour the layers; fill and the cell interiors are
left as drawn. Usage: save_layout_picture.py GDS LYP PNG [WIDTH]
"""
import sys

import klayout.lay as lay

gds, lyp, png = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 2000

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
box = view.cellview(0).layout().top_cell().dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png, width, height)
print(f"save_layout_picture: wrote {png} ({width} x {height})")
