# Layout picture with the ECO cells marked

import os
import re
import sys

import pya

settings = {key: globals().get(key) for key in ("gds", "def", "cells", "lyp", "out")}
missing = [key for key, value in settings.items() if not value]
if missing:
    print(f"eco_picture: give -rd {' -rd '.join(missing)}")
    sys.exit(1)

# Names of the new cells, as the DEF writes them
with open(settings["cells"]) as handle:
    names = {line.strip() for line in handle if line.strip()}

# Their places and masters from the DEF
units = None
places = []
pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(settings["def"]) as handle:
    for line in handle:
        if units is None:
            match = re.match(r"^\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        match = pattern.match(line)
        if match and match.group(1) in names:
            places.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
if units is None or len(places) != len(names):
    print(f"eco_picture: found {len(places)} of {len(names)} new cells in the DEF")
    sys.exit(1)

# Load the layout and show the upper metals faintly
view = pya.LayoutView()
view.load_layout(settings["gds"], True)
view.load_layer_props(settings["lyp"])
view.max_hier()
shown = {"Metal5", "prBoundary"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = node.name.split(".")[0] if node.name else ""
    purpose = node.name.split(".")[1] if "." in node.name else ""
    node.visible = name in shown and purpose in ("drawing", "boundary", "")
    iterator.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Mark each new cell with a box large enough to see; the markers are kept,
# since a marker that is freed leaves the view
layout = view.cellview(0).layout()
markers = []
for name, master, x, y in places:
    cell = layout.cell(master)
    width = cell.bbox().width() * layout.dbu if cell else 5.0
    center_x = x / units + width / 2.0
    center_y = y / units + 1.89
    marker = pya.Marker(view)
    marker.set(pya.DBox(center_x - 6.0, center_y - 6.0, center_x + 6.0, center_y + 6.0))
    marker.color = 0xd00000
    marker.frame_color = 0xd00000
    marker.line_width = 2
    marker.dither_pattern = 0
    markers.append(marker)

view.save_image(settings["out"], 960, 740)
size = os.path.getsize(settings["out"])
print(f"eco_picture: {len(places)} cells marked, {settings['out']}, {size} bytes")
if size > 300 * 1024:
    print("eco_picture: picture over 300 KB")
    sys.exit(1)
