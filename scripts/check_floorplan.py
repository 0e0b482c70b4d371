"""Hold a placed database and the flow settings to the floorplan and scan targets.

openroad -python scripts/check_floorplan.py DB [--damage NAME]

--damage plants one known fault in memory first (a cell in the notch, a south pin off its twin,
a strip turned round, a missing chain link, a stray plain flop, an outline shifted by one site),
so that each check can be seen to fail.
"""
import argparse
import os
import pathlib
import re

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--damage", choices=["notch_cell", "pin_twin", "strip_orient", "chain_link", "plain_flop", "outline_shift"])
parser.add_argument("--outline", default=None, help="outline.txt of the floorplan stage")
parser.add_argument("--legal", action="store_true", help="cells are legalized, so hold them to the keep-outs too")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
failures = []


def um(value):
    return value / scale


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def inside(inner, outer):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def read_config(path, settings):
    """Assignments of a flow configuration and of the files it includes, the last one winning."""
    for line in pathlib.Path(path).read_text().splitlines():
        found = re.match(r"^(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
            continue
        found = re.match(r"^include\s+(.+?)\s*$", line)
        if found:
            names = re.sub(r"\$\((\w+)\)", lambda variable: settings.get(variable.group(1), ""), found.group(1))
            for name in names.split():
                read_config(name, settings)
    return settings


# The Makefile exports FLOW_CONFIG; the block's own settings are the default.
config_file = os.environ.get("FLOW_CONFIG") or "flow/config.mk"
config = read_config(config_file, {})


def frozen(name):
    """One of the outline's fixed numbers in the flow configuration, in database units; missing is a failure."""
    found = re.fullmatch(r"[0-9.]+", config.get(name, ""))
    if not found:
        raise SystemExit(f"check_floorplan: {name} not found in {config_file} or the files it includes")
    return round(float(found.group(0)) * scale)


if args.damage == "outline_shift":
    shifted = block.getDieArea()
    block.setDieArea(odb.Rect(shifted.xMin(), shifted.yMin(), shifted.xMax() + 54, shifted.yMax()))

die = block.getDieArea()
width, height = die.xMax(), die.yMax()
notch = odb.Rect(int(0.6 * width), 0, width, int(0.35 * height))
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
notch_blockage = [box for box in blockages if box.xMax() == width and box.yMin() == 0]
if notch_blockage:
    notch = odb.Rect(notch_blockage[0].xMin(), 0, width, notch_blockage[0].yMax())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
# Fill counts as free area: on the final database the rows are full of it, and with it counted the
# utilization read 0.949 (the first make signoff from a clean checkout).
cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER"]
flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]

# planted faults
if args.damage == "notch_cell":
    cells[0].setLocation(notch.xMin() + 2000, notch.yMin() + 2000)
elif args.damage == "pin_twin":
    south = block.findBTerm("timing_out[3]")
    box = south.getBPins()[0].getBoxes()[0]
    layer, x1, y1, x2, y2 = box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
    for bpin in list(south.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(south)
    odb.dbBox_create(bpin, layer, x1 + 480, y1, x2 + 480, y2)
    bpin.setPlacementStatus("FIRM")
elif args.damage == "strip_orient":
    strip = sorted((m for m in macros if m.getMaster().getName() == "fakeram7_2048x39"), key=lambda m: m.getName())[0]
    location = strip.getLocation()
    strip.setPlacementStatus("PLACED")
    strip.setOrient("R0")
    strip.setLocation(*location)
    strip.setPlacementStatus("FIRM")
elif args.damage == "chain_link":
    flops[len(flops) // 2].findITerm("SI").disconnect()

# outline and utilization over the L
l_area = um(width) * um(height) - um(notch.dx()) * um(notch.dy())
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in cells)
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
print(f"outline {um(width):.3f} x {um(height):.3f} um, notch {um(notch.dx()):.3f} x {um(notch.dy()):.3f} um, "
      f"L {l_area:.1f} um2, cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"utilization {(cell_area + macro_area) / l_area:.3f}")
# the frozen outline: die, core inset and notch corner as the flow configuration fixes them
inset = frozen("CORE_INSET_UM")
core = block.getCoreArea()
check(die.xMin() == 0 and die.yMin() == 0 and width == frozen("DIE_WIDTH_UM") and height == frozen("DIE_HEIGHT_UM"),
      f"die is the frozen outline ({um(width):.3f} x {um(height):.3f} um)")
check((core.xMin(), core.yMin(), width - core.xMax(), height - core.yMax()) == (inset,) * 4,
      f"core inset by the frozen {um(inset):.3f} um on every side")
check((notch.xMin(), notch.yMax()) == (frozen("NOTCH_X_UM"), frozen("NOTCH_Y_UM")),
      f"notch corner at the frozen ({um(notch.xMin()):.3f}, {um(notch.yMax()):.3f}) um")
check(abs(notch.dx() / width - 0.40) < 0.01 and abs(notch.dy() / height - 0.35) < 0.01,
      "notch is 40% of the width by 35% of the height at the south-east corner")
check(0.55 < height / width < 1.75 and height / width > 1.5, "outline about 1.6 tall to 1 wide")
if args.outline:
    planned = dict(line.split() for line in pathlib.Path(args.outline).read_text().splitlines())
    start = float(planned["starting_utilization"])
    check(abs(start - 0.53) <= 0.02, f"starting utilization {start:.4f}, the synthesized netlist and its macros over "
          "the L, within 2 points of the specification's 53%")
    check(abs(float(planned["width_um"]) - um(width)) < 0.001 and abs(float(planned["height_um"]) - um(height)) < 0.001,
          "die equals the floorplan stage's outline")
check((cell_area + macro_area) / l_area < 0.70, "utilization over the L under 70% after placement")

# notch empty
check(bool(notch_blockage), "placement blockage over the notch")
routing_layers = [layer for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]
obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().xMax() == width and obstruction.getBBox().yMin() == 0}
check(all(layer.getName() in obstructed for layer in routing_layers), "routing obstruction over the notch on every layer")
check(not any(overlaps(row.getBBox(), notch) for row in block.getRows()), "no row in the notch")
in_notch = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox(), notch)]
check(not in_notch, f"no instance in the notch {in_notch[:3] if in_notch else ''}")
pins_inside = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
               for box in bpin.getBoxes() if overlaps(box, notch)]
check(not pins_inside, f"no pin in the notch {pins_inside[:3] if pins_inside else ''}")
# Signal wires are kept out by the obstructions above; the grid is checked shape by shape.
grid_inside = sum(1 for net in block.getNets() for swire in net.getSWires() for box in swire.getWires()
                  if overlaps(box, notch))
check(grid_inside == 0, f"no grid shape in the notch ({grid_inside} found)")

# macros: placed, fixed, inside the L, apart, and facing as planned
for inst in macros:
    box = inst.getBBox()
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} is fixed")
    check(inside(box, die) and not overlaps(box, notch), f"{inst.getName()} inside the L")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        check(not overlaps(first.getBBox(), second.getBBox()), f"{first.getName()} clear of {second.getName()}")
strips = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeram7_2048x39"),
                key=lambda inst: inst.getBBox().xMin())
check([inst.getOrient() for inst in strips] == ["MY", "R0", "MY"], "strips A, B, C face east, west, east")
check(strips and strips[0].getBBox().xMin() == block.getCoreArea().xMin(), "strip A against the west core edge")
rams = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
check(all(inst.getOrient() == "R0" for inst in rams), "leakage RAMs face west")
check(all(inst.getBBox().yMin() >= notch.yMax() for inst in rams), "leakage RAMs above the notch")
check(len({inst.getBBox().xMin() for inst in rams}) == 2, "leakage RAMs in two columns")

# keep-outs: no row within 1 um of a macro, and after legalization no cell either
halo = int(1.0 * scale)
for inst in macros:
    box = inst.getBBox()
    keepout = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    rows = [row for row in block.getRows() if overlaps(row.getBBox(), keepout)]
    intruders = [cell for cell in cells if args.legal and cell.isPlaced() and overlaps(cell.getBBox(), keepout)]
    check(not rows and not intruders, f"keep-out of {inst.getName()} clear")

# pins: sides, layers, twins
pin_order = [line.split("\t") for line in pathlib.Path("floorplan/pin_order.tsv").read_text().splitlines()[1:]]
centre = {}
for name, edge, layer, _ in pin_order:
    bterm = block.findBTerm(name)
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()] if bterm else []
    if not boxes:
        check(False, f"pin {name} placed")
        continue
    box = boxes[0]
    on_edge = {"north": box.yMax() == height, "south": box.yMin() == 0, "west": box.xMin() == 0}[edge]
    check(on_edge and box.getTechLayer().getName() == layer, f"pin {name} on the {edge} edge on {layer}")
    centre[name] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
twins = [(name, name.replace("_in", "_out")) for name, edge, _, _ in pin_order if edge == "north"]
mismatched = [north for north, south in twins if centre.get(north, (0,))[0] != centre.get(south, (1,))[0]]
check(not mismatched, f"every north pin has its south twin at the same x {mismatched[:3] if mismatched else ''}")
band = [centre[name][0] for name, edge, _, _ in pin_order if edge in ("north", "south") and name in centre]
check(band and max(band) <= 0.6 * width, "north and south pins within the western 60% of the edge")
for name in ("core_clk", "ring_clk"):
    if name in centre:
        check(abs(centre[name][1] - height / 2) < 0.05 * height, f"{name} at mid-height of the west edge")

# routing layers: signals and supplies on M1 to M7
check(config.get("MAX_ROUTING_LAYER") == "M7", "flow routes signals on M1 to M7")
top_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
              for box in bpin.getBoxes()}
check(top_layers <= {"M4", "M5", "M6", "M7"}, f"pins on M7 or below ({sorted(top_layers)})")
grid_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            grid_layers.add(box.getTechLayer().getName() if not box.isVia() else box.getTechVia().getBottomLayer().getName()
                            if box.getTechVia() else "M1")
check(not grid_layers & {"M8", "M9", "Pad"}, f"grid on M7 or below ({sorted(grid_layers)})")

# scan: every flop but the synchronizers swapped and on one of eight chains
def synchronizers():
    """First stages by name, second stages as the flops that they drive through an inverter."""
    found = set()
    for inst in block.getInsts():
        if not re.search(r"_sync\.first_stage\$", inst.getName()):
            continue
        found.add(inst.getName())
        nets = [inst.findITerm("QN").getNet()]
        while nets:
            net = nets.pop()
            for iterm in net.getITerms() if net else []:
                if iterm.isOutputSignal():
                    continue
                load = iterm.getInst()
                if re.match(r"(BUF|INV|HB)", load.getMaster().getName()):
                    nets += [term.getNet() for term in load.getITerms() if term.isOutputSignal()]
                elif load.getMaster().isSequential() and iterm.getMTerm().getName() == "D":
                    found.add(load.getName())
    return found


if args.damage == "plain_flop":
    odb.dbInst_create(block, tech.getDB().findMaster("DFFHQNx1_ASAP7_75t_L"), "damage_plain_flop")
synchronizer_flops = synchronizers()
plain = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQ")}
print(f"synchronizer flops {len(synchronizer_flops)}, plain flops {len(plain)}")
check(synchronizer_flops and plain == synchronizer_flops,
      f"exactly the synchronizer flops stay plain {sorted(plain ^ synchronizer_flops)[:3]}")


def downstream(net, depth=0):
    """Loads of a net, looking through the buffers and inverters that repair put on it."""
    loads, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB|CKINV)", master) and depth < 20:
            output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0]
            more_loads, more_ports = downstream(output.getNet(), depth + 1)
            loads += more_loads
            ports += more_ports
        else:
            loads.append(iterm)
    return loads, ports


lengths = []
for index in range(8):
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    length, seen, ports = 0, set(), []
    while net is not None:
        loads, ports = downstream(net)
        scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
        if len(scan_loads) != 1 or scan_loads[0].getInst().getName() in seen:
            break
        flop = scan_loads[0].getInst()
        seen.add(flop.getName())
        length += 1
        net = flop.findITerm("QN").getNet()
    check(f"scan_out[{index}]" in ports and length > 0, f"chain {index} runs from scan_in to scan_out ({length} flops)")
    lengths.append(length)
print(f"scan flops {len(flops)}, on chains {sum(lengths)}, chain lengths {lengths}")
check(sum(lengths) == len(flops), "every scan flop is on a chain")
check(max(lengths[:7]) - min(lengths[:7]) <= 1, "core chains balanced within one flop")

print(f"check_floorplan: {len(failures)} failed")
raise SystemExit(1 if failures else 0)
