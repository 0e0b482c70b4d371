"""SLVT share of the standard cells in a database, against the 28% limit."""
import argparse
import collections
import re
import sys

from openroad import Design, Tech

LIMIT = 0.28

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--damage", choices=["slvt"])
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    sys.exit(f"FAIL no block in {args.database}")
db = tech.getDB()

# Tie cells count as standard cells. Fill, tap, decap and the SRAMs do not.
flavour_name = re.compile(r"_ASAP7_75t_(R|L|SL)$")
physical_only = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
left_out_types = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# slvt plants a fault: a third of the cells move to their SLVT twin, in memory only
if args.damage == "slvt":
    moved = 0
    for index, inst in enumerate(block.getInsts()):
        name = inst.getMaster().getName()
        # Spare cells are dont_touch, and OpenDB aborts on a swap of one.
        if index % 3 or not name.endswith("_ASAP7_75t_L") or physical_only.match(name) or inst.isDoNotTouch():
            continue
        twin = db.findMaster(name[:-len("_L")] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            moved += 1
    print(f"damage: {moved} cells moved to SLVT")

counts = collections.Counter()
left_out = collections.Counter()
unknown = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or master.getType() in left_out_types or physical_only.match(name):
        left_out[name] += 1
        continue
    match = flavour_name.search(name)
    if match is None:
        unknown[name] += 1
        continue
    counts[match.group(1)] += 1

total = sum(counts.values())
for name, number in sorted(left_out.items()):
    print(f"left out {number:6d} {name}")
for flavour in ("R", "L", "SL"):
    print(f"flavour {flavour:2s} {counts[flavour]:6d}")
print(f"standard cells {total}")

if unknown:
    print(f"FAIL {sum(unknown.values())} cells of no known flavour, e.g. {sorted(unknown)[:5]}")
    sys.exit(1)
if total == 0:
    print("FAIL no standard cells counted")
    sys.exit(1)
share = counts["SL"] / total
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"{verdict} SLVT share {100 * share:.2f}% (limit {100 * LIMIT:.0f}%)")
sys.exit(0 if verdict == "PASS" else 1)
