"""Power, cell count and cell area by group, and hold cells by the sink their chain ends on.

openroad -python scripts/power_groups.py ODB INSTANCES.TSV REPORT

INSTANCES.TSV is a table of instance, cell, internal_w, switching_w, leakage_w and total_w: sign-off's
power/instances.tsv, or the one that flow/power_estimate.tcl writes for a stage. Groups follow the
netlist of ODB: a buffer or inverter that drives a clock pin or a clock net is the clock tree (the
padding buffers clkbuf_pad_* apart); hold* cells are hold cells and place*, wire*, max_length*,
rebuffer*, split* and load_slew* cells off the clock repair buffers; input* and output* are the
port buffers, and spare_* the spare cells. Every row of the table must name an instance of ODB, and every instance of ODB must
have a row, or the script stops with an error.
"""
import collections
import csv
import sys

from openroad import Design, Tech

odb_path, table_path, report_path = sys.argv[1:4]

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

REPAIR = ("place", "wire", "max_length", "rebuffer", "split", "load_slew", "gate_clone", "clone")
ORDER = ["clock tree", "clock pads", "registers", "clock gates", "logic", "repair buffers",
         "hold cells", "port buffers", "tie cells", "spare cells", "macros", "taps and fill"]


def is_clock_net(net):
    if net is None:
        return False
    if net.getSigType() == "CLOCK" or net.getName().startswith("clknet"):
        return True
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK":
            return True
        if iterm.getMTerm().getName() == "CLK":
            return True
    return False


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def group(inst):
    name = inst.getName()
    master = inst.getMaster()
    cell = master.getName()
    if master.isBlock():
        return "macros"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "taps and fill"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if cell.startswith("TIE"):
        return "tie cells"
    if cell.startswith(("BUF", "INV", "HB", "CKINV")) and is_clock_net(output_net(inst)):
        return "clock pads" if name.startswith("clkbuf_pad_") else "clock tree"
    if name.startswith("hold"):
        return "hold cells"
    if name.startswith(REPAIR):
        return "repair buffers"
    if name.startswith(("input", "output")) and cell.startswith("BUF"):
        return "port buffers"
    return "logic"


insts = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
power = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
seen = set()
with open(table_path) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        name = row["instance"]
        if name not in insts:
            sys.exit(f"power_groups: {name} of {table_path} is not in {odb_path}")
        seen.add(name)
        values = power[group(insts[name])]
        for index, key in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            values[index] += float(row[key])
missing = sorted(set(insts) - seen)
if missing:
    sys.exit(f"power_groups: {len(missing)} instances of {odb_path} have no power row, e.g. {missing[:3]}")

count = collections.Counter()
area = collections.Counter()
cells_by_group = collections.defaultdict(collections.Counter)
for name, inst in insts.items():
    kind = group(inst)
    master = inst.getMaster()
    count[kind] += 1
    area[kind] += master.getWidth() * master.getHeight() / scale / scale
    cells_by_group[kind][master.getName().replace("_ASAP7_75t", "")] += 1


# hold cells by the pin their chain ends on: walk forward through hold cells to the first other load
def sink_class(inst, depth=0):
    net = output_net(inst)
    classes = set()
    if net is None or depth > 64:
        return {"other"}
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        load = iterm.getInst()
        if load.getName().startswith("hold"):
            classes |= sink_class(load, depth + 1)
            continue
        pin = iterm.getMTerm().getName()
        cell = load.getMaster().getName()
        if cell.startswith("SDF") and pin in ("SI", "D"):
            classes.add(pin)
        elif load.getMaster().isBlock():
            classes.add("SRAM")
        else:
            classes.add("other")
    if net.getBTerms():
        classes.add("port")
    return classes or {"other"}


hold = collections.defaultdict(lambda: [0, 0.0, collections.Counter()])
for name, inst in insts.items():
    if group(inst) != "hold cells":
        continue
    classes = sink_class(inst)
    key = "+".join(sorted(classes))
    master = inst.getMaster()
    entry = hold[key]
    entry[0] += 1
    entry[1] += master.getWidth() * master.getHeight() / scale / scale
    entry[2][master.getName().replace("_ASAP7_75t", "")] += 1

with open(report_path, "w") as out:
    out.write(f"# power_groups.py on {odb_path} with {table_path}\n")
    out.write("group\tcells\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tmasters\n")
    totals = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for kind in ORDER:
        values = power[kind]
        masters = ",".join(f"{cell}:{n}" for cell, n in cells_by_group[kind].most_common(4))
        out.write(f"{kind}\t{count[kind]}\t{area[kind]:.1f}\t" + "\t".join(f"{v * 1e3:.3f}" for v in values) + f"\t{masters}\n")
        totals[0] += count[kind]
        totals[1] += area[kind]
        for index in range(4):
            totals[2 + index] += values[index]
    out.write(f"all\t{totals[0]}\t{totals[1]:.1f}\t" + "\t".join(f"{v * 1e3:.3f}" for v in totals[2:]) + "\t\n")
    placed = sum(count[k] for k in count if k not in ("macros", "taps and fill"))
    placed_area = sum(area[k] for k in area if k not in ("macros", "taps and fill"))
    out.write(f"# cells without macros, taps and fill: {placed}, {placed_area:.1f} um2\n")
    out.write("hold_sink\tcells\tarea_um2\tmasters\n")
    for key in sorted(hold):
        n, a, masters = hold[key]
        out.write(f"{key}\t{n}\t{a:.1f}\t" + ",".join(f"{c}:{m}" for c, m in masters.most_common()) + "\n")
print(open(report_path).read())
