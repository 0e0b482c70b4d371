"""Floorplan, second part: the notch, the SRAM macros and their keep-outs."""
import os
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()


def dbu(microns):
    return design.micronToDBU(microns)


def um(value):
    return value / block.getDbUnitsPerMicron()


def snap_down(value, grid):
    return (value // grid) * grid


die = block.getDieArea()
core = block.getCoreArea()
width = die.xMax()
height = die.yMax()
margin = core.xMin()
site = block.getRows()[0].getSite()
row_height = site.getHeight()
site_width = site.getWidth()

# notch: the frozen corner from flow/config.mk, 40% of the width by 35% of the height at the
# south-east corner, on the site and row grid
notch_x = dbu(float(os.environ["NOTCH_X_UM"]))
notch_y = dbu(float(os.environ["NOTCH_Y_UM"]))
assert (notch_x - margin) % site_width == 0 and (notch_y - margin) % row_height == 0, "notch off the site and row grid"
print(f"notch x {um(notch_x):.3f} to {um(width):.3f}, y 0 to {um(notch_y):.3f}")

# Rows that would reach into the notch or its margin stop one core margin short of it.
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMin() >= notch_y + margin or box.xMax() <= notch_x - margin:
        continue
    sites = (notch_x - margin - box.xMin()) // site_width
    name, origin, orient = row.getName(), row.getOrigin(), row.getOrient()
    row_direction = row.getDirection()
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, name, site, origin[0], origin[1], orient, row_direction, sites, site_width)

# The notch holds nothing of the block: full placement and routing blockages.
odb.dbBlockage_create(block, notch_x, 0, width, notch_y)
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING":
        odb.dbObstruction_create(block, layer, notch_x, 0, width, notch_y)


def macros(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{inst.getName():48s} {inst.getMaster().getName():20s} {orient:3s} "
          f"x {um(box.xMin()):8.3f} {um(box.xMax()):8.3f}  y {um(box.yMin()):8.3f} {um(box.yMax()):8.3f}")


# Macro origins sit on the M4 track pitch in y, so the macros' M4 pins are on track, and on the site grid in x.
track_y = dbu(0.048)

# Accumulator strips in the north-west, tops at the north core edge. A faces east from the west
# edge, B faces A across the pipeline channel, C stands back to back with B and faces east.
strips = macros("fakeram7_2048x39")
assert len(strips) == 3, f"expected three fakeram7_2048x39, found {len(strips)}"
strip = strips[0].getMaster()
strip_y = snap_down(core.yMax() - strip.getHeight(), track_y)
channel = dbu(14.04)
strip_a_x = margin
strip_b_x = strip_a_x + strip.getWidth() + channel
strip_b_x = margin + snap_down(strip_b_x - margin, site_width)
strip_c_x = strip_b_x + strip.getWidth()
place(strips[0], strip_a_x, strip_y, "MY")
place(strips[1], strip_b_x, strip_y, "R0")
place(strips[2], strip_c_x, strip_y, "MY")

# Leakage RAMs above the notch in two columns, pins west, each MAC unit west of its RAM. The
# west column takes the odd one of an odd count. The east column stands at the core edge and
# the west one 28 um further in.
rams = macros("fakeregfile_64x64")
assert 5 <= len(rams) <= 7, f"expected five to seven fakeregfile_64x64, found {len(rams)}"
west_count = (len(rams) + 1) // 2
ram = rams[0].getMaster()
east_x = margin + snap_down(core.xMax() - ram.getWidth() - margin, site_width)
west_x = margin + snap_down(east_x - dbu(28.0) - ram.getWidth() - margin, site_width)
ram_pitch = ram.getHeight() + dbu(2.16)
ram_y0 = snap_down(notch_y + dbu(4.32), track_y)
for index, inst in enumerate(rams):
    column_x, row = (west_x, index) if index < west_count else (east_x, index - west_count)
    place(inst, column_x, ram_y0 + row * ram_pitch, "R0")

design.writeDb(target)
