"""Routed wire length by layer and vias by cut layer of every signal net.

openroad -python scripts/wire_lengths.py ODB TABLE

Each segment counts from point to point along its path, so the extensions at its ends are left
out. The script stops with an error on a routed shape of a layer outside M1 to M7 and V1 to V7, or when no
net has a wire.
"""
import sys

import odb
from openroad import Design, Tech

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]

odb_path, table_path = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

wired = 0
with open(table_path, "w") as out:
    out.write("\t".join(["net", "pins"] + CUTS + LAYERS) + "\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        cuts = dict.fromkeys(CUTS, 0)
        lengths = dict.fromkeys(LAYERS, 0.0)
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            step = odb.dbWirePathShape()
            while paths.getNextPath(path):
                previous = path.point
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        cut = via.getBottomLayer().getUpperLayer().getName()
                        if cut not in cuts:
                            sys.exit(f"wire_lengths: net {net.getName()} has a via through {cut}")
                        cuts[cut] += 1
                    else:
                        layer = shape.getTechLayer().getName()
                        if layer not in lengths:
                            sys.exit(f"wire_lengths: net {net.getName()} has wire on {layer}")
                        point = step.point
                        lengths[layer] += (abs(point.x() - previous.x()) + abs(point.y() - previous.y())) / scale
                    previous = step.point
            wired += 1
        pins = len(net.getITerms()) + len(net.getBTerms())
        out.write("\t".join([net.getName().replace("\\", ""), str(pins)] + [str(cuts[cut]) for cut in CUTS]
                            + [f"{lengths[layer]:.3f}" for layer in LAYERS]) + "\n")
if not wired:
    sys.exit(f"wire_lengths: no net of {odb_path} has a wire")
print(f"wire_lengths: {wired} routed nets written to {table_path}")
