# Layout picture from the final GDS

import os
import sys

import pya

gds_file = globals().get("gds")
layer_file = globals().get("lyp")
out_file = globals().get("out")
if not gds_file or not layer_file or not out_file:
    print("layout_picture: give -rd gds=FILE -rd lyp=FILE -rd out=PNG")
    sys.exit(1)

# Load the layout with the kit's layer colours
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.load_layer_props(layer_file)
view.max_hier()

# Show the upper metals and the outlines, and leave out the rails and fill
shown = {"Metal3", "Metal4", "Metal5", "TopMetal1", "prBoundary"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.name.split(".")[0] if node.name else ""
    purpose = node.name.split(".")[1] if "." in node.name else ""
    visible = name in shown and purpose in ("drawing", "boundary", "")
    node.visible = visible
    iterator.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Write a small picture for the documents
view.save_image(out_file, 960, 740)
size = os.path.getsize(out_file)
print(f"layout_picture: {out_file}, {size} bytes")
if size > 300 * 1024:
    print("layout_picture: picture over 300 KB")
    sys.exit(1)
