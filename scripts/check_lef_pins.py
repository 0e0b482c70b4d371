"""North and south pin twins and the empty notch, from the LEF abstract of the block or a derivative."""
import argparse
import sys
from decimal import Decimal

WEST_SHARE = Decimal("0.6")

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", help="the abstract's MACRO (default: the only one in the file)")
parser.add_argument("--damage", choices=["twin", "east", "notch_pin", "notch_obstruction", "missing"])
args = parser.parse_args()


class LefError(Exception):
    pass


def tokens(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            for word in line.replace(";", " ; ").split():
                yield number, word


class Reader:
    def __init__(self, path):
        self.stream = tokens(path)
        self.line = 0

    def next(self):
        try:
            self.line, word = next(self.stream)
        except StopIteration:
            raise LefError("file ends inside a statement")
        return word

    def until_semicolon(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        # PROPERTYDEFINITIONS and the like end with END NAME
        while True:
            word = self.next()
            if word == "END":
                if self.next() == name:
                    return


def rect_from(words, line, factor=1):
    # RECT [MASK n] x1 y1 x2 y2
    if words and words[0] == "MASK":
        words = words[2:]
    if len(words) != 4:
        raise LefError(f"line {line}: RECT needs four numbers")
    x1, y1, x2, y2 = (Decimal(word) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_shapes(reader, end_words):
    """LAYER and RECT statements of a PORT or OBS up to END; returns (layer, rect) pairs."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END" and "END" in end_words:
            return shapes
        if word == "LAYER":
            words = reader.until_semicolon()
            layer = words[0]
        elif word == "RECT":
            if layer is None:
                raise LefError(f"line {reader.line}: RECT before LAYER")
            shapes.append((layer, rect_from(reader.until_semicolon(), reader.line)))
        elif word in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
            reader.until_semicolon()
        else:
            # POLYGON and VIA would need their own geometry: refuse rather than miss a shape
            raise LefError(f"line {reader.line}: unsupported statement {word} in a port or obstruction")


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}, "obstructions": []}
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {reader.line}: END without the macro name")
            return macro
        if word == "SIZE":
            words = reader.until_semicolon()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {reader.line}: SIZE is not 'w BY h'")
            macro["size"] = (Decimal(words[0]), Decimal(words[2]))
        elif word == "ORIGIN":
            words = reader.until_semicolon()
            macro["origin"] = (Decimal(words[0]), Decimal(words[1]))
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"):
            reader.until_semicolon()
        elif word == "PIN":
            pin_name = reader.next()
            macro["pins"][pin_name] = read_pin(reader, pin_name)
        elif word == "OBS":
            macro["obstructions"].extend(read_shapes(reader, {"END"}))
        else:
            raise LefError(f"line {reader.line}: unsupported statement {word} in MACRO {name}")


def read_pin(reader, name):
    shapes = []
    while True:
        word = reader.next()
        if word == "END":
            if reader.next() != name:
                raise LefError(f"line {reader.line}: END without the pin name {name}")
            return shapes
        if word == "PORT":
            shapes.extend(read_shapes(reader, {"END"}))
        elif word in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                      "GROUNDSENSITIVITY", "PROPERTY") or word.startswith("ANTENNA"):
            reader.until_semicolon()
        else:
            raise LefError(f"line {reader.line}: unsupported statement {word} in PIN {name}")


def read_lef(path):
    reader = Reader(path)
    macros = {}
    bus_open, bus_close = "[", "]"
    try:
        while True:
            try:
                reader.line, word = next(reader.stream)
            except StopIteration:
                break
            if word == "MACRO":
                name = reader.next()
                macros[name] = read_macro(reader, name)
            elif word == "BUSBITCHARS":
                characters = reader.until_semicolon()[0].strip('"')
                bus_open, bus_close = characters[0], characters[1]
            elif word in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID", "CLEARANCEMEASURE",
                          "USEMINSPACING"):
                reader.until_semicolon()
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                reader.skip_block(word)
            elif word == "END":
                if reader.next() != "LIBRARY":
                    raise LefError(f"line {reader.line}: END outside a block")
            else:
                raise LefError(f"line {reader.line}: unsupported statement {word}")
    except StopIteration:
        raise LefError("file ends inside a statement")
    for macro in macros.values():
        macro["pins"] = {name.replace(bus_open, "[").replace(bus_close, "]"): shapes
                         for name, shapes in macro["pins"].items()}
    return macros


def twin_pairs():
    pairs = [(f"ring_in_data[{bit}]", f"ring_out_data[{bit}]") for bit in range(8)]
    pairs += [("ring_in_valid", "ring_out_valid"), ("ring_in_start", "ring_out_start")]
    pairs += [(f"timing_in[{bit}]", f"timing_out[{bit}]") for bit in range(16)]
    pairs += [(f"result_in_data[{bit}]", f"result_out_data[{bit}]") for bit in range(64)]
    pairs += [("result_in_valid", "result_out_valid"), ("result_in_first", "result_out_first"),
              ("result_in_last", "result_out_last"), ("result_in_ready", "result_out_ready")]
    return pairs


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def notch_cells(width, height, outline):
    """The parts of the bounding box that no OVERLAP rectangle covers, on the grid of their edges."""
    xs = sorted({Decimal(0), width} | {rect[0] for rect in outline} | {rect[2] for rect in outline})
    ys = sorted({Decimal(0), height} | {rect[1] for rect in outline} | {rect[3] for rect in outline})
    cells = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cell = (left, bottom, right, top)
            if not any(overlaps(cell, rect) for rect in outline):
                cells.append(cell)
    return cells


failures = []


def examples(names):
    return f": {', '.join(str(name) for name in names[:5])}" if names else ""


def check(condition, message):
    print(("ok   " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


try:
    macros = read_lef(args.lef)
except (LefError, OSError, ArithmeticError, ValueError, IndexError) as error:
    print(f"FAIL cannot read {args.lef}: {error}")
    sys.exit(1)

if args.macro is None:
    if len(macros) != 1:
        print(f"FAIL {len(macros)} macros in {args.lef}: name the abstract with --macro")
        sys.exit(1)
    args.macro = next(iter(macros))
if args.macro not in macros:
    print(f"FAIL no MACRO {args.macro} in {args.lef}")
    sys.exit(1)
macro = macros[args.macro]
if macro["size"] is None:
    print("FAIL the macro has no SIZE")
    sys.exit(1)
if macro["origin"] != (0, 0):
    print("FAIL ORIGIN is not 0 0, which this check does not handle")
    sys.exit(1)
width, height = macro["size"]
pins = macro["pins"]
outline = [rect for layer, rect in macro["obstructions"] if layer == "OVERLAP"]
obstructions = [(layer, rect) for layer, rect in macro["obstructions"] if layer != "OVERLAP"]

# planted faults, in memory only
if args.damage == "twin":
    layer, (x1, y1, x2, y2) = pins["timing_out[5]"][0]
    pins["timing_out[5]"] = [(layer, (x1 + Decimal("0.216"), y1, x2 + Decimal("0.216"), y2))]
elif args.damage == "east":
    for name in ("result_in_data[63]", "result_out_data[63]"):
        layer, (x1, y1, x2, y2) = pins[name][0]
        shift = WEST_SHARE * width + 1 - x1
        pins[name] = [(layer, (x1 + shift, y1, x2 + shift, y2))]
elif args.damage == "notch_pin":
    pins["sc_valid"] = [("M4", (width - Decimal(1), Decimal(1), width, Decimal("1.048")))]
elif args.damage == "notch_obstruction":
    obstructions.append(("M2", (width - Decimal(5), Decimal(5), width - Decimal(4), Decimal(6))))
elif args.damage == "missing":
    pins.pop("ring_out_start", None)

print(f"macro {args.macro}: {width} x {height} um, {len(pins)} pins, {len(obstructions)} obstruction shapes")

# notch
check(bool(outline), f"outline declared by OVERLAP rectangles ({len(outline)} found)")
cells = notch_cells(width, height, outline) if outline else []
check(bool(cells), "the OVERLAP rectangles leave a notch in the bounding box")
if cells:
    notch_box = (min(cell[0] for cell in cells), min(cell[1] for cell in cells),
                 max(cell[2] for cell in cells), max(cell[3] for cell in cells))
    print(f"     notch bounding box {notch_box[0]} {notch_box[1]} {notch_box[2]} {notch_box[3]}")
pins_inside = sorted(name for name, shapes in pins.items()
                     if any(overlaps(rect, cell) for _, rect in shapes for cell in cells))
check(not pins_inside, f"no pin inside the notch{examples(pins_inside)}")
shapes_inside = [f"{layer} {' '.join(str(value) for value in rect)}" for layer, rect in obstructions
                 if any(overlaps(rect, cell) for cell in cells)]
check(not shapes_inside, f"no obstruction inside the notch{examples(shapes_inside)}")


# twins
def edge_shape(name, y_edge):
    """The one shape of a pin that touches the given horizontal edge."""
    shapes = [(layer, rect) for layer, rect in pins.get(name, []) if y_edge in (rect[1], rect[3])]
    return shapes[0] if len(shapes) == 1 else None


band = []
missing, off_edge, not_twins, east = [], [], [], []
for north, south in twin_pairs():
    if north not in pins or south not in pins:
        missing += [name for name in (north, south) if name not in pins]
        continue
    north_shape = edge_shape(north, height)
    south_shape = edge_shape(south, Decimal(0))
    if north_shape is None or south_shape is None:
        off_edge += [name for name, shape in ((north, north_shape), (south, south_shape)) if shape is None]
        continue
    north_layer, north_rect = north_shape
    south_layer, south_rect = south_shape
    if (north_rect[0], north_rect[2], north_layer) != (south_rect[0], south_rect[2], south_layer):
        not_twins.append(f"{north} {north_layer} {north_rect[0]}-{north_rect[2]} / "
                         f"{south} {south_layer} {south_rect[0]}-{south_rect[2]}")
    for name, rect in ((north, north_rect), (south, south_rect)):
        band += [rect[0], rect[2]]
        if rect[2] > WEST_SHARE * width:
            east.append(name)

check(not missing, f"every north and south pin present{examples(missing)}")
check(not off_edge, f"one shape of each pin on its own edge, north at y = {height}, south at y = 0{examples(off_edge)}")
check(not not_twins, f"{len(twin_pairs())} twins at the same x and layer{examples(not_twins)}")
check(not east, f"north and south pins within the western 60%, x <= {WEST_SHARE * width}{examples(east)}")
if band:
    print(f"     north and south pins span x = {min(band)} to {max(band)} um")

if failures:
    print(f"LEF PINS FAIL ({len(failures)} of the checks)")
    sys.exit(1)
print("LEF PINS PASS")
