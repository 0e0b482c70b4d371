"""Hold a metal-only ECO to its start: same cells and places, held wires, and the same function.

openroad -python scripts/metal_eco_check.py START.odb PATCHED.odb CHANGED_NETS.txt [--damage NAME]

cells: every cell keeps its master, place and orientation, and no cell is added or removed.
wires: every net that the ECO did not change has the same wire and special wire, opcode by
opcode, and every changed net is routed. With --defs, the DEFs of both carry the same text for
every held net.
function: each input pin and output port is driven, through spare cells, by the driver that it
had at the start. A spare in the way must be exactly one buffer or two inverters in series, and
a gate whose A and B changed nets must have like pins (NAND2, NOR2, AND2, OR2, XOR2, XNOR2).

--damage plants one fault in the patched database, in memory: held_wire takes a held net's wire
off, odd_inversion hangs a load on the first inverter of a pair, crossed_pins swaps the nets of
two unlike pins of a gate.
"""
import argparse
import re
import sys

import odb

SPARE = re.compile(r"^spare_(.+)_(tielo|tiehi|nor2|inv0|inv1|buf|nand2|aoi22|flop)$")
SYMMETRIC = re.compile(r"^(NAND2|NOR2|AND2|OR2|XOR2|XNOR2)x")
GATES = {"buf", "inv0", "inv1", "nor2", "nand2", "aoi22"}
UNLIKE = re.compile(r"^(AO21|OA21|AOI21|OAI21)x")

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("patched")
parser.add_argument("changed")
parser.add_argument("--defs", nargs=2, metavar=("START_DEF", "PATCHED_DEF"))
parser.add_argument("--damage", choices=["held_wire", "odd_inversion", "crossed_pins"])
args = parser.parse_args()

changed = set(open(args.changed).read().split())
failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


start = load(args.start)
patched = load(args.patched)

# planted faults
if args.damage == "held_wire":
    for net in patched.getNets():
        if net.getName() not in changed and net.getWire() is not None:
            print(f"damage: wire of {net.getName()} taken off")
            odb.dbWire_destroy(net.getWire())
            break
elif args.damage == "odd_inversion":
    for inst in patched.getInsts():
        match = SPARE.match(inst.getName())
        output = inst.findITerm("Y")
        if match and match.group(2) == "inv0" and output.getNet() is not None:
            second = [iterm for iterm in output.getNet().getITerms() if iterm.isInputSignal()][0]
            after = second.getInst().findITerm("Y").getNet()
            victim = [iterm for iterm in after.getITerms() if iterm.isInputSignal()][0]
            victim.disconnect()
            victim.connect(output.getNet())
            print(f"damage: {victim.getInst().getName()}/{victim.getMTerm().getName()} moved to {output.getNet().getName()}")
            break
    else:
        sys.exit("metal_eco_check: no inverter pair to damage")
elif args.damage == "crossed_pins":
    for inst in patched.getInsts():
        if not UNLIKE.match(inst.getMaster().getName()):
            continue
        first, second = inst.findITerm("A1"), inst.findITerm("B")
        net_first, net_second = first.getNet(), second.getNet()
        if net_first is None or net_second is None or net_first.getName() == net_second.getName():
            continue
        first.disconnect()
        second.disconnect()
        first.connect(net_second)
        second.connect(net_first)
        print(f"damage: A1 and B of {inst.getName()} crossed")
        break


# cells
def cells(block):
    table = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        table[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return table


start_cells, patched_cells = cells(start), cells(patched)
moved = sorted(name for name in start_cells if patched_cells.get(name) != start_cells[name])
added = sorted(set(patched_cells) - set(start_cells))
check(not moved and not added,
      f"cells: {len(start_cells)} kept in master and place, {len(moved)} changed, {len(added)} added"
      + (f" (first {(moved + added)[0]})" if moved or added else ""))


# wires
# Held nets come from the start database unchanged, so their ids of layers, vias and pins agree.
def wire_text(net):
    parts = []
    wire = net.getWire()
    if wire is not None:
        parts += [f"{wire.getOpcode(index)}:{wire.getData(index)}" for index in range(wire.length())]
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                parts.append(f"svia:{via.getName()}:{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}")
            else:
                parts.append(f"sbox:{box.getTechLayer().getName()}:{box.xMin()},{box.yMin()},{box.xMax()},{box.yMax()}")
    return " ".join(parts)


held = 0
differ = []
for net in start.getNets():
    if net.getName() in changed:
        continue
    other = patched.findNet(net.getName())
    held += 1
    if other is None or wire_text(other) != wire_text(net):
        differ.append(net.getName())
check(not differ, f"wires: {held} held nets compared, {len(differ)} differ"
      + (f" (first {differ[0]})" if differ else ""))
unrouted = sorted(name for name in changed
                  if patched.findNet(name) is None or patched.findNet(name).getWire() is None)
check(not unrouted, f"wires: {len(changed)} changed nets, {len(unrouted)} without a wire"
      + (f" (first {unrouted[0]})" if unrouted else ""))




# The DEFs written from both databases carry the same text for every held net.
def def_nets(path):
    nets = {}
    section = None
    name = None
    lines = []
    for line in open(path):
        if line.startswith(("NETS ", "SPECIALNETS ")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        if line.lstrip().startswith("- "):
            name = (section, line.split()[1])
            lines = []
        lines.append(line)
        if line.rstrip().endswith(";") and name is not None:
            nets[name] = "".join(lines)
            name = None
    return nets


if args.defs:
    start_def, patched_def = (def_nets(path) for path in args.defs)
    held_def = [key for key in start_def if key[1].replace("\\", "") not in changed]
    differ_def = [key for key in held_def if patched_def.get(key) != start_def[key]]
    check(held_def and not differ_def,
          f"DEF: {len(held_def)} held nets compared, {len(differ_def)} differ"
          + (f" (first {differ_def[0][1]})" if differ_def else ""))


# function
def pin(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def driver_of(net):
    if net is None:
        return None
    sources = [pin(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
    sources += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    return sources[0] if len(sources) == 1 else f"{len(sources)} drivers"


# Spare buffers and inverters that an edit wired in: their outputs are on a net.
def wired_spares(block):
    return {inst.getName() for inst in block.getInsts()
            if (match := SPARE.match(inst.getName())) and match.group(2) in GATES
            and any(iterm.getNet() is not None for iterm in inst.getITerms() if iterm.isOutputSignal())}


def effective_driver(net, wired, problems, where):
    """The driver seen through wired spares: one buffer, or two inverters."""
    inverters = 0
    buffers = 0
    while net is not None:
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(sources) != 1 or sources[0].getInst().getName() not in wired:
            break
        spare = sources[0].getInst()
        master = spare.getMaster().getName()
        if master.startswith("INV"):
            inverters += 1
        elif master.startswith("BUF"):
            buffers += 1
        else:
            problems.append(f"{where}: driven by spare {spare.getName()}, a {master}")
            return None
        inputs = [iterm for iterm in spare.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    if (buffers, inverters) not in ((0, 0), (1, 0), (0, 2)):
        problems.append(f"{where}: through {buffers} spare buffers and {inverters} spare inverters")
    return driver_of(net)


# Every input pin and output port with its driver. The inputs of wired spares are left out:
# they moved from their tie net into the cut net.
def loads(block, wired):
    table = {}
    problems = []
    for inst in block.getInsts():
        if inst.getName() in wired:
            continue
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                name = pin(iterm)
                table[name] = effective_driver(iterm.getNet(), wired, problems, name)
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            table[bterm.getName()] = effective_driver(bterm.getNet(), wired, problems, bterm.getName())
    return table, problems


before_wired = wired_spares(start)
if before_wired:
    sys.exit(f"metal_eco_check: FAIL the start has spares wired in already: {sorted(before_wired)[:3]}")
before, _ = loads(start, before_wired)
spare_used = sorted(wired_spares(patched))
after, problems = loads(patched, set(spare_used))
swapped = set()
for name, source in before.items():
    inst_name, _, pin_name = name.rpartition("/")
    if after.get(name) == source or inst_name in spare_used:
        continue
    inst = patched.findInst(inst_name)
    twin = {"A": "B", "B": "A"}.get(pin_name)
    if (inst is not None and twin and SYMMETRIC.match(inst.getMaster().getName())
            and after.get(f"{inst_name}/{twin}") == source and before.get(f"{inst_name}/{twin}") == after.get(name)):
        swapped.add(inst_name)
        continue
    problems.append(f"{name}: driven by {after.get(name)}, was {source}")

spare_sets = sorted({SPARE.match(name).group(1) for name in spare_used})
check(not problems, f"function: {len(before)} loads keep their drivers; {len(swapped)} like-pin swaps, "
      f"{len(spare_used)} spares used from {len(spare_sets)} sets" + (f"; {problems[0]}" if problems else ""))
for line in problems[1:10]:
    print(f"      {line}")

if failures:
    print(f"metal_eco_check: FAIL {len(failures)} of {5 if args.defs else 4} checks")
    sys.exit(1)
print("metal_eco_check: pass")
