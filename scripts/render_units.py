"""Layout picture with every standard cell coloured by its unit.

openroad -exit -no_init -python scripts/render_units.py build/flow/9_final.odb build/picture/units.png

The OpenROAD step writes the shapes beside the picture (units.json) and draws them by running
this script again with --draw under $PYTHON_EXE, which has KLayout's module.
"""
import argparse
import collections
import json
import os
import re
import struct
import subprocess
import sys
import zlib

HERE = os.path.dirname(os.path.abspath(__file__))

GROUPS = [
    ("front", "ingest, correlator lanes", (0x4e, 0x79, 0xa7)),
    ("reference", "reference generator", (0x9c, 0x75, 0x5f)),
    ("accumulator", "channel accumulator, banks", (0xf2, 0x8e, 0x2b)),
    ("operands", "operand buffer, crossbar", (0x59, 0xa1, 0x4f)),
    ("mac", "MAC unit", (0xd6, 0x3a, 0x3c)),
    ("readout", "results readout, chain", (0xb0, 0x7a, 0xa1)),
    ("ring", "ring node, timing relay", (0x3f, 0xa8, 0xa0)),
    ("control", "window control, scheduler", (0xe0, 0xb8, 0x20)),
    ("other", "clock tree, port buffers", (0x9a, 0x9a, 0x9a)),
]
UNIT_GROUP = {
    "ingest": "front",
    "correlator_array": "front",
    "correlator_array.lanes": "front",
    "correlator_array.estimate_gate": "front",
    "reference_generator": "reference",
    "channel_accumulator": "accumulator",
    "channel_accumulator.bank": "accumulator",
    "leakage_engine.operand_buffer": "operands",
    "leakage_engine.operand_crossbar": "operands",
    "leakage_engine.mac_unit": "mac",
    "results_readout": "readout",
    "results_chain": "readout",
    "ring_node": "ring",
    "timing_relay": "ring",
    "ring_reset_sync": "ring",
    "window_control": "control",
    "leakage_engine": "control",
    "leakage_engine.leakage_scheduler": "control",
    "core_reset_sync": "control",
    "clock tree": "other",
    "ports": "other",
    "top": "other",
}
NOT_DRAWN = ("fill", "taps")
PIN_COLOURS = {"M4": (0x1b, 0x3a, 0x8a), "M5": (0x8a, 0x1b, 0x6e), "M6": (0x0b, 0x6b, 0x2e)}


def family(port):
    name = re.sub(r"\[\d+\]$", "", port)
    if name.endswith(("_clk", "_rst_n")):
        return "clocks, resets"
    if name.startswith(("scan_", "test_")):
        return "scan"
    if name.startswith("sc_"):
        return "sc_*"
    match = re.match(r"(.+?_(in|out))(_|$)", name)
    return match.group(1) if match else name


def read_pin_order(path, planted_fault):
    pins = []
    with open(path) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != ["port", "edge", "layer", "position_um"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            port, edge, layer, position = fields
            pins.append({"port": port, "edge": edge, "layer": layer, "position": float(position)})
    if not pins:
        sys.exit(f"{path}: no pins")

    # The planted fault moves one pin by a track, to show that the comparison catches it.
    if planted_fault:
        pins[0]["position"] += 0.192
        print(f"planted fault: {pins[0]['port']} moved to {pins[0]['position']:.3f} um in the pin order")
    return pins


def database_pins(block, scale):
    die = block.getDieArea()
    found = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [pin_box for bpin in bterm.getBPins() for pin_box in bpin.getBoxes()]
        if not boxes:
            found[bterm.getName()] = None
            continue
        pin_box = boxes[0]
        if pin_box.yMax() == die.yMax():
            edge, position = "north", (pin_box.xMin() + pin_box.xMax()) / 2
        elif pin_box.yMin() == die.yMin():
            edge, position = "south", (pin_box.xMin() + pin_box.xMax()) / 2
        elif pin_box.xMin() == die.xMin():
            edge, position = "west", (pin_box.yMin() + pin_box.yMax()) / 2
        elif pin_box.xMax() == die.xMax():
            edge, position = "east", (pin_box.yMin() + pin_box.yMax()) / 2
        else:
            edge, position = "inside", pin_box.xMin()
        found[bterm.getName()] = (edge, pin_box.getTechLayer().getName(), position / scale)
    return found


def compare_pins(pins, placed):
    problems = []
    listed = set()
    for pin in pins:
        listed.add(pin["port"])
        where = placed.get(pin["port"], "missing")
        if where == "missing":
            problems.append(f"{pin['port']}: in the pin order, not a port of the database")
        elif where is None:
            problems.append(f"{pin['port']}: port has no pin shape in the database")
        elif where[0] != pin["edge"] or where[1] != pin["layer"] or abs(where[2] - pin["position"]) > 0.0015:
            problems.append(f"{pin['port']}: pin order {pin['edge']} {pin['layer']} {pin['position']:.3f} um, "
                            f"database {where[0]} {where[1]} {where[2]:.3f} um")
    for port in sorted(set(placed) - listed):
        problems.append(f"{port}: port of the database, not in the pin order")
    return problems


def pin_bands(pins):
    """Runs of neighbouring pins on one edge and layer, each drawn as one bar with one label."""
    bands = []
    ordered = sorted(pins, key=lambda pin: (pin["edge"], pin["layer"], pin["position"]))
    for pin in ordered:
        last = bands[-1] if bands else None
        if last and last["edge"] == pin["edge"] and last["layer"] == pin["layer"] and pin["position"] - last["high"] <= 3.0:
            last["high"] = pin["position"]
            if family(pin["port"]) not in last["families"]:
                last["families"].append(family(pin["port"]))
        else:
            bands.append({"edge": pin["edge"], "layer": pin["layer"], "low": pin["position"], "high": pin["position"],
                          "families": [family(pin["port"])]})
    return bands


def macro_label(name):
    plain = name.replace("\\", "")
    bank = re.search(r"u_bank_(\d+)", plain)
    if bank:
        return f"bank {bank.group(1)} RAM"
    mac = re.search(r"g_mac\[(\d+)\]", plain)
    if mac:
        return f"MAC {mac.group(1)} RF"
    return plain.split(".")[0]


def extract(arguments):
    sys.path.insert(0, HERE)
    from openroad import Design, Tech
    from unit_cells import cell_units, unit_of

    def unit_with_index(name):
        unit = unit_of(name)
        if unit == "leakage_engine.mac_unit":
            index = re.search(r"g_mac\[(\d+)\]", name.replace("\\", "")).group(1)
            unit += f"[{index}]"
        return unit

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.source)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(rect):
        return [round(rect.xMin() / scale, 4), round(rect.yMin() / scale, 4),
                round(rect.xMax() / scale, 4), round(rect.yMax() / scale, 4)]

    pins = read_pin_order(arguments.pins, arguments.planted_fault)
    problems = compare_pins(pins, database_pins(block, scale))
    if problems:
        for line in problems[:20]:
            print(f"pin mismatch: {line}")
        sys.exit(f"FAIL: the pin order and the database disagree on {len(problems)} pins")
    print(f"pins: {len(pins)} ports of the pin order match the database in edge, layer and position")

    die = box(block.getDieArea())
    notch = [box(blockage.getBBox()) for blockage in block.getBlockages()
             if blockage.getBBox().xMax() == block.getDieArea().xMax() and blockage.getBBox().yMin() == block.getDieArea().yMin()]
    if len(notch) != 1:
        sys.exit(f"FAIL: expected one placement blockage at the south-east corner, found {len(notch)}")

    # MAC units keep their index here for shades; cell_units then attributes unnamed cells as before.
    units = cell_units(block, unit_with_index)
    cells = collections.defaultdict(list)
    counts = collections.Counter()
    unknown = collections.Counter()
    macros = []
    spares = collections.defaultdict(list)
    unplaced = 0
    for inst in block.getInsts():
        spare = re.fullmatch(r"spare_(\d+)_\w+", inst.getName())
        if arguments.spares and spare:
            spares[spare.group(1)].append(box(inst.getBBox()))
            continue
        unit = units[inst.getName()]
        if inst.getMaster().isBlock():
            macros.append({"box": box(inst.getBBox()), "label": macro_label(inst.getName())})
            continue
        counts[unit] += 1
        if unit in NOT_DRAWN:
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        base = re.sub(r"\[\d+\]$", "", unit)
        group = UNIT_GROUP.get(base)
        if group is None:
            unknown[unit] += 1
            group = "other"
        if group == "mac":
            group = "mac " + re.search(r"\[(\d+)\]$", unit).group(1)
        cells[group].append(box(inst.getBBox()))

    for unit, number in sorted(unknown.items()):
        print(f"unit {unit} has no colour group: its {number} cells are drawn grey")
    if unplaced:
        print(f"{unplaced} unplaced cells are not drawn")

    # an ECO's used spares and the wires of its changed nets
    used_sets = set()
    if arguments.used:
        used_sets = {re.fullmatch(r"spare_(\d+)_\w+", name).group(1) for name in open(arguments.used).read().split()}
    changed = []
    if arguments.changed:
        from metal_eco_shapes import layer_boxes
        for name in open(arguments.changed).read().split():
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                sys.exit(f"FAIL: changed net {name} has no wire")
            changed += [[round(value / scale, 4) for value in shape[1:]] for shape in layer_boxes(net.getWire())
                        if shape[0].startswith("M")]

    layout = {"design": block.getName(), "source": os.path.basename(arguments.source), "die": die, "notch": notch[0],
              "macros": macros, "cells": cells, "bands": pin_bands(pins), "counts": counts,
              "spares": [spares[number] for number in sorted(spares, key=int)],
              "used": [number in used_sets for number in sorted(spares, key=int)], "changed": changed}
    shapes = os.path.splitext(arguments.picture)[0] + ".json"
    os.makedirs(os.path.dirname(os.path.abspath(shapes)), exist_ok=True)
    with open(shapes, "w") as channel:
        json.dump(layout, channel)

    print("group\tunit\tcells")
    for key, _, _ in GROUPS:
        members = sorted(unit for unit in counts if UNIT_GROUP.get(re.sub(r"\[\d+\]$", "", unit)) == key)
        for unit in members:
            print(f"{key}\t{unit}\t{counts[unit]}")
    for unit in NOT_DRAWN:
        print(f"not drawn\t{unit}\t{counts[unit]}")
    print(f"macros\t{len(macros)} outlined")
    print(f"total\t\t{sum(counts.values())}")

    drawing = subprocess.run([os.environ.get("PYTHON_EXE", "python3"), os.path.abspath(__file__), "--draw",
                              shapes, arguments.picture])
    if drawing.returncode:
        sys.exit(f"FAIL: the drawing step exited {drawing.returncode}")


class Canvas:
    """RGB pixels, y downwards, painted from regions in 1/16 pixel units by the area they cover."""

    STEP = 16

    def __init__(self, width, height):
        import numpy

        self.width = width
        self.height = height
        self.pixels = numpy.ones((height, width, 3))

    def paint(self, region, colour, gain=1.0, smooth=False):
        import klayout.db as db
        import numpy

        if region.is_empty():
            return
        area = numpy.array(region.rasterize(db.Point(0, 0), db.Vector(self.STEP, self.STEP), self.width, self.height))

        # Rows of cells about one pixel high alias into stripes, so cell layers get a 3 x 3 mean.
        if smooth:
            padded = numpy.pad(area, 1)
            area = sum(padded[row:row + self.height, column:column + self.width]
                       for row in range(3) for column in range(3)) / 9
        cover = numpy.minimum(area / self.STEP ** 2 * gain, 1.0)[:, :, None]
        self.pixels = self.pixels * (1 - cover) + numpy.array(colour)[None, None, :] / 255 * cover

    def write(self, path):
        import numpy

        rgb = numpy.round(self.pixels * 255).clip(0, 255).astype(numpy.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in rgb)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as channel:
            channel.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                          + chunk(b"IEND", b""))


def draw(arguments):
    import klayout.db as db
    import numpy

    with open(arguments.source) as channel:
        layout = json.load(channel)

    step = Canvas.STEP
    scale = 3.0
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    left, top, bottom, legend_width = 36, 34, 34, 300
    width = left + round((die_x2 - die_x1) * scale) + 24 + legend_width
    height = top + round((die_y2 - die_y1) * scale) + bottom
    canvas = Canvas(width, height)

    def point(x, y):
        return db.Point(round((left + (x - die_x1) * scale) * step), round((top + (die_y2 - y) * scale) * step))

    def box(coordinates):
        x1, y1, x2, y2 = coordinates
        return db.Box(point(x1, y2), point(x2, y1))

    def pixel_box(x1, y1, x2, y2):
        return db.Box(round(x1 * step), round(y1 * step), round(x2 * step), round(y2 * step))

    font = db.TextGenerator.default_generator()

    def text(string, x, y, size=10, rotate=False, anchor="left"):
        """Text with its baseline at pixel (x, y); rotated text reads upwards from there."""
        glyphs = font.text(string, 0.001)
        length = glyphs.bbox().width() * size / 700
        shift = {"left": 0, "centre": length / 2, "right": length}[anchor]
        if rotate:
            placement = db.ICplxTrans(size * step / 700, 270, True, round(x * step), round((y + shift) * step))
        else:
            placement = db.ICplxTrans(size * step / 700, 0, True, round((x - shift) * step), round(y * step))
        return glyphs.transformed(placement)

    ink = (0x20, 0x20, 0x20)

    # cells by unit
    shades = sorted(key for key in layout["cells"] if key.startswith("mac "))
    colours = {key: colour for key, _, colour in GROUPS}
    dark, light = (0x6e, 0x0a, 0x14), (0xf4, 0xa4, 0x9c)
    for index, key in enumerate(shades):
        share = index / max(len(shades) - 1, 1)
        colours[key] = tuple(round(low + (high - low) * share) for low, high in zip(dark, light))
    # With spares drawn over them, the units are faded.
    spare_sets = layout.get("spares", [])
    for key in [key for key, _, _ in GROUPS if key != "mac"] + shades:
        cells = db.Region([box(coordinates) for coordinates in layout["cells"].get(key, [])])
        colour = colours[key]
        if spare_sets:
            colour = tuple(round(channel + (0xff - channel) * 0.55) for channel in colour)
        canvas.paint(cells, colour, gain=1.8, smooth=True)

    # MAC shades are close and every unit is placed in more than one cluster, so each cluster
    # holding a sixth or more of a unit's cells is named at the median of those cells.
    for key in shades:
        centres = [box(coordinates).center() for coordinates in layout["cells"][key]]
        clusters = db.Region([box(coordinates) for coordinates in layout["cells"][key]])
        clusters = clusters.sized(4 * step).merged().sized(-4 * step)
        for cluster in clusters.each():
            inside = numpy.array([[centre.x, centre.y] for centre in centres if cluster.inside(centre)])
            if len(inside) < len(centres) / 6:
                continue
            middle_x, middle_y = numpy.median(inside, axis=0) / step
            label = text(key.upper(), middle_x, middle_y + 5, 10, anchor="centre")
            canvas.paint(label.sized(2 * step), (0xff, 0xff, 0xff))
            canvas.paint(label, ink)

    # notch
    notch = db.Region(box(layout["notch"]))
    canvas.paint(notch, (0xf2, 0xf2, 0xf2))
    frame = notch.bbox()
    hatch = db.Region()
    spacing = 7 * step
    for offset in range(frame.left - frame.height(), frame.right, spacing):
        hatch.insert(db.Polygon([db.Point(offset, frame.bottom), db.Point(offset + step, frame.bottom),
                                 db.Point(offset + step + frame.height(), frame.top),
                                 db.Point(offset + frame.height(), frame.top)]))
    canvas.paint(hatch & notch, (0xb0, 0xb0, 0xb0))
    centre = frame.center()
    label = text("notch", centre.x / step, centre.y / step, 12, anchor="centre")
    canvas.paint(label.sized(2 * step) & notch, (0xf2, 0xf2, 0xf2))
    canvas.paint(label, ink)
    canvas.paint(text("no cells, no routing", centre.x / step, centre.y / step + 16, 8, anchor="centre"), ink)

    # SRAM macros
    for macro in layout["macros"]:
        shape = db.Region(box(macro["box"]))
        canvas.paint(shape, (0xfa, 0xfa, 0xfa))
        canvas.paint(shape - shape.sized(-round(1.5 * step)), (0x40, 0x40, 0x40))
        frame = shape.bbox()
        centre = frame.center()
        size = 11 if frame.width() > 40 * step else 9
        canvas.paint(text(macro["label"], centre.x / step + size / 2, centre.y / step, size, rotate=True,
                          anchor="centre"), ink)

    # spare sets: the cells in black over a white halo
    spare_ink = (0x00, 0x00, 0x00)
    used_ink = (0xd0, 0x10, 0x10)
    used = layout.get("used") or [False] * len(spare_sets)
    for boxes, taken in zip(spare_sets, used):
        cells = db.Region([box(coordinates) for coordinates in boxes])
        canvas.paint(cells.sized(round(1.2 * scale * step)), (0xff, 0xff, 0xff))
        canvas.paint(cells.sized(round(0.4 * scale * step)), used_ink if taken else spare_ink)

    # wires of the changed nets
    changed_ink = (0x10, 0x40, 0xe0)
    if layout.get("changed"):
        wires = db.Region([box(coordinates) for coordinates in layout["changed"]])
        canvas.paint(wires.sized(round(0.35 * scale * step)), changed_ink)

    # outline of the L
    die = db.Region(box(layout["die"])) - notch
    canvas.paint(die.sized(step) - die, (0x00, 0x00, 0x00))

    # pin bands
    for band in layout["bands"]:
        colour = PIN_COLOURS.get(band["layer"], ink)
        caption = ", ".join(band["families"]) + f" ({band['layer']})"
        if band["edge"] in ("north", "south"):
            edge_y = die_y2 if band["edge"] == "north" else die_y1
            outward = -1 if band["edge"] == "north" else 1
            start, end = point(band["low"] - 0.1, edge_y), point(band["high"] + 0.1, edge_y)
            y1, y2 = sorted((start.y, start.y + outward * 6 * step))
            canvas.paint(db.Region(db.Box(start.x, y1, end.x, y2)), colour)
            middle = (start.x + end.x) / 2 / step
            baseline = start.y / step - 10 if outward < 0 else start.y / step + 19
            canvas.paint(text(caption, middle, baseline, 10, anchor="centre"), colour)
        elif band["edge"] == "west":
            start, end = point(die_x1, band["low"] - 0.1), point(die_x1, band["high"] + 0.1)
            canvas.paint(db.Region(db.Box(start.x - 6 * step, end.y, start.x, start.y)), colour)
            middle = (start.y + end.y) / 2 / step
            canvas.paint(text(caption, start.x / step - 10, middle, 10, rotate=True, anchor="centre"), colour)
        else:
            sys.exit(f"FAIL: no drawing for pins on the {band['edge']} edge")

    # legend
    counts = layout["counts"]
    x = left + (die_x2 - die_x1) * scale + 24
    y = top + 14
    canvas.paint(text(layout["design"], x, y, 14), ink)
    y += 20
    caption = "cells by unit, spare sets" if spare_sets else "cells by unit"
    canvas.paint(text(f"{layout['source']}, {caption}", x, y, 9), ink)
    y += 15
    canvas.paint(text(f"die {die_x2 - die_x1:.3f} x {die_y2 - die_y1:.3f} um", x, y, 9), ink)
    y += 24

    def count_of(key):
        return sum(number for unit, number in counts.items() if UNIT_GROUP.get(re.sub(r"\[\d+\]$", "", unit)) == key)

    def entry(y, colour, label, number=None, swatch="fill"):
        if swatch == "fill":
            canvas.paint(db.Region(pixel_box(x, y - 9, x + 16, y + 1)), colour)
        elif swatch == "outline":
            shape = db.Region(pixel_box(x, y - 9, x + 16, y + 1))
            canvas.paint(shape - shape.sized(-round(1.5 * step)), colour)
        elif swatch == "hatch":
            shape = db.Region(pixel_box(x, y - 9, x + 16, y + 1))
            canvas.paint(shape, (0xf2, 0xf2, 0xf2))
            lines = db.Region([db.Polygon([db.Point(round((x + k) * step), round((y + 1) * step)),
                                           db.Point(round((x + k + 1) * step), round((y + 1) * step)),
                                           db.Point(round((x + k + 11) * step), round((y - 9) * step)),
                                           db.Point(round((x + k + 10) * step), round((y - 9) * step))])
                               for k in range(-10, 16, 5)])
            canvas.paint(lines & shape, (0xb0, 0xb0, 0xb0))
        canvas.paint(text(label, x + 22, y, 9), ink)
        if number is not None:
            canvas.paint(text(f"{number:,}", x + legend_width - 12, y, 9, anchor="right"), ink)

    for key, label, colour in GROUPS:
        if key == "mac":
            for shade in shades:
                index = shade.split()[1]
                entry(y, colours[shade], f"{label} {index}", counts.get(f"leakage_engine.mac_unit[{index}]", 0))
                y += 16
            continue
        entry(y, colour, label, count_of(key))
        y += 16
    drawn = sum(len(boxes) for boxes in layout["cells"].values())
    canvas.paint(text("cells drawn", x + 22, y, 9), ink)
    canvas.paint(text(f"{drawn:,}", x + legend_width - 12, y, 9, anchor="right"), ink)
    y += 16
    for unit in NOT_DRAWN:
        canvas.paint(text(f"{unit}, not drawn", x + 22, y, 9), (0x70, 0x70, 0x70))
        canvas.paint(text(f"{counts.get(unit, 0):,}", x + legend_width - 12, y, 9, anchor="right"), (0x70, 0x70, 0x70))
        y += 16
    y += 10
    entry(y, (0x40, 0x40, 0x40), f"SRAM macro ({len(layout['macros'])})", swatch="outline")
    y += 16
    if spare_sets:
        entry(y, spare_ink, "spare set", len(spare_sets) - sum(used))
        y += 16
    if any(used):
        entry(y, used_ink, "spare set used by the ECO", sum(used))
        y += 16
    if layout.get("changed"):
        entry(y, changed_ink, "wires of the changed nets")
        y += 16
    entry(y, None, "notch", swatch="hatch")
    y += 16
    for layer in sorted({band["layer"] for band in layout["bands"]}):
        entry(y, PIN_COLOURS.get(layer, ink), f"pins on {layer}")
        y += 16
    y += 12
    for line in ["A cell that is not a register or macro",
                 "counts with the unit of the first named",
                 "cell that its output reaches, so the",
                 "crossbar's gates show as MAC unit cells."]:
        canvas.paint(text(line, x, y, 8), (0x50, 0x50, 0x50))
        y += 13
    if y > height:
        sys.exit("FAIL: the legend runs off the picture")

    canvas.write(arguments.picture)
    print(f"wrote {arguments.picture} ({width} x {height} px)")


parser = argparse.ArgumentParser()
parser.add_argument("source", help="placed database, or with --draw the shapes from the first step")
parser.add_argument("picture")
parser.add_argument("--draw", action="store_true")
parser.add_argument("--pins", default=os.path.join(HERE, "..", "floorplan", "pin_order.tsv"))
parser.add_argument("--spares", action="store_true", help="draw the spare sets over faded units")
parser.add_argument("--planted-fault", action="store_true", help="move one pin of the pin order by a track")
parser.add_argument("--used", help="an ECO's list of used spare cells, drawn in red")
parser.add_argument("--changed", help="an ECO's list of changed nets, whose wires are drawn in blue")
arguments = parser.parse_args()
if arguments.draw:
    draw(arguments)
else:
    extract(arguments)
