"""Write the LEF abstract of the L-shaped macro from its database.

openroad -python scripts/write_lef.py DB LEF
"""
import argparse
from decimal import Decimal

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("lef")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
routing_layers = [layer for layer in tech.getDB().getTech().getLayers()
                  if layer.getType() == "ROUTING" and 1 <= layer.getRoutingLevel() <= 7]


def um(value):
    return str((Decimal(value) / scale).normalize() + 0)


def rect_text(rect):
    return f"RECT {' '.join(um(value) for value in rect)} ;"


# outline: the notch is the placement blockage in the south-east corner
die = block.getDieArea()
width, height = die.xMax(), die.yMax()
if (die.xMin(), die.yMin()) != (0, 0):
    raise SystemExit(f"die starts at {um(die.xMin())} {um(die.yMin())}, not at the origin")
corner_blockages = [blockage.getBBox() for blockage in block.getBlockages()
                    if blockage.getBBox().xMax() == width and blockage.getBBox().yMin() == 0]
if len(corner_blockages) != 1:
    raise SystemExit(f"{len(corner_blockages)} placement blockages in the south-east corner, expected the notch alone")
notch_x, notch_y = corner_blockages[0].xMin(), corner_blockages[0].yMax()
outline = [(0, 0, notch_x, height), (notch_x, notch_y, width, height)]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def subtract(areas, holes):
    """Rectangles that cover the areas less the holes: cut into columns at every edge, then
    join neighbouring columns with the same spans."""
    xs = sorted({x for rect in areas + holes for x in (rect[0], rect[2])})
    columns = []
    for left, right in zip(xs, xs[1:]):
        spans = []
        for area in areas:
            if area[0] <= left and right <= area[2]:
                spans.append([area[1], area[3]])
        for hole in holes:
            if hole[0] <= left and right <= hole[2]:
                cut = []
                for bottom, top in spans:
                    if hole[3] <= bottom or top <= hole[1]:
                        cut.append([bottom, top])
                        continue
                    if bottom < hole[1]:
                        cut.append([bottom, hole[1]])
                    if hole[3] < top:
                        cut.append([hole[3], top])
                spans = cut
        spans = sorted(tuple(span) for span in spans)
        if columns and columns[-1][1] == left and columns[-1][2] == spans:
            columns[-1][1] = right
        else:
            columns.append([left, right, spans])
    return [(left, bottom, right, top) for left, right, spans in columns for bottom, top in spans]


# pins
pins = []
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    shapes = [(box.getTechLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not shapes:
        raise SystemExit(f"pin {bterm.getName()} has no shape")
    for layer, rect in shapes:
        if layer.getType() != "ROUTING" or layer.getRoutingLevel() > 7:
            raise SystemExit(f"pin {bterm.getName()} is on {layer.getName()}, above M7")
        # A stripe above the notch may straddle the notch's x, so a shape is held to the box less
        # the notch rather than to one of the L's two rectangles.
        inside_box = rect[0] >= 0 and rect[1] >= 0 and rect[2] <= width and rect[3] <= height
        if not inside_box or overlaps(rect, (notch_x, 0, width, notch_y)):
            raise SystemExit(f"pin {bterm.getName()} is not inside the L")
    pins.append((bterm, shapes))

# Each pin keeps its layer's spacing clear around it, so the chip router can reach it.
keep_clear = {layer.getName(): [] for layer in routing_layers}
for _, shapes in pins:
    for layer, rect in shapes:
        space = layer.getSpacing(min(rect[2] - rect[0], rect[3] - rect[1]))
        keep_clear[layer.getName()].append((rect[0] - space, rect[1] - space, rect[2] + space, rect[3] + space))

directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT"}
uses = {"SIGNAL": "SIGNAL", "CLOCK": "CLOCK", "POWER": "POWER", "GROUND": "GROUND"}
lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
         "UNITS", f"  DATABASE MICRONS {scale} ;", "END UNITS", "",
         f"MACRO {block.getName()}",
         "  CLASS BLOCK ;",
         f"  FOREIGN {block.getName()} 0 0 ;",
         "  ORIGIN 0 0 ;",
         f"  SIZE {um(width)} BY {um(height)} ;"]
for bterm, shapes in pins:
    lines += [f"  PIN {bterm.getName()}",
              f"    DIRECTION {directions[bterm.getIoType()]} ;",
              f"    USE {uses[bterm.getSigType()]} ;"]
    lines.append("    PORT")
    for layer_name in sorted({layer.getName() for layer, _ in shapes}):
        lines.append(f"      LAYER {layer_name} ;")
        lines += [f"        {rect_text(rect)}" for layer, rect in sorted(shapes, key=lambda shape: shape[1])
                  if layer.getName() == layer_name]
    lines += ["    END", f"  END {bterm.getName()}"]

# routing obstructions over the L
lines.append("  OBS")
for layer in routing_layers:
    clear = [(max(rect[0], 0), max(rect[1], 0), min(rect[2], width), min(rect[3], height))
             for rect in keep_clear[layer.getName()]]
    lines.append(f"    LAYER {layer.getName()} ;")
    lines += [f"      {rect_text(rect)}" for rect in subtract(outline, clear)]

# The outline goes last. The kit's technology LEF has no overlap layer, and OpenROAD then drops
# the rest of the OBS statement after the unknown layer, so the routing obstructions come first.
lines.append("    LAYER OVERLAP ;")
lines += [f"      {rect_text(rect)}" for rect in outline]
lines += ["  END", f"END {block.getName()}", "", "END LIBRARY"]

with open(args.lef, "w") as lef:
    lef.write("\n".join(lines) + "\n")
print(f"{args.lef}: {len(pins)} pins, notch from {um(notch_x)} {um(notch_y)}, "
      f"{sum(1 for line in lines if line.lstrip().startswith('RECT'))} rectangles")
