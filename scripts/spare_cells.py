"""Spare cell sets for metal-only ECOs, placed after global placement and legalized.

openroad -python scripts/spare_cells.py SOURCE TARGET [--report FILE]
"""
import argparse
import math
import sys

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--report")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.source)
db = tech.getDB()
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

# One set: kind, master, and the tie cell that holds its inputs. Gate outputs get no net.
SET = [
    ("tielo", "TIELOx1_ASAP7_75t_L", None),
    ("nor2", "NOR2x1_ASAP7_75t_L", "tielo"),
    ("inv0", "INVx1_ASAP7_75t_L", "tielo"),
    ("buf", "BUFx2_ASAP7_75t_L", "tielo"),
    ("flop", "SDFHx1_ASAP7_75t_L", "tielo"),
    ("inv1", "INVx1_ASAP7_75t_L", "tielo"),
    ("nand2", "NAND2x1_ASAP7_75t_L", "tiehi"),
    ("aoi22", "AOI22x1_ASAP7_75t_L", "tiehi"),
    ("tiehi", "TIEHIx1_ASAP7_75t_L", None),
]

# Sets stand at most this far (Manhattan) from every cell at this stage, which leaves room for
# the cells that repair and the tree add later and for the spread of a set when it is legalized.
COVER = 20.0
CELLS_PER_SET = 1150
NEIGHBOURS = 12


def is_logic(inst):
    master = inst.getMaster()
    return not master.isBlock() and not master.getName().startswith(("TAPCELL", "FILLER"))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net, depth=0):
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is None or depth > 20:
        return None
    for name in ("CLK", "A"):
        upstream = source.getInst().findITerm(name)
        if upstream is not None and upstream.getNet() is not None:
            return clock_root(upstream.getNet(), depth + 1)
    return None


cells = [inst for inst in block.getInsts() if is_logic(inst)]
points = numpy.array([centre(inst) for inst in cells])
flops = [inst for inst in cells if inst.getMaster().getName().startswith("SDFH")]
flop_points = numpy.array([centre(inst) for inst in flops])
flop_roots = [clock_root(inst.findITerm("CLK").getNet()) for inst in flops]

# anchors by k-means over the cells, so that dense logic gets more sets
count = max(1, round(len(cells) / CELLS_PER_SET))
random = numpy.random.RandomState(7)
anchors = points[random.choice(len(points), count, replace=False)]
for _ in range(30):
    nearest = numpy.argmin(((points[:, None, :] - anchors[None, :, :]) ** 2).sum(axis=2), axis=1)
    for index in range(count):
        members = points[nearest == index]
        if len(members):
            anchors[index] = members.mean(axis=0)


def snap(point):
    return points[numpy.argmin(numpy.abs(points - point).sum(axis=1))]


# Cells and ports left over COVER from every anchor get more anchors, each at the cell that
# brings the most of them within reach. Ports count because the place stage puts a buffer
# beside each.
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        pins.append(((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale))
pins = [pin for pin in pins if numpy.abs(points - pin).sum(axis=1).min() <= COVER / 2]
targets = numpy.concatenate([points, numpy.array(pins)])
anchors = [snap(anchor) for anchor in anchors]
distance = numpy.min(numpy.stack([numpy.abs(targets - anchor).sum(axis=1) for anchor in anchors]), axis=0)
added = 0
while distance.max() > COVER:
    uncovered = targets[distance > COVER]
    candidates = [snap(point) for point in uncovered[::max(1, len(uncovered) // 400)]]
    reach = [(numpy.abs(uncovered - candidate).sum(axis=1) <= COVER).sum() for candidate in candidates]
    if max(reach) == 0:
        sys.exit(f"spare cells: {len(uncovered)} cells or ports out of reach")
    anchor = candidates[int(numpy.argmax(reach))]
    anchors.append(anchor)
    distance = numpy.minimum(distance, numpy.abs(targets - anchor).sum(axis=1))
    added += 1
print(f"{count} sets by density, {added} more for cover within {COVER} um of every cell and of {len(pins)} ports")

# Each set is laid out in a row at its anchor and legalized with the rest.
site = block.getRows()[0].getSite()
site_width = site.getWidth()
row_height = site.getHeight()
masters = {kind: db.findMaster(name) for kind, name, _ in SET}
missing = [name for kind, name, _ in SET if masters[kind] is None]
if missing:
    sys.exit(f"spare cells: no master {missing}")
width = sum(master.getWidth() for master in masters.values())

rows = []
for number, (x, y) in enumerate(anchors):
    order = numpy.argsort(numpy.abs(flop_points - (x, y)).sum(axis=1))[:NEIGHBOURS]
    roots = [flop_roots[index] for index in order]
    clock = max(("core_clk", "ring_clk"), key=roots.count)
    nearest_flop = flops[next(index for index in order if flop_roots[index] == clock)]
    scan_enable = nearest_flop.findITerm("SE").getNet()

    left = int(x * scale - width / 2) // site_width * site_width
    bottom = int(y * scale) // row_height * row_height
    prefix = f"spare_{number}"
    insts = {}
    for kind, name, _ in SET:
        inst = odb.dbInst_create(block, masters[kind], f"{prefix}_{kind}")
        inst.setLocation(left, bottom)
        inst.setPlacementStatus("PLACED")
        left += masters[kind].getWidth()
        insts[kind] = inst

    # A tie net must not share its cell's name: SPEF's node "spare_0_tielo:12" would read as a pin.
    ties = {}
    for level in ("tielo", "tiehi"):
        net = odb.dbNet_create(block, f"{prefix}_{level[3:]}")
        insts[level].findITerm("L" if level == "tielo" else "H").connect(net)
        ties[level] = net
    for kind, name, tie in SET:
        inst = insts[kind]
        if tie is None:
            continue
        if kind == "flop":
            inst.findITerm("D").connect(ties[tie])
            inst.findITerm("SE").connect(scan_enable)
            inst.findITerm("CLK").connect(block.findBTerm(clock).getNet())
            output = odb.dbNet_create(block, f"{prefix}_qn")
            inst.findITerm("QN").connect(output)
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                iterm.connect(ties[tie])
    rows.append((prefix, x, y, clock, insts, ties))

odb.dbIntProperty_create(block, "spare_sets", len(anchors))

design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")

# Global connection skips dont_touch cells, so the sets are marked once they are on the supplies.
for *_, insts, ties in rows:
    for kind, inst in insts.items():
        if kind != "flop":
            inst.setDoNotTouch(True)
    for net in ties.values():
        net.setDoNotTouch(True)

if args.report:
    with open(args.report, "w") as report:
        report.write("set\tx_um\ty_um\tclock\n")
        for prefix, x, y, clock, *_ in rows:
            report.write(f"{prefix}\t{x:.2f}\t{y:.2f}\t{clock}\n")
clocks = [row[3] for row in rows]
print(f"{len(rows)} spare sets of {len(SET)} cells, {clocks.count('ring_clk')} on ring_clk, "
      f"{len(rows) * width * row_height / scale / scale:.1f} um2")
design.writeDb(args.target)
