"""Stream the final DEF to GDS with KLayout, the standard cells taken from the kit's GDS.

klayout -zz -r scripts/stream_gds.py -rd def=DEF -rd gds=GDS -rd top=NAME -rd tech=LYT
  -rd lefs="LEF ..." -rd cells="GDS ..." -rd allow_empty=REGEX [-rd damage=notch]

Cells whose names match allow_empty (the SRAMs, whose kit GDS is empty) may stay empty. The
stream fails on any other empty cell and on any drawn shape inside the notch.
"""
import re
import sys

import pya


def fail(message):
    print(f"stream_gds: FAIL {message}")
    sys.exit(1)


technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths in the .lyt count from the DEF's folder, so they are given here in full.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_placement_blockages = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# The LEF abstracts give way to the kit's layouts. Vias from the DEF keep their own shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)
stream_top.copy_tree(top_cell)

# Signal pins are drawn as well as marked. The router's wire ends at its access point, 0.42 to
# 0.46 um inside the edge, so without this the twin pins of abutted copies met only on the pin
# datatype and left a gap of drawn metal between them.
drawn_pins = 0
for layer_index in list(stream.layer_indexes()):
    info = stream.get_info(layer_index)
    if info.datatype == 251 and info.layer in (40, 50, 60):
        drawn = stream.layer(info.layer, 0)
        for shape in stream_top.shapes(layer_index).each():
            stream_top.shapes(drawn).insert(shape)
            drawn_pins += 1
print(f"pin shapes drawn on M4 to M6: {drawn_pins}")

empty = sorted(cell.name for cell in stream.each_cell()
               if cell.is_empty() and cell.name != top and not re.fullmatch(allow_empty, cell.name))
if empty:
    fail(f"{len(empty)} cells without a layout, e.g. {empty[:5]}")
black_boxes = sorted({cell.name for cell in stream.each_cell() if cell.is_empty()})
print(f"empty cells allowed: {black_boxes}")

# The notch is the placement blockage at the die's south-east corner.
text = open(globals()["def"]).read()
scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
notch = None
for x1, y1, x2, y2 in re.findall(r"- PLACEMENT\s+RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
    if int(x2) == die[2] and int(y1) == die[1]:
        notch = [int(x1), int(y1), int(x2), int(y2)]
if notch is None:
    fail("no notch blockage in the DEF")
factor = 1.0 / (scale * stream.dbu)
box = pya.Box(*(round(value * factor) for value in notch)).enlarged(-1, -1)

if globals().get("damage") == "notch":
    stream_top.shapes(stream.layer(19, 0)).insert(pya.Box(box.center(), box.center() + pya.Point(100, 100)))
    print("damage: an M1 shape planted in the notch")

outline_layers = {(235, 0), (100, 0)}
intruders = 0
intruding_layers = set()
for layer_index in stream.layer_indexes():
    info = stream.get_info(layer_index)
    if (info.layer, info.datatype) in outline_layers:
        continue
    shapes = stream_top.begin_shapes_rec_overlapping(layer_index, box)
    while not shapes.at_end():
        intruders += 1
        intruding_layers.add(str(info))
        shapes.next()
print(f"notch {[value / scale for value in notch]} um: {intruders} shapes inside")
if intruders:
    fail(f"{intruders} shapes inside the notch, on {sorted(intruding_layers)}")

stream.write(gds)
print(f"wrote {gds}: {sum(1 for _ in stream.each_cell())} cells")
