"""Spare cell check: every set whole and tied, its flop clocked and on a chain, and every placed
cell near a spare of each kind.

openroad -python scripts/check_spares.py DATABASE [--distances FILE] [--damage FAULT]
"""
import argparse
import re

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--distances")
parser.add_argument("--limit", type=float, default=25.0)
parser.add_argument("--damage", choices=["region", "untie", "resize", "unclock", "unchain"])
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
db = tech.getDB()
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

MASTERS = {
    "tielo": "TIELOx1_ASAP7_75t_L", "nor2": "NOR2x1_ASAP7_75t_L", "inv0": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L", "flop": "SDFHx1_ASAP7_75t_L", "inv1": "INVx1_ASAP7_75t_L",
    "nand2": "NAND2x1_ASAP7_75t_L", "aoi22": "AOI22x1_ASAP7_75t_L", "tiehi": "TIEHIx1_ASAP7_75t_L",
}
TIES = {"nor2": "tielo", "inv0": "tielo", "inv1": "tielo", "buf": "tielo", "flop": "tielo",
        "nand2": "tiehi", "aoi22": "tiehi"}
KINDS = {"flop": ["flop"], "nand2": ["nand2"], "nor2": ["nor2"], "inv": ["inv0", "inv1"],
         "aoi22": ["aoi22"], "buf": ["buf"], "tielo": ["tielo"], "tiehi": ["tiehi"]}

failures = []


def check(condition, text):
    print(("PASS  " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


spares = {}
for inst in block.getInsts():
    found = re.fullmatch(r"spare_(\d+)_(\w+)", inst.getName())
    if found:
        spares.setdefault(int(found.group(1)), {})[found.group(2)] = inst

# planted faults, on cells released from dont_touch first
def release(inst):
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None:
            iterm.getNet().setDoNotTouch(False)


if args.damage == "region":
    doomed = [number for number, cells in spares.items() if "flop" in cells and centre(cells["flop"])[1] > 134.0
              and centre(cells["flop"])[0] < 82.0]
    for number in doomed:
        for inst in spares.pop(number).values():
            release(inst)
            odb.dbInst_destroy(inst)
    print(f"damage: the {len(doomed)} sets north of y = 134 um and west of x = 82 um removed")
elif args.damage == "untie":
    release(spares[min(spares)]["nand2"])
    spares[min(spares)]["nand2"].findITerm("A").disconnect()
    spares[min(spares)]["nand2"].setDoNotTouch(True)
    print("damage: one spare NAND2 input untied")
elif args.damage == "resize":
    release(spares[min(spares)]["buf"])
    spares[min(spares)]["buf"].swapMaster(db.findMaster("BUFx4_ASAP7_75t_L"))
    spares[min(spares)]["buf"].setDoNotTouch(True)
    print("damage: one spare buffer resized")
elif args.damage == "unclock":
    spares[min(spares)]["flop"].findITerm("CLK").disconnect()
    print("damage: one spare flop taken off its clock")
elif args.damage == "unchain":
    flop = spares[min(spares)]["flop"]
    net = flop.findITerm("SI").getNet()
    flop.findITerm("SI").disconnect()
    print(f"damage: one spare flop's scan input taken off {net.getName() if net else 'nothing'}")

# sets whole, unchanged and tied
property_ = odb.dbIntProperty_find(block, "spare_sets")
planned = property_.getValue() if property_ else None
check(planned is not None and planned > 0, f"the database records its spare sets ({planned})")
check(planned is not None and sorted(spares) == list(range(planned)),
      f"every planned set is present ({len(spares)} of {planned})")
incomplete = [number for number, cells in spares.items() if sorted(cells) != sorted(MASTERS)]
check(not incomplete, f"every set holds its {len(MASTERS)} cells (incomplete: {incomplete[:5]})")

resized, loose, driven, untouchable = [], [], [], []
for number, cells in spares.items():
    for kind, inst in cells.items():
        if inst.getMaster().getName() != MASTERS.get(kind):
            resized.append(inst.getName())
        if kind != "flop" and not inst.isDoNotTouch():
            untouchable.append(inst.getName())
        if kind in TIES:
            tie = cells.get(TIES[kind])
            inputs = ["D"] if kind == "flop" else [iterm.getMTerm().getName() for iterm in inst.getITerms()
                                                      if iterm.isInputSignal()]
            for name in inputs:
                net = inst.findITerm(name).getNet()
                source = None if net is None else next((iterm.getInst() for iterm in net.getITerms()
                                                        if iterm.isOutputSignal()), None)
                if tie is None or source is None or source.getName() != tie.getName():
                    loose.append(f"{inst.getName()}/{name}")
        if kind not in ("flop", "tielo", "tiehi"):
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if outputs:
                driven.append(inst.getName())
check(not resized, f"no spare resized or swapped ({resized[:5]})")
check(not loose, f"every spare input on its set's tie cell ({loose[:5]})")
check(not driven, f"no spare gate output has a net ({driven[:5]})")
check(not untouchable, f"spare gates and ties are dont_touch ({untouchable[:5]})")


# spare flops on a clock tree, on scan enable and on a chain
def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def clock_path(net, depth=0):
    """Cells from a clock pin's net back to the clock port."""
    for bterm in net.getBTerms():
        return [bterm.getName()]
    source = driver(net)
    if source is None or depth > 30:
        return [None]
    inst = source.getInst()
    for name in ("CLK", "A"):
        upstream = inst.findITerm(name)
        if upstream is not None and upstream.getNet() is not None:
            return [inst.getName()] + clock_path(upstream.getNet(), depth + 1)
    return [None]


def port_behind(net, depth=0):
    """The port that feeds a net through buffers."""
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is None or depth > 30 or not re.match(r"(BUF|HB)", source.getInst().getMaster().getName()):
        return None
    return port_behind(source.getInst().findITerm("A").getNet(), depth + 1)


tree_built = any(inst.getName().startswith("clkbuf") for inst in block.getInsts())
unclocked, off_enable = [], []
for number, cells in spares.items():
    flop = cells.get("flop")
    if flop is None:
        continue
    net = flop.findITerm("CLK").getNet()
    path = clock_path(net) if net is not None else [None]
    on_tree = path[-1] in ("core_clk", "ring_clk") and (not tree_built or path[0].startswith("clkbuf"))
    if not on_tree:
        unclocked.append(flop.getName())
    enable = flop.findITerm("SE").getNet()
    if enable is None or port_behind(enable) != "scan_en":
        off_enable.append(flop.getName())
check(not unclocked, f"every spare flop is a sink of {'a clock leaf' if tree_built else 'a clock port'} "
      f"({unclocked[:5]})")
check(not off_enable, f"every spare flop's scan enable comes from scan_en ({off_enable[:5]})")


def next_scan_input(net, depth=0):
    ports = [bterm.getName() for bterm in net.getBTerms()]
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif re.match(r"(BUF|HB)", inst.getMaster().getName()) and depth < 30:
            more, more_ports = next_scan_input(inst.findITerm("Y").getNet(), depth + 1)
            found += more
            ports += more_ports
    return found, ports


chained = set()
lengths = []
for index in range(8):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    length, ports = 0, []
    while net is not None:
        loads, ports = next_scan_input(net)
        if len(loads) != 1 or loads[0].getName() in chained:
            break
        chained.add(loads[0].getName())
        length += 1
        net = loads[0].findITerm("QN").getNet()
    lengths.append(length if f"scan_out[{index}]" in ports else -length)
spare_flops = {cells["flop"].getName() for cells in spares.values() if "flop" in cells}
check(all(length > 0 for length in lengths), f"eight chains from scan_in to scan_out ({lengths})")
check(spare_flops <= chained, f"every spare flop on a chain ({sorted(spare_flops - chained)[:5]})")
print(f"spare flops {len(spare_flops)}, on chains {len(spare_flops & chained)}")

# distance from every placed cell to the nearest spare of each kind
cells = [inst for inst in block.getInsts()
         if inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED") and not inst.getMaster().isBlock()
         and not inst.getName().startswith("spare_")
         and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
points = numpy.array([centre(inst) for inst in cells])
check(len(cells) > 0, f"placed cells found ({len(cells)})")
table = {}
for kind, members in KINDS.items():
    sites = numpy.array([centre(spares[number][member]) for number in spares for member in members
                         if member in spares[number]])
    if not len(sites) or not len(points):
        check(False, f"spares of kind {kind} exist")
        continue
    nearest = numpy.full(len(points), numpy.inf)
    for site in sites:
        nearest = numpy.minimum(nearest, numpy.abs(points - site).sum(axis=1))
    table[kind] = nearest
    worst = int(numpy.argmax(nearest))
    print(f"{kind:6} {len(sites):4} spares, distance median {numpy.median(nearest):5.1f} um, 99th percentile "
          f"{numpy.percentile(nearest, 99):5.1f}, worst {nearest[worst]:5.1f} um at {cells[worst].getName()} "
          f"({points[worst][0]:.1f}, {points[worst][1]:.1f})")
    over = int((nearest > args.limit).sum())
    check(over == 0, f"every placed cell within {args.limit:g} um of a spare {kind} ({over} over)")

if args.distances and table:
    with open(args.distances, "w") as report:
        report.write("cell\tx_um\ty_um\t" + "\t".join(table) + "\n")
        for index, inst in enumerate(cells):
            values = "\t".join(f"{table[kind][index]:.2f}" for kind in table)
            report.write(f"{inst.getName()}\t{points[index][0]:.2f}\t{points[index][1]:.2f}\t{values}\n")

area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for cells_ in spares.values()
           for inst in cells_.values()) / scale / scale
print(f"spare sets {len(spares)}, {sum(len(cells_) for cells_ in spares.values())} cells, {area:.1f} um2")
print(f"SPARES {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
raise SystemExit(1 if failures else 0)
