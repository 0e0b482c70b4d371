"""Metal-only ECO edits on a copy of the final database.

openroad -python scripts/metal_eco_edit.py FINAL.odb EDITS.tsv OUT_FOLDER [--min-sets N]

Each row of the edit list names a target and a kind: a net and buf (a spare buffer between its
driver and one load) or inv2 (two spare inverters in series there), or a two-input gate and swap
(its like pins A and B change nets). Optional columns: load (instance/pin), the load to cut, and
set, the spare set to take the gates from.

The patched database goes to eco_edit.odb with the wires of every changed net taken off, the
changed nets to changed_nets.txt, the edits as made to edits.tsv, and the endpoints in the fan-out
of the changed nets, before and after, to cone_endpoints.txt.
"""
import argparse
import csv
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

from metal_eco_shapes import pin_blockers

SPARE = re.compile(r"^spare_(.+)_(tielo|tiehi|nor2|inv0|inv1|buf|nand2|aoi22|flop)$")
SYMMETRIC = re.compile(r"^(NAND2|NOR2|AND2|OR2|XOR2|XNOR2)x")
TIE = re.compile(r"^TIE(HI|LO)")
SCAN_PINS = {"SI", "SE"}
CLOCK_PINS = {"CLK", "clk"}

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("edits")
parser.add_argument("out")
parser.add_argument("--min-sets", type=int, default=3)
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def fail(message):
    sys.exit(f"metal_eco_edit: FAIL {message}")


def center(iterm):
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


def is_clock_pin(iterm):
    master = iterm.getInst().getMaster()
    return iterm.getSigType() == "CLOCK" or (master.isSequential() and iterm.getMTerm().getName() in CLOCK_PINS)


# Nets that an edit may cut: plain signal nets between cells, off the clock tree, scan and ties
def check_net(net, what):
    if net is None:
        fail(f"{what}: no such net")
    name = net.getName()
    if net.isSpecial() or net.getSigType() != "SIGNAL":
        fail(f"{what}: {name} is a {net.getSigType()} net")
    if net.isDoNotTouch():
        fail(f"{what}: {name} is dont_touch")
    source = driver(net)
    if source is None:
        fail(f"{what}: {name} has no single cell driver")
    if TIE.match(source.getInst().getMaster().getName()) or SPARE.match(source.getInst().getName()):
        fail(f"{what}: {name} is a tie or spare net")
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if any(is_clock_pin(iterm) for iterm in loads):
        fail(f"{what}: {name} reaches a clock pin")
    if loads and all(iterm.getMTerm().getName() in SCAN_PINS for iterm in loads):
        fail(f"{what}: {name} feeds only scan pins")
    return source, loads


def free_spares():
    sets = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if not match:
            continue
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if any(iterm.getNet() is not None for iterm in outputs):
            continue
        sets.setdefault(match.group(1), {})[match.group(2)] = inst
    return sets


def first_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1:
        fail(f"{inst.getName()} has {len(inputs)} inputs")
    return inputs[0]


def only_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1:
        fail(f"{inst.getName()} has {len(outputs)} outputs")
    return outputs[0]


# Reachable spare pins: see pin_blockers in metal_eco_shapes.
def reachable(spare, spare_set, target):
    ours = {target, f"spare_{spare_set}_tielo", f"spare_{spare_set}_tiehi"}
    for iterm in (first_input(spare), only_output(spare)):
        if not any(not (names - ours) for names in blockers.get(pin_name(iterm), [])):
            return False
    return True


# Spare sets in order of the detour from driver to load through their gate. A set that an
# earlier edit used comes after every fresh one, so that the edits spread over several sets.
def nearest_sets(sets, kinds, start, end, used, target, wanted_set):
    choices = []
    for name, spares in sets.items():
        if not all(kind in spares for kind in kinds):
            continue
        if wanted_set and name != wanted_set:
            continue
        if not all(reachable(spares[kind], name, target) for kind in kinds):
            continue
        place = center(first_input(spares[kinds[0]]))
        detour = distance(start, place) + distance(place, end) - distance(start, end)
        choices.append((name in used, detour, name))
    return sorted(choices)


def insert_chain(net, load, spares, changed):
    """Cut net at load and thread it through spares in series."""
    source_net = net
    for spare in spares:
        spare.setDoNotTouch(False)
        spare_input = first_input(spare)
        tie = spare_input.getNet()
        if tie is not None:
            tie.setDoNotTouch(False)
            changed.add(tie.getName())
            spare_input.disconnect()
        spare_input.connect(source_net)
        output_net = odb.dbNet_create(block, f"{spare.getName()}_out")
        if output_net is None:
            fail(f"net {spare.getName()}_out exists already")
        only_output(spare).connect(output_net)
        changed.add(output_net.getName())
        source_net = output_net
    load.disconnect()
    load.connect(source_net)
    changed.add(net.getName())


# Fan-out cone of the changed nets up to the timing endpoints: register and macro inputs and
# output ports. The cone is walked through every combinational cell, so it holds each endpoint
# that a path through a changed net can reach.
def cone_endpoints(net_names):
    endpoints = set()
    seen = set()
    queue = [block.findNet(name) for name in net_names]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                endpoints.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster()
            if master.isSequential() or master.isBlock():
                endpoints.add(pin_name(iterm))
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    return endpoints


with open(args.edits) as handle:
    rows = [row for row in csv.DictReader(handle, delimiter="\t")]
if not rows:
    fail(f"{args.edits} holds no edit")

# the cone before the edits, from the nets that they cut
targets = []
for row in rows:
    if row["kind"] == "swap":
        gate = block.findInst(row["target"])
        targets += [gate.findITerm(pin).getNet().getName() for pin in ("A", "B")] if gate else []
    else:
        targets.append(row["target"])
before_cone = cone_endpoints(targets)

sets = free_spares()
blockers = pin_blockers(block, [spare for spares in sets.values() for spare in spares.values()])
used_sets = []
changed = set()
cut_nets = set()
record = []
for row in rows:
    target, kind = row["target"], row["kind"]
    wanted_load, wanted_set = (row.get("load") or "").strip(), (row.get("set") or "").strip()
    if kind == "swap":
        gate = block.findInst(target)
        if gate is None:
            fail(f"swap: no instance {target}")
        master = gate.getMaster().getName()
        if not SYMMETRIC.match(master):
            fail(f"swap: {target} is a {master}, whose inputs are not alike")
        pin_a, pin_b = gate.findITerm("A"), gate.findITerm("B")
        net_a, net_b = pin_a.getNet(), pin_b.getNet()
        for net in (net_a, net_b):
            check_net(net, f"swap at {target}")
        if net_a.getName() == net_b.getName():
            fail(f"swap: {target} has one net on A and B")
        cut_nets.update([net_a.getName(), net_b.getName()])
        pin_a.disconnect()
        pin_b.disconnect()
        pin_a.connect(net_b)
        pin_b.connect(net_a)
        changed.update([net_a.getName(), net_b.getName()])
        record.append([target, kind, "", "", "", f"A on {net_b.getName()}, B on {net_a.getName()}"])
        continue

    if kind not in ("buf", "inv2"):
        fail(f"{target}: unknown kind {kind}")
    net = block.findNet(target)
    source, loads = check_net(net, kind)
    cut_nets.add(net.getName())
    candidates = [iterm for iterm in loads
                  if iterm.getMTerm().getName() not in SCAN_PINS and not SPARE.match(iterm.getInst().getName())]
    if wanted_load:
        candidates = [iterm for iterm in candidates if pin_name(iterm) == wanted_load]
    if not candidates:
        fail(f"{target}: no load to cut{' named ' + wanted_load if wanted_load else ''}")
    kinds = ["buf"] if kind == "buf" else ["inv0", "inv1"]
    best = None
    for load in candidates:
        choices = nearest_sets(sets, kinds, center(source), center(load), used_sets, net.getName(), wanted_set)
        if choices and (best is None or choices[0] < best[0]):
            best = (choices[0], load)
    if best is None:
        fail(f"{target}: no free, reachable spare {' and '.join(kinds)} in {'set ' + wanted_set if wanted_set else 'any set'}")
    (_, detour, spare_set), load = best
    spares = [sets[spare_set].pop(kind_name) for kind_name in kinds]
    load_name = pin_name(load)
    insert_chain(net, load, spares, changed)
    used_sets.append(spare_set)
    record.append([target, kind, load_name, " ".join(spare.getName() for spare in spares), spare_set,
                   f"detour {detour / block.getDbUnitsPerMicron():.2f} um"])

spare_edits = [entry for entry in record if entry[1] != "swap"]
if spare_edits and len(set(used_sets)) < args.min_sets:
    fail(f"spares of {len(set(used_sets))} sets used, at least {args.min_sets} wanted")

# The changed nets are routed again, whole.
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

after_cone = cone_endpoints(cut_nets | changed)
design.writeDb(str(out / "eco_edit.odb"))

(out / "changed_nets.txt").write_text("".join(f"{name}\n" for name in sorted(changed)))
(out / "cone_endpoints.txt").write_text("".join(f"{name}\n" for name in sorted(after_cone | before_cone)))
with open(out / "edits.tsv", "w") as handle:
    handle.write("target\tkind\tload\tspares\tset\tnote\n")
    for entry in record:
        handle.write("\t".join(entry) + "\n")
print(f"metal_eco_edit: {len(record)} edits, {len(changed)} changed nets, "
      f"{len(set(used_sets))} spare sets, {len(after_cone | before_cone)} endpoints in their fan-out")
for entry in record:
    print("  " + "  ".join(entry))
