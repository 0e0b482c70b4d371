"""Scratch DEF for the ECO router: every net but the changed ones becomes special.

openroad -python scripts/metal_eco_hold.py ECO_EDIT.odb CHANGED_NETS.txt SCRATCH.def [--margin UM]

The router neither moves nor routes a special net, so each held net's wire is copied shape by
shape into special wires and the regular wire is dropped. Only the changed nets stay regular and
unrouted.

The router does not hold a new wire to the corner spacing of special wires (the first trial's
patch met sign-off with two Corner_Spacing markers against held patches, which the router's own
check of the scratch database did not see). Held shapes within the margin of a changed net's pins
are therefore also laid down as obstructions, against which it checks every rule.
"""
import argparse
import sys

import odb
from openroad import Design, Tech

from metal_eco_shapes import wire_shapes

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("changed")
parser.add_argument("target")
parser.add_argument("--margin", type=float, default=3.0)
args = parser.parse_args()
changed = set(open(args.changed).read().split())

tech = Tech()
design = Design(tech)
design.readDb(args.source)
block = design.getBlock()
margin = int(args.margin * block.getDbUnitsPerMicron())

missing = sorted(name for name in changed if block.findNet(name) is None)
if missing:
    sys.exit(f"metal_eco_hold: FAIL changed nets not in the database: {' '.join(missing[:5])}")


# areas around the changed nets' pins
def pin_box(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    return (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
            max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)


areas = [pin_box(block.findNet(name)) for name in sorted(changed)]


def near(x1, y1, x2, y2):
    return any(x1 < area[2] and area[0] < x2 and y1 < area[3] and area[1] < y2 for area in areas)


def obstruct(layer, x1, y1, x2, y2):
    if near(x1, y1, x2, y2):
        odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
        return 1
    return 0


held = 0
count = 0
obstructions = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in wire_shapes(wire):
            if len(shape) == 3:
                via, x, y = shape
                odb.dbSBox_create(swire, via, x, y, "NONE")
                for box in via.getBoxes():
                    obstructions += obstruct(box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                             x + box.xMax(), y + box.yMax())
            else:
                odb.dbSBox_create(swire, *shape, "NONE")
                obstructions += obstruct(*shape)
            count += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held += 1

design.writeDef(args.target)
print(f"metal_eco_hold: {held} nets held as special with {count} shapes, {obstructions} of their "
      f"rectangles also as obstructions; {len(changed)} nets left to route")
