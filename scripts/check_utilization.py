"""Hold the placed area over the L to the planned utilization (UTILIZATION of the flow settings).

openroad -python scripts/check_utilization.py DB [--damage NAME]

--damage plants one fault in memory first (a fifth of the cells gone, or a notch twice as
tall), so that the check can be seen to fail.
"""
import argparse
import os

import odb
from openroad import Design, Tech

# The Makefile exports the flow settings, the block's or a derivative's.
if not os.environ.get("UTILIZATION"):
    print("FAIL no UTILIZATION in the environment: run the check through make (make check-utilization)")
    raise SystemExit(1)
PLANNED = float(os.environ["UTILIZATION"])
# The outline is rounded up from the synthesized area, so the floorplan starts a little under
# 53%. Scan flops, taps, port buffers, repair and the clock tree only add to it later.
LOWEST = PLANNED - 0.01
HIGHEST = PLANNED + 0.05

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--damage", choices=["cells_removed", "notch_grown"])
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def area(width, height):
    return width / scale * height / scale


die = block.getDieArea()
width, height = die.xMax(), die.yMax()
corner = [blockage for blockage in block.getBlockages()
          if blockage.getBBox().xMax() == width and blockage.getBBox().yMin() == 0]
if len(corner) != 1 or (die.xMin(), die.yMin()) != (0, 0):
    print(f"FAIL {len(corner)} placement blockages in the south-east corner, expected the notch alone")
    raise SystemExit(1)


def filler(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not filler(inst.getMaster())]
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]

# planted faults
if args.damage == "cells_removed":
    for inst in cells[::5]:
        odb.dbInst_destroy(inst)
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not filler(inst.getMaster())]
elif args.damage == "notch_grown":
    box = corner[0].getBBox()
    corner = [odb.dbBlockage_create(block, box.xMin(), 0, width, min(2 * box.yMax(), height))]

notch = corner[0].getBBox()
l_area = area(width, height) - area((notch.xMax() - notch.xMin()), (notch.yMax() - notch.yMin()))
unplaced = [inst.getName() for inst in cells + macros if not inst.isPlaced()]
cell_area = sum(area(inst.getMaster().getWidth(), inst.getMaster().getHeight()) for inst in cells)
macro_area = sum(area(inst.getMaster().getWidth(), inst.getMaster().getHeight()) for inst in macros)
utilization = (cell_area + macro_area) / l_area

print(f"L {l_area:.1f} um2 (box {width / scale:.3f} x {height / scale:.3f} um less the notch "
      f"{(notch.xMax() - notch.xMin()) / scale:.3f} x {(notch.yMax() - notch.yMin()) / scale:.3f} um)")
print(f"cells {len(cells)}, {cell_area:.1f} um2 with taps, no fill or decap; macros {len(macros)}, {macro_area:.1f} um2")
print(f"utilization {utilization:.2%} (cells alone {cell_area / l_area:.2%}), "
      f"planned {PLANNED:.0%}, held to {LOWEST:.0%} to {HIGHEST:.0%}")

failures = 0
if unplaced:
    print(f"FAIL {len(unplaced)} instances not placed: {', '.join(unplaced[:3])}")
    failures += 1
if not LOWEST <= utilization <= HIGHEST:
    print(f"FAIL utilization {utilization:.2%} outside {LOWEST:.0%} to {HIGHEST:.0%}")
    failures += 1
print("UTILIZATION FAIL" if failures else "UTILIZATION PASS")
raise SystemExit(1 if failures else 0)
