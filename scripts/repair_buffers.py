"""Repair buffers of a database by what their output net needs them for.

openroad -python scripts/repair_buffers.py DATABASE
"""
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

classes = {"over 100 um": 0, "50 to 100 um": 0, "16 loads or more": 0, "short, few loads": 0}
buffers = 0
for inst in block.getInsts():
    if not inst.getName().startswith("place") or not inst.getMaster().getName().startswith("BUF"):
        continue
    net = inst.findITerm("Y").getNet()
    if net is None:
        continue
    buffers += 1
    box = net.getTermBBox()
    length = (box.dx() + box.dy()) / scale
    loads = sum(1 for iterm in net.getITerms() if iterm.isInputSignal()) + len(net.getBTerms())
    if length > 100:
        classes["over 100 um"] += 1
    elif length > 50:
        classes["50 to 100 um"] += 1
    elif loads >= 16:
        classes["16 loads or more"] += 1
    else:
        classes["short, few loads"] += 1

if buffers == 0:
    sys.exit("repair_buffers: no place* buffers found")
print(f"place* buffers\t{buffers}")
for name, count in classes.items():
    print(f"{name}\t{count}")
