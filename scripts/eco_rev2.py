"""Revision 2 as a metal-only ECO on the final database of release 1.2.

openroad -python scripts/eco_rev2.py FINAL.odb GATES.tsv SLOTS.tsv LIBERTY_GLOB OUT_FOLDER

Writes OUT_FOLDER/eco_edit.odb (the spares connected, the wires of every changed net taken off),
changed_nets.txt, used_spares.txt, taps.tsv (each existing net that gains a load), spares.tsv
(each slot's set and its distance from the slot's place) and cone_endpoints.txt (the endpoints
in the fan-out of the changed nets).
"""
import argparse
import csv
import glob
import pathlib
import re
import sys

import odb
from openroad import Design, Tech

import eco_logic
from metal_eco_shapes import layer_boxes, pin_blockers

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("gates")
parser.add_argument("slots")
parser.add_argument("liberty")
parser.add_argument("out")
parser.add_argument("--top-layer", default="M4")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

SPARE = re.compile(r"^spare_(\d+)_(tielo|tiehi|nor2|inv0|inv1|buf|nand2|aoi22|flop)$")
OUTPUT_PIN = {"flop": "QN"}


def fail(message):
    sys.exit(f"eco_rev2: FAIL {message}")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register(name):
    inst = block.findInst(escaped(name) + "$_DFF_P_")
    if inst is None:
        fail(f"no register {name}")
    return inst


def register_output(name):
    iterm = register(name).findITerm("QN")
    if iterm is None or iterm.getNet() is None:
        fail(f"register {name} has no QN net")
    return iterm.getNet()


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name}")
    return bterm.getNet()


def point(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def read_table(path):
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


# Finding the tapped nets

RING = "u_ring_node."
WINDOW = "u_window_control."
BYTE = [(f"b{k}", f"reg:{RING}in_data[{k}]") for k in range(8)]
POSITION = [("tracking", f"reg:{RING}tracking")] + [(f"p{k}", f"reg:{RING}position[{k}]") for k in range(3)]


def is_status_byte(v):
    return all(v[f"b{k}"] == (k == 2) for k in range(8))


def is_address_cycle(v):
    return v["tracking"] and not v["p0"] and v["p1"] and not v["p2"]


QUERIES = {
    "core_reset": ([("second", "reg:u_core_reset_sync.second_stage"), ("test", "port:test_mode"),
                    ("pin", "port:core_rst_n")],
                   lambda v: (not v["pin"]) if v["test"] else (not v["second"])),
    "config_take": ([("request", f"reg:{WINDOW}u_config_receiver.request_synced"),
                     ("acknowledge", f"reg:{WINDOW}u_config_receiver.acknowledge")],
                    lambda v: v["request"] and not v["acknowledge"]),
    "status_busy": ([("request", f"reg:{WINDOW}u_status_sender.request"),
                     ("acknowledge", f"reg:{WINDOW}u_status_sender.acknowledge_synced")],
                    lambda v: v["request"] or v["acknowledge"]),
    "start_seen": ([("cmd15", "reg:u_timing_relay.north_stage[15]"), ("cmd14", "reg:u_timing_relay.north_stage[14]"),
                    ("pending", "reg:u_results_chain.notice_pending")],
                   lambda v: not v["cmd15"] and v["cmd14"] and not v["pending"]),
    "new_dropped": ([("configured", f"reg:{WINDOW}configured"),
                     ("clear_done", "reg:u_leakage_engine.u_leakage_scheduler.clear_done"),
                     ("open", f"reg:{WINDOW}window_open"), ("owed", f"reg:{WINDOW}data_owed")],
                    lambda v: v["configured"] and v["clear_done"] and (v["open"] or v["owed"])),
    "status_take": ([("request", f"reg:{RING}u_status_receiver.request_synced"),
                     ("acknowledge", f"reg:{RING}u_status_receiver.acknowledge")],
                    lambda v: v["request"] and not v["acknowledge"]),
    "core_in_reset": ([("in_reset", f"reg:{RING}u_core_reset_sync.q")], lambda v: v["in_reset"]),
    "status_select_n": (BYTE + [("in_reset", f"reg:{RING}u_core_reset_sync.q")],
                        lambda v: not (is_status_byte(v) and not v["in_reset"])),
    "at_address": (POSITION, is_address_cycle),
    "at_address_n": (POSITION, lambda v: not is_address_cycle(v)),
    "byte_high_zero": (BYTE, lambda v: all(v[f"b{k}"] == 0 for k in range(3, 8))),
    "byte_low_zero": (BYTE, lambda v: all(v[f"b{k}"] == 0 for k in range(3))),
}

functions = eco_logic.read_functions(sorted(glob.glob(args.liberty)))
if not functions:
    fail(f"no cell functions in {args.liberty}")
ties = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master.startswith(("TIEHI", "TIELO")):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                ties[iterm.getNet().getName()] = 1 if master.startswith("TIEHI") else 0


def source_net(source):
    kind, name = source.split(":", 1)
    if kind == "reg":
        return register_output(name), True
    return port_net(name), False


def query(name):
    variables, predicate = QUERIES[name]
    tables = eco_logic.TruthTables([variable for variable, _ in variables])
    sources = {}
    for variable, source in variables:
        net, inverted = source_net(source)
        table = tables.variable(variable)
        sources[net.getName()] = (~table & tables.mask) if inverted else table
    known = eco_logic.cone_tables(block, functions, tables, sources, depth=10, constants=ties)
    same, _ = eco_logic.find(known, tables, tables.of(predicate))
    nets = [block.findNet(net) for net in same]
    nets = [net for net in nets if any(iterm.isOutputSignal() for iterm in net.getITerms())]
    if not nets:
        fail(f"no net computes {name}")
    return nets


# The spare sets

sets = {}
for inst in block.getInsts():
    match = SPARE.match(inst.getName())
    if match:
        sets.setdefault(int(match.group(1)), {})[match.group(2)] = inst


def set_place(number):
    return point(sets[number]["flop"].findITerm("D"))


def set_clock(number):
    net = sets[number]["flop"].findITerm("CLK").getNet()
    return "ring_clk" if "ring_clk" in net.getName() else "core_clk"


def untouched(number):
    for kind, inst in sets[number].items():
        if kind.startswith("tie"):
            continue
        output = inst.findITerm(OUTPUT_PIN.get(kind, "Y"))
        if kind != "flop" and output.getNet() is not None:
            return False
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("CLK", "SI", "SE"):
                net = iterm.getNet()
                if net is None or net.getName() not in ties:
                    return False
    return True


gates = read_table(args.gates)
slots = {row["slot"]: row for row in read_table(args.slots)}
moves = [row for row in gates if row["slot"] == "move"]
pins = [row for row in gates if row["slot"] != "move"]
for row in pins:
    if row["slot"] not in slots:
        fail(f"slot {row['slot']} has no place")

candidates = {}
for row in pins:
    kind, _, name = row["signal"].partition(":")
    if kind == "net" and name not in candidates:
        candidates[name] = query(name)


def tapped_point(signal):
    """a place for a slot: the driver of a register or single-candidate net"""
    kind, _, name = signal.partition(":")
    if kind == "qn":
        return point(register(name).findITerm("QN"))
    if kind == "d":
        return point(register(name).findITerm("D"))
    if kind == "net" and len(candidates[name]) == 1:
        drivers = [iterm for iterm in candidates[name][0].getITerms() if iterm.isOutputSignal()]
        return point(drivers[0])
    return None


places = {}
for slot, row in slots.items():
    if row["place"] != "taps":
        start, end, fraction = row["place"].split()
        fraction = float(fraction)
        if start not in places or end not in places:
            fail(f"slot {slot} is placed from slots not placed before it")
        places[slot] = tuple(places[start][i] + fraction * (places[end][i] - places[start][i]) for i in range(2))
        continue
    points = [tapped_point(pin["signal"]) for pin in pins if pin["slot"] == slot]
    points = [p for p in points if p is not None]
    if not points:
        # only nets with several copies: the middle of their drivers
        for pin in pins:
            kind, _, name = pin["signal"].partition(":")
            if pin["slot"] == slot and kind == "net":
                points += [point(iterm) for net in candidates[name] for iterm in net.getITerms()
                           if iterm.isOutputSignal()]
    if not points:
        fail(f"slot {slot} taps no placed net")
    places[slot] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

# A spare pin under another net's held M2 can't be reached, so a set counts only if every pin
# that the ECO connects has an access point free of all but the nets that the ECO reroutes.
rerouted = set()
for row in pins + moves:
    kind, _, name = row["signal"].partition(":")
    if kind == "net":
        rerouted.update(net.getName() for net in candidates[name])
    elif kind == "qn":
        rerouted.add(register_output(name).getName())
    elif kind == "d":
        rerouted.add(register(name).findITerm("D").getNet().getName())
blockers = pin_blockers(block, [inst for spares in sets.values() for inst in spares.values()])


TOP_LEVEL = block.getTech().findLayer(args.top_layer).getRoutingLevel()


# A rerouted net must have had no wire above the ECO's layers, or a held mask would change
def wire_top(net):
    levels = [block.getTech().findLayer(layer).getRoutingLevel() for layer, *_ in layer_boxes(net.getWire())] \
        if net.getWire() is not None else []
    return max(levels, default=0)


def movable(name):
    net = block.findNet(name)
    return net is not None and net.getSigType() == "SIGNAL" and not net.isSpecial() and \
        not any(iterm.getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK" for iterm in net.getITerms()) \
        and wire_top(net) <= TOP_LEVEL


def pin_free(number, kind, names, ours, freed):
    """True if every pin has an access point that is clear, or clear once a few plain signal
    nets are rerouted too (added to freed)"""
    for name in names:
        pin = f"{sets[number][kind].getName()}/{name}"
        options = [near - ours for near in blockers.get(pin, [])]
        options = [near for near in options if all(movable(other) for other in near)]
        if not options:
            return False
        freed |= min(options, key=lambda near: (len(near - freed), sorted(near)))
    return True


INVERTERS = ["inv0", "inv1", "nand2", "nor2"]


def fit(number, slot):
    """{row index: cell kind} for a slot's rows in this set, or None"""
    ours = rerouted | {sets[number]["tielo"].findITerm("L").getNet().getName(),
                       sets[number]["tiehi"].findITerm("H").getNet().getName()}
    if "flop" in sets[number]:
        ours.add(sets[number]["flop"].findITerm("QN").getNet().getName())
    kinds = {}
    freed = set()
    for index, row in enumerate(pins):
        if row["slot"] != slot or row["kind"] == "inv":
            continue
        names = [row["pin"]] + ([OUTPUT_PIN.get(row["kind"], "Y")] if row["output"] else [])
        if row["kind"] not in sets[number] or not pin_free(number, row["kind"], names, ours, freed):
            return None
        kinds[index] = row["kind"]
    taken = set(kinds.values())
    for index, row in enumerate(pins):
        if row["slot"] != slot or row["kind"] != "inv":
            continue
        for kind in INVERTERS:
            trial = set(freed)
            if kind in sets[number] and kind not in taken and pin_free(number, kind, ["A", "Y"], ours, trial):
                freed |= trial
                kinds[index] = kind
                taken.add(kind)
                break
        else:
            return None
    return kinds, freed


# Each net rerouted to free a pin counts as much as this much more distance
FREED_UM = 8.0
chosen = {}
cell_kind = {}
freed_nets = {}
for slot, row in slots.items():
    flop = any(pin["slot"] == slot and pin["kind"] == "flop" for pin in pins)
    options = []
    for number in sets:
        if number in chosen.values() or not untouched(number):
            continue
        if row["clock"] != "any" and flop and set_clock(number) != row["clock"]:
            continue
        result = fit(number, slot)
        if result is not None:
            kinds, freed = result
            options.append((distance(set_place(number), places[slot]) + FREED_UM * len(freed), number, kinds, freed))
    if not options:
        fail(f"no free spare set that reaches the pins of slot {slot}")
    _, number, kinds, freed = min(options, key=lambda option: option[:2])
    chosen[slot] = number
    cell_kind.update(kinds)
    freed_nets[slot] = freed


def nearest_net(name, slot):
    place = set_place(chosen[slot])
    return min(candidates[name], key=lambda net: (min(distance(point(iterm), place) for iterm in net.getITerms()),
                                                  net.getName()))


# Cutting the spares from their ties and connecting them

changed = set()
new_nets = {}
taps = []
used = set()


def new_net(name):
    net_name = f"eco_rev2_{name}"
    if block.findNet(net_name) is not None:
        fail(f"net {net_name} exists already")
    net = odb.dbNet_create(block, net_name)
    changed.add(net_name)
    return net


# outputs first, so that every new: signal has its net before any input asks for it
for index, row in enumerate(pins):
    if not row["output"]:
        continue
    kind = cell_kind[index]
    inst = sets[chosen[row["slot"]]][kind]
    name = row["output"].split(":", 1)[1]
    if name in new_nets:
        fail(f"{name} is driven twice")
    output = inst.findITerm(OUTPUT_PIN.get(kind, "Y"))
    if kind == "flop":
        new_nets[name] = output.getNet()
        changed.add(output.getNet().getName())
    else:
        if output.getNet() is not None:
            fail(f"{inst.getName()} drives a net already")
        inst.setDoNotTouch(False)
        net = new_net(name)
        output.connect(net)
        new_nets[name] = net

# A move row names the pin in the kind column and the register in the pin column
start_d = {row["pin"]: register(row["pin"]).findITerm(row["kind"]).getNet() for row in moves}


# Tie nets are dont_touch, and keep the flag
def reconnect(iterm, net):
    old = iterm.getNet()
    flags = [(each, each.isDoNotTouch()) for each in (old, net)]
    for each, _ in flags:
        each.setDoNotTouch(False)
    iterm.disconnect()
    iterm.connect(net)
    for each, flag in flags:
        each.setDoNotTouch(flag)


def resolve(signal, slot):
    kind, _, name = signal.partition(":")
    if kind == "new":
        if name not in new_nets:
            fail(f"nothing drives {name}")
        return new_nets[name]
    if kind == "qn":
        return register_output(name)
    if kind == "d":
        if name not in start_d:
            fail(f"{name}: a d: signal needs a move row")
        return start_d[name]
    if kind == "net":
        return nearest_net(name, slot)
    if signal == "lo":
        return sets[chosen[slot]]["tielo"].findITerm("L").getNet()
    fail(f"unknown signal {signal}")


for index, row in enumerate(pins):
    inst = sets[chosen[row["slot"]]][cell_kind[index]]
    inst.setDoNotTouch(False)
    used.add(inst.getName())
    iterm = inst.findITerm(row["pin"])
    if iterm is None:
        fail(f"{inst.getName()} has no pin {row['pin']}")
    tie = iterm.getNet()
    if tie is None or tie.getName() not in ties:
        fail(f"{inst.getName()}/{row['pin']} is not on a tie net")
    net = resolve(row["signal"], row["slot"])
    changed.add(tie.getName())
    reconnect(iterm, net)
    changed.add(net.getName())
    if not row["signal"].startswith("new:") and row["signal"] != "lo":
        taps.append((net.getName(), row["signal"], f"{inst.getName()}/{row['pin']}",
                     min(distance(point(other), point(iterm)) for other in net.getITerms() if other != iterm)))

for row in moves:
    iterm = register(row["pin"]).findITerm(row["kind"])
    net = resolve(row["signal"], None)
    changed.add(iterm.getNet().getName())
    reconnect(iterm, net)
    changed.add(net.getName())

for name in used:
    block.findInst(name).setDoNotTouch(True)

# Checks of the patch

for name, net in new_nets.items():
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(drivers) != 1 or not loads:
        fail(f"{name}: {len(drivers)} drivers and {len(loads)} loads")
for name in used:
    inst = block.findInst(name)
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is None:
            fail(f"{name}/{iterm.getMTerm().getName()} is left open")

# Wires of changed nets off; the router makes them again, the nets that cleared a spare pin too
for freed in freed_nets.values():
    changed |= freed

for name in sorted(changed):
    net = block.findNet(name)
    if wire_top(net) > TOP_LEVEL:
        fail(f"{name} is routed above {args.top_layer}, so its reroute would change a held mask")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Endpoints in the fan-out of every existing net that the ECO loads or reroutes, through
# combinational cells, for the slack spread
def fan_out_endpoints(names):
    endpoints = set()
    seen = set()
    frontier = [block.findNet(name) for name in names]
    while frontier:
        net = frontier.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                endpoints.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if eco_logic.is_sequential(inst.getMaster()):
                endpoints.add(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            else:
                frontier += [output.getNet() for output in eco_logic.output_iterms(inst)]
    return endpoints


(out / "cone_endpoints.txt").write_text("".join(f"{pin}\n" for pin in sorted(fan_out_endpoints(changed))))

design.writeDb(str(out / "eco_edit.odb"))
(out / "changed_nets.txt").write_text("".join(f"{name}\n" for name in sorted(changed)))
(out / "used_spares.txt").write_text("".join(f"{name}\n" for name in sorted(used)))
with open(out / "taps.tsv", "w") as handle:
    handle.write("net\tsignal\tload\tbranch_um\n")
    for net, signal, load, length in sorted(taps):
        handle.write(f"{net}\t{signal}\t{load}\t{length:.1f}\n")
with open(out / "spares.tsv", "w") as handle:
    handle.write("slot\tset\tclock\tx_um\ty_um\tplace_x_um\tplace_y_um\tdistance_um\tfreed_nets\n")
    for slot, number in chosen.items():
        x, y = set_place(number)
        handle.write(f"{slot}\tspare_{number}\t{set_clock(number)}\t{x:.1f}\t{y:.1f}\t{places[slot][0]:.1f}\t"
                     f"{places[slot][1]:.1f}\t{distance((x, y), places[slot]):.1f}\t{' '.join(sorted(freed_nets[slot]))}\n")
print(f"eco_rev2: {len(used)} spare cells of {len(chosen)} sets, {len(new_nets)} new signals, "
      f"{len(taps)} taps, {len(changed)} changed nets")
