"""Four copies of the block stamped in a column: abutment pins, supply stripes, notches and the kit's DRC deck.

python3 scripts/check_column_layout.py GDS --top CELL --lef LEF --pin-order TSV --notes RST --lyt LYT --deck LYDRC
  --macro-lefs "LEF ..." --out DIR [--threads 4] [--skip-drc] [--damage pin_moved|stripe_shifted]
"""
import argparse
import html
import math
import os
import re
import signal
import subprocess
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--lef", required=True, help="abstract of the block")
parser.add_argument("--pin-order", required=True)
parser.add_argument("--notes", required=True, help="integration notes, read for the figures of their Power section")
parser.add_argument("--lyt", required=True, help="platform technology, for its LEF/DEF layer map")
parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck")
parser.add_argument("--macro-lefs", default="", help="LEFs of the black-box cells, for their footprints")
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True, help="the block's cell in the GDS and MACRO in the LEF")
parser.add_argument("--copies", type=int, default=4)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--drc-timeout", type=float, default=1800, help="seconds for each DRC window")
parser.add_argument("--strap-offset", type=float,
                    help="centre of the first VDD strap above the column's south edge, um (default half a pitch)")
parser.add_argument("--skip-drc", action="store_true")
parser.add_argument("--damage", choices=["pin_moved", "stripe_shifted"])
args = parser.parse_args()

PIN_MOVE_UM = 0.48
STRIPE_SHIFT_UM = 0.288
DAMAGED_COPY = 1
SUPPLY_METAL = "M7"


class CannotRun(Exception):
    pass


def crashed(kind, value, trace):
    sys.__excepthook__(kind, value, trace)
    print(f"COLUMN LAYOUT FAIL (crashed: {kind.__name__}: {value})")
    sys.exit(1)


sys.excepthook = crashed
results = {}


def report(name, passed, text):
    results[name] = passed
    print(f"{'ok  ' if passed else 'FAIL'}  {name}: {text}")


def note(text):
    print(f"note  {text}")


def stop(name, text):
    report(name, False, text)
    print(f"COLUMN LAYOUT FAIL ({name})")
    sys.exit(1)


def um(value):
    return f"{value * dbu:.3f}"


def examples(items, count=4):
    items = list(items)
    shown = "; ".join(str(item) for item in items[:count])
    return shown + (f"; and {len(items) - count} more" if len(items) > count else "")


# LEF reading


def read_lef(path):
    """MACRO name -> size, origin, pins (use and layer rectangles) and obstructions, in um"""
    words = []
    with open(path) as lef:
        for line in lef:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    macros = {}
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    macro = pin = shapes = layer = None
    while position < len(words):
        word = words[position]
        if macro is None:
            if word == "MACRO":
                macro = {"name": words[position + 1], "size": None, "origin": (0.0, 0.0), "pins": {},
                         "obstructions": [], "unread": set()}
                macros[macro["name"]] = macro
                position += 2
            elif word in ("PROPERTYDEFINITIONS", "UNITS"):
                position = words.index(word, position + 1) + 1
            elif word in ("END", "LIBRARY"):
                position += 1
            else:
                statement()
            continue
        if word == "END":
            name = words[position + 1] if position + 1 < len(words) else ""
            if shapes is not None:
                shapes = layer = None
                position += 1
            elif pin is not None and name == pin:
                pin = None
                position += 2
            elif name == macro["name"]:
                macro = None
                position += 2
            else:
                raise CannotRun(f"{path}: END {name} where {pin or macro['name']} should end")
        elif word == "PIN":
            pin = words[position + 1]
            macro["pins"].setdefault(pin, {"shapes": [], "use": "SIGNAL"})
            position += 2
        elif word == "PORT":
            shapes = macro["pins"][pin]["shapes"]
            position += 1
        elif word == "OBS":
            shapes = macro["obstructions"]
            position += 1
        else:
            found = statement()
            if found[0] == "SIZE":
                macro["size"] = (float(found[1]), float(found[3]))
            elif found[0] == "ORIGIN":
                macro["origin"] = (float(found[1]), float(found[2]))
            elif found[0] == "USE" and pin is not None:
                macro["pins"][pin]["use"] = found[1]
            elif found[0] == "LAYER" and shapes is not None:
                layer = found[1]
            elif found[0] == "RECT" and shapes is not None:
                numbers = found[3:] if found[1] == "MASK" else found[1:]
                x1, y1, x2, y2 = (float(number) for number in numbers)
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif shapes is not None and found[0] not in ("WIDTH", "SPACING", "DESIGNRULEWIDTH", "CLASS"):
                macro["unread"].add(found[0])
    return macros


def to_box(rect):
    return db.Box(*(round(value / dbu) for value in rect))


# inputs

macro_lef_paths = args.macro_lefs.split()
for path in [args.gds, args.lef, args.pin_order, args.notes, args.lyt] + macro_lef_paths + \
        ([] if args.skip_drc else [args.deck]):
    if not os.path.isfile(path):
        stop("inputs", f"{path} not found")
os.makedirs(args.out, exist_ok=True)

layout = db.Layout()
layout.read(args.gds)
dbu = layout.dbu
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    stop("inputs", f"the top cells of {args.gds} are {tops}, not {args.top}")
block = layout.cell(args.top)

lef = read_lef(args.lef)
if args.top not in lef or lef[args.top]["size"] is None:
    stop("inputs", f"no MACRO {args.top} with a SIZE in {args.lef}")
abstract = lef[args.top]
macro_sizes = {}
for path in macro_lef_paths:
    for name, macro in read_lef(path).items():
        if macro["size"] is not None:
            macro_sizes[name] = macro

# The strap and stripe figures are read from the Power section of the integration notes, which
# states them once for the chip.
notes_text = open(args.notes).read()
power_section = re.search(r"\nPower\n-+\n(.*?)\n\S[^\n]*\n[-=~]+\n", notes_text, re.S)
power_text = " ".join(power_section.group(1).split()) if power_section else ""
strap_statement = re.search(r"M8 straps are assumed horizontal, ([\d.]+) um wide, with VDD and VSS alternating "
                            r"every ([\d.]+) um", power_text)
stripe_statement = re.search(r"M7 stripes, ([\d.]+) um wide and ([\d.]+) um apart, with the VSS stripe ([\d.]+) um "
                             r"west of each VDD stripe", power_text)

# pin order

pin_rows = []
order_problems = []
# The copy under views/ opens with a comment line that names its run.
with open(args.pin_order) as order:
    lines = [line for line in order.read().splitlines() if not line.startswith("#")]
if not lines or len(lines[0].split("\t")) != 4:
    order_problems.append("no header of four columns")
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 4 or fields[1] not in ("north", "south", "east", "west"):
        order_problems.append(f"line {number} unread: {line!r}")
        continue
    try:
        pin_rows.append((fields[0], fields[1], fields[2], float(fields[3])))
    except ValueError:
        order_problems.append(f"line {number} has no position: {line!r}")
north_rows = {row[0]: row for row in pin_rows if row[1] == "north"}
south_rows = {row[0]: row for row in pin_rows if row[1] == "south"}


def twin_of(name):
    return re.sub(r"_in(?=$|[_\[])", "_out", name, count=1)


pairs = []
for name, row in north_rows.items():
    twin = south_rows.get(twin_of(name))
    if twin is None or twin[2] != row[2] or twin[3] != row[3]:
        order_problems.append(f"{name} has no twin {twin_of(name)} on {row[2]} at {row[3]}")
    else:
        pairs.append((name, twin[0], row[2], row[3]))
twins = {pair[1] for pair in pairs}
order_problems.extend(f"south pin {name} is no twin of a north pin" for name in south_rows if name not in twins)
edge_metals = sorted({pair[2] for pair in pairs})
if order_problems or not pairs:
    report("pin order", False, examples(order_problems) or "no north pins")
else:
    report("pin order", True, f"{len(pairs)} north pins with their south twins on {', '.join(edge_metals)}")

# layers of the platform's LEF/DEF map

lyt_text = open(args.lyt).read()
lefdef_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", lyt_text, re.S)
layer_map = {}
if lefdef_map:
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", lefdef_map.group(1)):
        layer_map[name] = (int(number), int(datatype))
outline_layers = {layer_map[name] for name in ("DIEAREA", "BOUNDARY") if name in layer_map}

drawn_layers, pin_layers, label_layers = {}, {}, {}
missing = []
metals = sorted({name.split(".")[0] for name in layer_map if name.endswith(".PIN")})
for metal in metals:
    for table, suffix in ((drawn_layers, ""), (pin_layers, ".PIN"), (label_layers, ".LABEL")):
        pair = layer_map.get(metal + suffix)
        index = layout.find_layer(*pair) if pair else None
        if index is not None:
            table[metal] = index
        elif metal in edge_metals or metal == SUPPLY_METAL:
            missing.append(f"{metal + suffix} ({'%d/%d' % pair if pair else 'not in the layer map'})")
if missing or not edge_metals:
    stop("layers", f"not in the GDS: {', '.join(missing) or 'no pin layer from the pin order'}")
pin_datatypes = sorted({layout.get_info(index).datatype for index in pin_layers.values()})
label_datatypes = sorted({layout.get_info(index).datatype for index in label_layers.values()})
report("layers", True, f"pins on datatype {pin_datatypes} and labels on datatype {label_datatypes} of "
       f"{', '.join(sorted(pin_layers))}; outline layers {sorted(outline_layers)} are left out of the shape checks")

# outline and pitch

width = round(abstract["size"][0] / dbu)
height = round(abstract["size"][1] / dbu)
pitch = height
die = db.Box(0, 0, width, height)
overlap = db.Region()
for layer, rect in abstract["obstructions"]:
    if layer == "OVERLAP":
        overlap.insert(to_box(rect))
notch_region = db.Region(die) - overlap
notch = notch_region.bbox() if notch_region.count() == 1 and notch_region.is_box() else db.Box()
outline_problems = []
if block.bbox() != die:
    outline_problems.append(f"the GDS spans {block.dbbox()}, not the LEF SIZE")
if abstract["origin"] != (0.0, 0.0):
    outline_problems.append(f"LEF ORIGIN {abstract['origin']}")
if notch.empty() or notch.right != width or notch.bottom != 0:
    outline_problems.append("the OVERLAP rectangles do not leave one notch at the south-east corner")
if abstract["unread"]:
    outline_problems.append(f"the abstract has shapes this check cannot read ({', '.join(sorted(abstract['unread']))})")
if outline_problems:
    report("outline", False, "; ".join(outline_problems))
else:
    report("outline", True, f"{um(width)} x {um(height)} um, column pitch {um(pitch)} um, notch east of "
           f"x = {um(notch.left)} and south of y = {um(notch.top)} um (LEF OVERLAP)")

# stamp the column, with the fault in one copy

column = layout.create_cell(f"{args.top}_column")
copy_cells = [block] * args.copies
if args.damage:
    damaged = block.dup()
    copy_cells[DAMAGED_COPY] = damaged
    if args.damage == "pin_moved":
        name = "timing_out[0]"
        labels = [shape for shape in damaged.shapes(label_layers["M5"]).each()
                  if shape.is_text() and shape.text_string == name]
        point = labels[0].text.trans.disp.to_p() if labels else db.Point()
        moving = labels + [shape for shape in damaged.shapes(pin_layers["M5"]).each()
                           if shape.is_box() and shape.box.contains(point)]
        for shape in moving:
            shape.transform(db.Trans(round(PIN_MOVE_UM / dbu), 0))
        print(f"damage: {name} of copy {DAMAGED_COPY} moved {PIN_MOVE_UM} um east ({len(moving)} shapes)")
    else:
        target = sorted((to_box(rect) for layer, rect in abstract["pins"]["VDD"]["shapes"] if layer == SUPPLY_METAL),
                        key=lambda box: box.left)[4]
        moving = [shape for index in (pin_layers[SUPPLY_METAL], drawn_layers[SUPPLY_METAL])
                  for shape in damaged.shapes(index).each() if shape.bbox() == target]
        for shape in moving:
            shape.transform(db.Trans(round(STRIPE_SHIFT_UM / dbu), 0))
        print(f"damage: VDD stripe at x = {um(target.left)} um of copy {DAMAGED_COPY} shifted {STRIPE_SHIFT_UM} um "
              f"east ({len(moving)} shapes)")

# Copy 0 is the chain head at the top, so the south edge of copy k abuts the north edge of copy k + 1.
offsets = [(args.copies - 1 - copy) * pitch for copy in range(args.copies)]
for copy, cell in enumerate(copy_cells):
    column.insert(db.CellInstArray(cell.cell_index(), db.Trans(0, offsets[copy])))
copy_boxes = [die.moved(0, offset) for offset in offsets]
note(f"copies 0 (top) to {args.copies - 1} stamped at y = {', '.join(um(offset) for offset in offsets)} um; "
     "line k/k+1 is the south edge of copy k on the north edge of copy k + 1")


def labelled_pins(cell, metal):
    """pin boxes of one layer by the label inside each, and those without a label"""
    boxes = [shape.box for shape in cell.shapes(pin_layers[metal]).each() if shape.is_box()]
    others = sum(1 for shape in cell.shapes(pin_layers[metal]).each() if not shape.is_box())
    pins = defaultdict(list)
    named = set()
    if metal in label_layers:
        for shape in cell.shapes(label_layers[metal]).each():
            if shape.is_text():
                point = shape.text.trans.disp.to_p()
                for box in boxes:
                    if box.contains(point):
                        pins[shape.text_string].append(box)
                        named.add(box)
    return pins, [box for box in boxes if box not in named], others


# abutment pins

pin_problems = []
pins_by_copy = []
for copy, cell in enumerate(copy_cells):
    by_metal = {}
    for metal in edge_metals:
        pins, unnamed, others = labelled_pins(cell, metal)
        if unnamed or others:
            pin_problems.append(f"copy {copy}: {len(unnamed) + others} {metal} pin shapes without a label or not a box")
        by_metal[metal] = pins
    pins_by_copy.append(by_metal)

matched = 0
for upper in range(args.copies - 1):
    lower = upper + 1
    line = offsets[upper]
    for north_name, south_name, metal, position in pairs:
        north = pins_by_copy[lower][metal].get(north_name, [])
        south = pins_by_copy[upper][metal].get(south_name, [])
        if len(north) != 1 or len(south) != 1:
            pin_problems.append(f"line {upper}/{lower}: {len(north)} shapes of {north_name} and {len(south)} of "
                                f"{south_name} on {metal}")
            continue
        north_box = north[0].moved(0, offsets[lower])
        south_box = south[0].moved(0, offsets[upper])
        centre = (north_box.left + north_box.right) / 2 * dbu
        if north_box.top != line or south_box.bottom != line:
            pin_problems.append(f"line {upper}/{lower}: {north_name} or {south_name} does not reach the abutment")
        elif (north_box.left, north_box.right) != (south_box.left, south_box.right):
            pin_problems.append(f"line {upper}/{lower}: {north_name} at x {um(north_box.left)} to {um(north_box.right)}"
                                f" meets {south_name} at {um(south_box.left)} to {um(south_box.right)} um")
        elif abs(centre - position) > dbu / 2:
            pin_problems.append(f"line {upper}/{lower}: {north_name} is centred at {centre:.3f} um, the pin order "
                                f"says {position}")
        else:
            matched += 1

# Any other pin at a north or south edge would meet something unplanned.
pair_names = {pair[0] for pair in pairs} | twins
for copy, cell in enumerate(copy_cells):
    for metal in pin_layers:
        pins, unnamed, _ = labelled_pins(cell, metal)
        for name, boxes in pins.items():
            for box in boxes:
                if (box.top == height or box.bottom == 0) and (name not in pair_names or metal not in edge_metals):
                    pin_problems.append(f"copy {copy}: pin {name} on {metal} at the north or south edge is not in "
                                        "the pin order")
        for box in unnamed:
            if box.top == height or box.bottom == 0:
                pin_problems.append(f"copy {copy}: unnamed {metal} pin at the north or south edge, x {um(box.left)} um")
expected = len(pairs) * (args.copies - 1)
report("abutment pins", not pin_problems and matched == expected,
       f"{matched} of {expected} pin pairs meet ({len(pairs)} at each of {args.copies - 1} abutments, same layer, "
       "twin names, same x)" + (f"; {examples(pin_problems)}" if pin_problems else ""))

# The twins must meet in drawn metal too, or the chip's merged layout is open between copies.
drawn_gaps = Counter()
for north_name, south_name, metal, _ in pairs:
    for name, edge in ((north_name, "north"), (south_name, "south")):
        boxes = pins_by_copy[0][metal].get(name)
        if not boxes:
            continue
        drawn = db.Region(block.begin_shapes_rec_touching(drawn_layers[metal], boxes[0])) & db.Region(boxes[0])
        if drawn.is_empty():
            drawn_gaps[(edge, "no drawn metal in the pin")] += 1
        else:
            gap = height - drawn.bbox().top if edge == "north" else drawn.bbox().bottom
            if gap:
                drawn_gaps[(edge, um(gap) + " um short of the edge")] += 1
report("drawn pins", not drawn_gaps,
       "drawn metal of every abutment pin reaches its edge" if not drawn_gaps else
       "drawn metal of the abutment pins: " + ", ".join(
           f"{gap} at the {edge} edge ({count} pins)" for (edge, gap), count in sorted(drawn_gaps.items())))

# shapes across the abutment lines


def checked_layers():
    return [index for index in layout.layer_indexes()
            if (layout.get_info(index).layer, layout.get_info(index).datatype) not in outline_layers]


def shape_region(iterator):
    region = db.Region()
    texts = []
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            texts.append(iterator.trans() * shape.text.trans.disp.to_p())
        elif shape.is_box() or shape.is_polygon() or shape.is_path():
            region.insert(shape.polygon.transformed(iterator.trans()))
        iterator.next()
    return region, texts


def black_boxes(cell, trans):
    """footprints of the empty cells under a cell, from their LEF, and the names of those without one"""
    footprints = []
    unknown = set()
    iterator = db.RecursiveInstanceIterator(layout, cell)
    while not iterator.at_end():
        child = layout.cell(iterator.inst_cell().cell_index())
        if child.is_empty():
            macro = macro_sizes.get(child.name)
            if macro is None:
                unknown.add(child.name)
            else:
                (x0, y0), (w, h) = macro["origin"], macro["size"]
                box = db.Box(round(-x0 / dbu), round(-y0 / dbu), round((w - x0) / dbu), round((h - y0) / dbu))
                footprints.append((child.name, box.transformed(trans * iterator.trans() * iterator.inst_trans())))
        iterator.next()
    return footprints, unknown


footprints_by_copy = []
unknown_boxes = set()
for copy, cell in enumerate(copy_cells):
    footprints, unknown = black_boxes(cell, db.ICplxTrans(0, offsets[copy]))
    footprints_by_copy.append(footprints)
    unknown_boxes |= unknown

reach_problems = []
for copy, cell in enumerate(copy_cells):
    for other, box in enumerate(copy_boxes):
        if other == copy:
            continue
        local = box.moved(0, -offsets[copy])
        for index in checked_layers():
            region, texts = shape_region(cell.begin_shapes_rec_overlapping(index, local))
            area = (region & db.Region(local)).area() * dbu * dbu
            labels = [point for point in texts if local.enlarged(-1, -1).contains(point)]
            if area or labels:
                reach_problems.append(f"copy {copy} {layout.get_info(index)}: {area:.4f} um2 and {len(labels)} labels "
                                      f"inside copy {other}")
        for name, footprint in footprints_by_copy[copy]:
            if footprint.overlaps(box):
                reach_problems.append(f"copy {copy}: black box {name} reaches into copy {other}")

# Shapes touching across a line, apart from the pin pairs, would join nets of two copies.
contact_problems = []
for upper in range(args.copies - 1):
    lower = upper + 1
    line = offsets[upper]
    planned = {metal: {box.moved(0, offsets[lower]) for north_name, _, pair_metal, _ in pairs if pair_metal == metal
                       for box in pins_by_copy[lower][metal].get(north_name, [])} for metal in edge_metals}
    for index in checked_layers():
        below, _ = shape_region(column.begin_shapes_rec_touching(index, db.Box(0, line - 1, width, line)))
        above, _ = shape_region(column.begin_shapes_rec_touching(index, db.Box(0, line, width, line + 1)))
        below = db.Region([polygon for polygon in below.each() if polygon.bbox().top == line])
        above = db.Region([polygon for polygon in above.each() if polygon.bbox().bottom == line])
        if below.is_empty() or above.is_empty():
            continue
        metal = next((name for table in (pin_layers, drawn_layers) for name, layer_index in table.items()
                      if layer_index == index), None)
        # Only the strip along the line counts, so that a drawn pin merged with its wire is still
        # recognized by the pin's own width.
        band_below = below & db.Region(db.Box(0, line - 1, width, line))
        band_above = above & db.Region(db.Box(0, line, width, line + 1))
        allowed = {(box.left, box.right) for box in planned.get(metal, set())}
        joined = [polygon for polygon in band_below.each()
                  if not band_above.interacting(db.Region(polygon.bbox().enlarged(0, 1))).is_empty()
                  and (polygon.bbox().left, polygon.bbox().right) not in allowed]
        if joined:
            contact_problems.append(f"line {upper}/{lower} {layout.get_info(index)}: {len(joined)} shapes touch the "
                                    "other copy")

report("abutment shapes", not reach_problems and not contact_problems,
       examples(reach_problems + contact_problems) or "no shape or black box of a copy reaches into another copy, "
       "and only the pin pairs touch across the abutment lines")

# notches

notch_problems = []
for copy in range(args.copies):
    notch_box = notch.moved(0, offsets[copy])
    if notch.empty():
        notch_problems.append("the abstract has no notch")
        break
    for index in checked_layers():
        region, texts = shape_region(column.begin_shapes_rec_overlapping(index, notch_box))
        area = (region & db.Region(notch_box)).area() * dbu * dbu
        labels = [point for point in texts if notch_box.enlarged(-1, -1).contains(point)]
        if area or labels:
            notch_problems.append(f"notch of copy {copy}, {layout.get_info(index)}: {area:.4f} um2 and {len(labels)} "
                                  "labels")
    for owner, footprints in enumerate(footprints_by_copy):
        for name, footprint in footprints:
            if footprint.overlaps(notch_box):
                notch_problems.append(f"notch of copy {copy}: black box {name} of copy {owner}")
if unknown_boxes:
    notch_problems.append(f"empty cells without a LEF footprint: {', '.join(sorted(unknown_boxes))}")
empty_names = sorted({cell.name for cell in layout.each_cell() if cell.is_empty()})
report("notches", not notch_problems, examples(notch_problems) or
       f"the {args.copies} notches hold no shape of any layer and no black box ({', '.join(empty_names)}) of any copy")

# supply stripes


def stripes_of(cell):
    """supply pin boxes of a copy, and those without drawn metal of the same box"""
    boxes = sorted((shape.box for shape in cell.shapes(pin_layers[SUPPLY_METAL]).each() if shape.is_box()),
                   key=lambda box: (box.left, box.bottom))
    drawn = {shape.bbox() for shape in cell.shapes(drawn_layers[SUPPLY_METAL]).each()}
    return boxes, [box for box in boxes if box not in drawn]


supply_nets = sorted(name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND"))
abstract_stripes = {}
for net in supply_nets:
    for layer, rect in abstract["pins"][net]["shapes"]:
        if layer == SUPPLY_METAL:
            abstract_stripes[to_box(rect)] = net

stripe_problems = [] if abstract_stripes else [f"the abstract has no {SUPPLY_METAL} supply stripes"]
stripes_by_copy = []
for copy, cell in enumerate(copy_cells):
    boxes, undrawn = stripes_of(cell)
    if undrawn:
        stripe_problems.append(f"copy {copy}: {len(undrawn)} {SUPPLY_METAL} pins without their drawn stripe")
    nets = defaultdict(list)
    for box in boxes:
        if box in abstract_stripes:
            nets[abstract_stripes[box]].append(box)
        else:
            stripe_problems.append(f"copy {copy}: the stripe at x {um(box.left)} to {um(box.right)} um is none of "
                                   "the abstract's")
    for box, net in abstract_stripes.items():
        if box not in nets[net]:
            stripe_problems.append(f"copy {copy}: the {net} stripe at x {um(box.left)} um is missing")
    stripes_by_copy.append(nets)

# Across each line the stripes of both copies must stand at the same x, whatever their net.
stripe_columns = [{(box.left, box.right) for box in stripes_of(cell)[0]} for cell in copy_cells]
for upper in range(args.copies - 1):
    lower = upper + 1
    for x_range in sorted(stripe_columns[upper] ^ stripe_columns[lower]):
        owner, other = (upper, lower) if x_range in stripe_columns[upper] else (lower, upper)
        stripe_problems.append(f"line {upper}/{lower}: the stripe of copy {owner} at x {um(x_range[0])} to "
                               f"{um(x_range[1])} um has none in copy {other}")

reference = stripes_by_copy[0]
if not stripe_statement:
    stripe_problems.append("the integration notes (Power) state no stripe width, pitch and VSS offset")
elif reference.get("VDD") and reference.get("VSS"):
    stated = [round(float(value) / dbu) for value in stripe_statement.groups()]
    widths = {box.width() for boxes in reference.values() for box in boxes}
    steps = {right.left - left.left for boxes in reference.values() for left, right in zip(boxes, boxes[1:])
             if right.bottom == left.bottom}
    west = {vdd.left - vss.left for vdd, vss in zip(reference["VDD"], reference["VSS"])}
    if [widths, steps, west] != [{value} for value in stated]:
        stripe_problems.append(f"widths {sorted(um(value) for value in widths)}, pitch "
                               f"{sorted(um(value) for value in steps)} and VSS west by "
                               f"{sorted(um(value) for value in west)} um, where the notes say "
                               f"{', '.join(stripe_statement.groups())} um")
figures = []
for net in sorted(reference):
    full = [box for box in reference[net] if box.bottom < notch.top]
    figures.append(f"{net} {len(reference[net])} ({len(full)} full height and {len(reference[net]) - len(full)} above "
                   f"the notch, west edges {um(reference[net][0].left)} to {um(reference[net][-1].left)} um)")
report("supply stripes", not stripe_problems, examples(stripe_problems) or
       f"{'; '.join(figures)} in every copy, each at the same x as in the copies beside it")
gaps = []
for kind, boxes in (("full-height", [box for boxes in reference.values() for box in boxes if box.bottom < notch.top]),
                    ("above-notch", [box for boxes in reference.values() for box in boxes if box.bottom >= notch.top])):
    if boxes:
        gaps.append(f"{um(pitch - boxes[0].top + boxes[0].bottom)} um for {kind} stripes")
note("a stripe and its continuation in the next copy are apart by " + " and ".join(gaps))

# chip M8 straps over the column

strap_problems = []
crossing_lines = []
grid = ""
if not strap_statement:
    strap_problems.append("the integration notes (Power) state no M8 strap width and pitch")
else:
    strap_width = round(float(strap_statement.group(1)) / dbu)
    strap_pitch = round(float(strap_statement.group(2)) / dbu)
    first_strap = round(args.strap_offset / dbu) if args.strap_offset is not None else strap_pitch // 2
    straps = []
    while first_strap + len(straps) * strap_pitch - strap_width // 2 < pitch * args.copies:
        straps.append((first_strap + len(straps) * strap_pitch, "VDD" if len(straps) % 2 == 0 else "VSS"))
    # A crossing needs the whole strap width on the stripe, and a net's straps repeat every second pitch.
    worst = None
    for copy in range(args.copies):
        counts = []
        for net in ("VDD", "VSS"):
            stripes = stripes_by_copy[copy].get(net, [])
            crossings = []
            for box in stripes:
                low, high = box.bottom + offsets[copy], box.top + offsets[copy]
                crossings.append(sum(1 for centre, strap_net in straps if strap_net == net
                                     and low <= centre - strap_width // 2 and centre + strap_width // 2 <= high))
                any_phase = math.floor((box.height() - strap_width) / (2 * strap_pitch))
                worst = any_phase if worst is None else min(worst, any_phase)
            if not stripes:
                strap_problems.append(f"copy {copy}: no {net} stripes")
            elif min(crossings) < 1:
                strap_problems.append(f"copy {copy}: {crossings.count(0)} {net} stripes without a {net} strap")
            counts.append(f"{net} {sum(crossings)} on {len(stripes)} stripes ({min(crossings, default=0)} to "
                          f"{max(crossings, default=0)} each)")
        crossing_lines.append(f"copy {copy}: " + ", ".join(counts))
    if worst is not None and worst < 1:
        strap_problems.append("at some phase of the chip's grid a stripe has no strap of its net")
    grid = (f"{um(strap_width)} um straps every {um(strap_pitch)} um, the first VDD strap {um(first_strap)} um above "
            f"the column's south edge; at any phase of the grid every stripe has at least {worst} crossings")
report("M8 crossings", not strap_problems, examples(strap_problems) or grid)
for line in crossing_lines:
    print(f"      {line}")

# kit DRC deck, the block's edge windows against the column's abutments


def make_deck(path):
    text = open(args.deck).read()
    body = re.search(r"<text>(.*)</text>", text, re.S)
    if not body:
        raise CannotRun(f"{args.deck} holds no deck text")
    deck = html.unescape(body.group(1))
    border = re.search(r"(?m)^tile_borders\(([\d.]+)\.um\)", deck)
    if not border:
        raise CannotRun("the deck no longer states its tile border")
    # The deck's mode and thread lines go, because each window runs flat on one thread.
    edits = [(r"(?m)^threads\(\d+\)$", "threads(1)"), (r"(?m)^deep$", ""), (r"(?m)^tiles\(.*\)$", ""),
             (r"(?m)^tile_borders\(.*\)$", "")]
    for pattern, replacement in edits:
        deck, count = re.subn(pattern, replacement, deck)
        if count != 1:
            raise CannotRun(f"the deck has {count} lines matching {pattern}, not one")
    with open(path, "w") as output:
        output.write(deck + '\nputs "DECK FINISHED"\n')
    return float(border.group(1))


def rule_name(category):
    # Two outputs of the deck have a blank name, or name and text run together in one string.
    name = category.name().strip() or category.description.split(" : ")[0].strip()
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    return name[:half] if len(name) % 2 == 0 and name[:half] == name[half:] else name


def clip_to(cell, box, name):
    path = os.path.join(args.out, f"{name}.gds")
    clipped = layout.clip(cell.cell_index(), box)
    # Windows are written flat, because the deck reports some markers once per via cell however
    # often the cell is placed.
    layout.flatten(clipped, -1, True)
    options = db.SaveLayoutOptions()
    options.select_cell(clipped)
    layout.write(path, options)
    layout.delete_cell(clipped)
    return path


def run_windows(deck, jobs):
    """(name, gds) jobs, args.threads at a time; markers by rule, seconds and GB for each name"""
    waiting = list(jobs)
    running = {}
    finished = {}
    start = time.monotonic()
    try:
        while waiting or running:
            while waiting and len(running) < args.threads:
                name, gds = waiting.pop(0)
                report_file = os.path.join(args.out, f"{name}.lyrdb")
                log_file = os.path.join(args.out, f"{name}.log")
                for stale in (report_file, log_file):
                    if os.path.exists(stale):
                        os.remove(stale)
                command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}",
                           "-rd", f"report_file={os.path.abspath(report_file)}"]
                try:
                    with open(log_file, "w") as log:
                        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                                   start_new_session=True)
                except OSError as error:
                    raise CannotRun(f"klayout: {error}")
                running[name] = (process, time.monotonic(), report_file, log_file)
            for name, (process, begun, report_file, log_file) in list(running.items()):
                pid, status, usage = os.wait4(process.pid, os.WNOHANG)
                if not pid:
                    if time.monotonic() - begun > args.drc_timeout:
                        raise CannotRun(f"window {name} timed out after {args.drc_timeout:.0f} s (see {log_file})")
                    continue
                del running[name]
                code = os.waitstatus_to_exitcode(status)
                done = "DECK FINISHED" in open(log_file).read()
                if code != 0 or not done or not os.path.isfile(report_file):
                    raise CannotRun(f"window {name} ended with exit {code}"
                                    f"{'' if done else ' before the end of the deck'} (see {log_file})")
                database = rdb.ReportDatabase("")
                database.load(report_file)
                counts = Counter(rule_name(database.category_by_id(item.category_id()))
                                 for item in database.each_item())
                finished[name] = (counts, time.monotonic() - begun, usage.ru_maxrss / 1024 / 1024)
            time.sleep(1)
    finally:
        for process, *_ in running.values():
            os.killpg(process.pid, signal.SIGKILL)
            os.wait4(process.pid, 0)
    return finished, time.monotonic() - start


if args.skip_drc:
    results["drc"] = False
    print("skip  drc: not run (--skip-drc), so this run cannot pass")
else:
    try:
        deck_path = os.path.join(args.out, "deck.drc")
        reach = round(make_deck(deck_path) / dbu)
        # The deck's rules reach no further than its tile border, except ACTIVE.LUP.1 (30 um), which only
        # loses markers where a neighbour adds taps, and the 1 mm sizes of GATE.AUX.2 and ACTIVE.AUX.3,
        # which stay within one polygon. The block's edge windows are cut where the column's are, and
        # the cuts leave the same markers in both.
        half = 2 * reach
        slices = [(width * piece // args.threads, width * (piece + 1) // args.threads) for piece in range(args.threads)]
        jobs = []
        for piece, (left, right) in enumerate(slices):
            for name, box in ((f"block_north_{piece}", db.Box(left, height - half, right, height)),
                              (f"block_south_{piece}", db.Box(left, 0, right, half))):
                jobs.append((name, clip_to(block, box, name)))
            for upper in range(args.copies - 1):
                name = f"line_{upper}_{upper + 1}_{piece}"
                jobs.append((name, clip_to(column, db.Box(left, offsets[upper] - half, right, offsets[upper] + half),
                                           name)))
        note(f"DRC runs on windows {um(half)} um either side of each abutment line and on the block's own "
             f"{um(half)} um edge windows, each cut in {len(slices)} along x; the rest of each copy is the block "
             "alone and is not run here")
        finished, wall = run_windows(deck_path, jobs)

        block_counts = Counter()
        line_counts = [Counter() for _ in range(args.copies - 1)]
        for name, (counts, _, _) in finished.items():
            if name.startswith("block_"):
                block_counts.update(counts)
            else:
                line_counts[int(name.split("_")[1])].update(counts)
        column_rules = set().union(*line_counts)
        new_rules = sorted(column_rules - set(block_counts))
        # With the same cuts on both sides, a rule already broken at the block's edges must not
        # gain markers at an abutment either.
        risen = sorted(rule for rule in set(block_counts) & column_rules
                       if any(counts[rule] > block_counts[rule] for counts in line_counts))
        report("drc", not new_rules and not risen,
               f"{len(block_counts)} rules broken in the block's edge windows, {len(column_rules)} at the "
               f"abutments, {len(new_rules)} new, {len(risen)} with more markers"
               + (f" ({', '.join(new_rules + risen)})" if new_rules or risen else ""))
        print(f"      {'rule':20} {'block edges':>12} "
              + " ".join(f"{f'line {line}/{line + 1}':>10}" for line in range(args.copies - 1)))
        for rule in sorted(set(block_counts) | column_rules):
            flag = "   new" if rule in new_rules else "   more" if rule in risen else ""
            print(f"      {rule:20} {block_counts[rule]:12d} "
                  + " ".join(f"{counts[rule]:10d}" for counts in line_counts) + flag)
        slowest = max(seconds for _, seconds, _ in finished.values())
        largest = max(memory for _, _, memory in finished.values())
        print(f"      {len(finished)} windows, {args.threads} at a time on one thread each: {wall:.0f} s in all, "
              f"the slowest {slowest:.0f} s, at most {largest:.2f} GB each")
    except CannotRun as error:
        report("drc", False, f"could not run: {error}")

failed = [name for name, passed in results.items() if not passed]
if failed:
    print(f"COLUMN LAYOUT FAIL ({', '.join(failed)})")
    sys.exit(1)
print(f"COLUMN LAYOUT PASS ({len(results)} checks)")
