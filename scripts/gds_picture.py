#!/usr/bin/env python3
# GDS picture of one level

import os
import sys

import klayout.lay as lay

gds_path, picture_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
layers = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout", "asap7.lyp")
if not os.path.exists(gds_path):
    sys.exit(f"gds_picture: missing {gds_path}")

# Draw every layer of the whole hierarchy with the kit's colours
view = lay.LayoutView()
view.load_layout(gds_path, False)
view.load_layer_props(layers)
view.set_config("text-visible", "false")

# Show the metals and vias only, over the SRAM and cell outlines
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current().dup()
    words = properties.name.split()
    shown = len(words) >= 5 and words[4] == "drawing" and words[3][:1] in ("M", "V") and words[3][1:].isdigit()
    properties.visible = shown and words[3] not in ("M1", "V0")
    view.set_layer_properties(iterator, properties)
    iterator.next()

view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
box = view.cellview(0).cell.dbbox()
height = max(200, int(width * box.height() / max(box.width(), 1e-9)))
view.save_image(picture_path, width, height)
print(f"gds_picture: wrote {picture_path} ({width} x {height})")
