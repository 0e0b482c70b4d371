"""Spare cell check: every set whole and tied, its flop clocked and on a chain, and every placed
cell near a spare of each kind.

openroad -python scripts/check_spares.py DATABASE [--distances FILE] [--damage FAULT]
openroad -python scripts/check_spares.py DATABASE --used LIST --reference START [--distances FILE]

After a metal-only ECO, --used names the spare cells that the ECO took, one a line, and
--reference is the database that the ECO started from. Every spare that differs from the start
or from its set's ties must then be on the list, and every listed spare must differ. The rules
for unused spares hold as before, and the reach of the spares left over is reported.
"""
import argparse
import re
import sys

import numpy
import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--distances")
parser.add_argument("--limit", type=float, default=25.0)
parser.add_argument("--used", help="spare cells taken by an ECO, one name a line")
parser.add_argument("--reference", help="the database that the ECO started from")
parser.add_argument("--trial-use", action="store_true", help="take one spare buffer into a net, and list it")
parser.add_argument("--damage", choices=["region", "untie", "resize", "unclock", "unchain",
                                         "unlisted", "unused_listed", "moved", "missing_listed"])
args = parser.parse_args()
USED_FAULTS = ("unlisted", "unused_listed", "moved", "missing_listed")
if (args.used or args.reference) and not (args.used and args.reference):
    parser.error("--used and --reference go together")
if (args.trial_use or args.damage in USED_FAULTS) and not args.used:
    parser.error("the trial use and its faults need --used and --reference")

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

# the ECO's list of used spares
used = set()
if args.used:
    try:
        with open(args.used) as listing:
            used = {line.strip() for line in listing if line.strip() and not line.startswith("#")}
    except OSError as error:
        sys.exit(f"SPARES FAIL: no used list ({error})")
    print(f"used list {args.used}: {len(used)} spares")

# Trial use: the first set's buffer is taken into a net near it, as an ECO would, and listed.
# Each fault of the used list builds on it.
if args.trial_use or args.damage in USED_FAULTS:
    first = spares[min(spares)]
    buffer = first["buf"]
    here = numpy.array(centre(buffer))
    source = None
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and net.getSigType() == "SIGNAL":
                distance = numpy.abs(numpy.array(centre(inst)) - here).sum()
                if source is None or distance < source[0]:
                    source = (distance, net)
    release(buffer)
    buffer.findITerm("A").disconnect()
    buffer.findITerm("A").connect(source[1])
    buffer.findITerm("Y").connect(odb.dbNet_create(block, "eco_trial_spare"))
    if args.damage != "unlisted":
        used.add(buffer.getName())
    print(f"trial use: {buffer.getName()} from {source[1].getName()} onto eco_trial_spare"
          f"{', left off the list' if args.damage == 'unlisted' else ', listed'}")
    if args.damage == "unused_listed":
        used.add(first["nand2"].getName())
        print(f"damage: {first['nand2'].getName()} listed, still tied")
    elif args.damage == "missing_listed":
        used.add(f"spare_{max(spares) + 1}_buf")
        print(f"damage: spare_{max(spares) + 1}_buf listed, no such cell")
    elif args.damage == "moved":
        inverter = first["inv0"]
        release(inverter)
        x, y = inverter.getLocation()
        inverter.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
        inverter.setDoNotTouch(True)
        print(f"damage: {inverter.getName()} moved one site east")

# sets whole, unchanged and tied
property_ = odb.dbIntProperty_find(block, "spare_sets")
planned = property_.getValue() if property_ else None
check(planned is not None and planned > 0, f"the database records its spare sets ({planned})")
check(planned is not None and sorted(spares) == list(range(planned)),
      f"every planned set is present ({len(spares)} of {planned})")
incomplete = [number for number, cells in spares.items() if sorted(cells) != sorted(MASTERS)]
check(not incomplete, f"every set holds its {len(MASTERS)} cells (incomplete: {incomplete[:5]})")

# Every way in which a spare differs from its set as built, by cell. A used spare is held to
# none of the rules below for spares, only to the used list.
changes = {}


def change(inst, reason):
    changes.setdefault(inst.getName(), []).append(reason)
    return inst.getName() not in used


resized, loose, driven, untouchable = [], [], [], []
for number, cells in spares.items():
    for kind, inst in cells.items():
        if inst.getMaster().getName() != MASTERS.get(kind):
            if change(inst, f"master {inst.getMaster().getName()}"):
                resized.append(inst.getName())
        if kind != "flop" and not inst.isDoNotTouch():
            if change(inst, "not dont_touch"):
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
                    if change(inst, f"{name} off its tie"):
                        loose.append(f"{inst.getName()}/{name}")
        if kind not in ("flop", "tielo", "tiehi"):
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            if outputs:
                if change(inst, "output on a net"):
                    driven.append(inst.getName())
        if kind in ("tielo", "tiehi"):
            net = inst.findITerm("L" if kind == "tielo" else "H").getNet()
            strangers = [] if net is None else [iterm.getInst().getName() for iterm in net.getITerms()
                                                if iterm.getInst().getName() not in
                                                {member.getName() for member in cells.values()}]
            if strangers:
                change(inst, f"drives {strangers[0]}")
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
    """The port that feeds a net through buffers. The derivative's scan enable reaches some spare
    flops through 33 repeaters, so the bound only stops a loop."""
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is None or depth > 200 or not re.match(r"(BUF|HB)", source.getInst().getMaster().getName()):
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
        if change(flop, "off its clock"):
            unclocked.append(flop.getName())
    enable = flop.findITerm("SE").getNet()
    if enable is None or port_behind(enable) != "scan_en":
        if change(flop, "scan enable not from scan_en"):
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
for cells in spares.values():
    if "flop" in cells and cells["flop"].getName() not in chained:
        change(cells["flop"], "off the chains")
check(all(length > 0 for length in lengths), f"eight chains from scan_in to scan_out ({lengths})")
check(spare_flops - used <= chained, f"every spare flop on a chain ({sorted(spare_flops - used - chained)[:5]})")
print(f"spare flops {len(spare_flops)}, on chains {len(spare_flops & chained)}")

# the used list against the database that the ECO started from
if args.used:
    start = odb.dbDatabase.create()
    odb.read_db(start, args.reference)
    start_block = start.getChip().getBlock()
    for cells in spares.values():
        for inst in cells.values():
            before = start_block.findInst(inst.getName())
            if before is None:
                change(inst, "not in the reference")
                continue
            if inst.getLocation() != before.getLocation() or inst.getOrient() != before.getOrient():
                x, y = before.getLocation()
                change(inst, f"moved from ({x / scale:.3f}, {y / scale:.3f}) {before.getOrient()}")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getMTerm().getName()
                old = before.findITerm(pin)
                now_net = iterm.getNet().getName() if iterm.getNet() else None
                old_net = old.getNet().getName() if old is not None and old.getNet() else None
                if now_net != old_net:
                    change(inst, f"{pin} on {now_net}, was {old_net}")
    names = {inst.getName() for cells in spares.values() for inst in cells.values()}
    unlisted = [f"{name}: {'; '.join(reasons)}" for name, reasons in sorted(changes.items()) if name not in used]
    missing = sorted(used - names)
    unchanged = sorted(name for name in used & names if name not in changes)
    check(not unlisted, f"no spare changed while unlisted ({unlisted[:5]})")
    check(not missing, f"every listed spare in the database (missing: {missing[:5]})")
    check(not unchanged, f"every listed spare changed by the ECO (unchanged: {unchanged[:5]})")
    for name in sorted(used & set(changes)):
        print(f"used  {name}: {'; '.join(changes[name])}")

# distance from every placed cell to the nearest spare of each kind
cells = [inst for inst in block.getInsts()
         if inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED") and not inst.getMaster().isBlock()
         and not inst.getName().startswith("spare_")
         and not re.match(r"(TAPCELL|FILLER|DECAP)", inst.getMaster().getName())]
points = numpy.array([centre(inst) for inst in cells])
check(len(cells) > 0, f"placed cells found ({len(cells)})")


def reach(left, held):
    """Distance from every placed cell to the nearest spare of each kind, among those left."""
    table = {}
    for kind, members in KINDS.items():
        sites = numpy.array([centre(spares[number][member]) for number in spares for member in members
                             if member in spares[number] and left(spares[number][member])])
        if not len(sites) or not len(points):
            if held:
                check(False, f"spares of kind {kind} exist")
            else:
                print(f"{kind:6} none left")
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
        if held:
            check(over == 0, f"every placed cell within {args.limit:g} um of a spare {kind} ({over} over)")
        else:
            print(f"{kind:6} {over} placed cells over {args.limit:g} um")
    return table


# The limit holds the sets as they were placed. Spares that an ECO took leave gaps, so the reach
# of those left over is reported and not held.
table = reach(lambda inst: True, held=True)
if args.used:
    print(f"spares left after the ECO ({len(used & set(changes))} used):")
    table = reach(lambda inst: inst.getName() not in used, held=False)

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
