# Layer check of the final GDS

import sys

import pya

# TopMetal2 and the vias up to it belong to the chip, in every datatype
FORBIDDEN = {133: "TopVia2", 134: "TopMetal2"}

gds_file = globals().get("gds")
top_name = globals().get("top")
if not gds_file or not top_name:
    print("FAIL gds_layers: give -rd gds=FILE -rd top=CELL")
    sys.exit(1)

layout = pya.Layout()
layout.read(gds_file)
print(f"gds_layers: {gds_file}, {layout.cells()} cells")
top = layout.cell(top_name)
if top is None:
    print(f"FAIL gds_layers: no top cell {top_name}")
    sys.exit(1)

# Count the shapes of each forbidden layer through the whole hierarchy
failures = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in FORBIDDEN:
        continue
    shapes = 0
    iterator = top.begin_shapes_rec(layer_index)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
    name = FORBIDDEN[info.layer]
    if shapes:
        failures += 1
        print(f"FAIL {shapes} shapes on {name} ({info.layer}/{info.datatype})")
    else:
        print(f"ok   layer {name} ({info.layer}/{info.datatype}) is declared but empty")

if failures:
    print(f"gds_layers: {failures} failures")
    sys.exit(1)
print("ok   nothing on TopVia2 or TopMetal2")
print("gds_layers: passed")
