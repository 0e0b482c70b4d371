"""Cell count and area by unit, from a synthesis report or a placed database.

python3 scripts/unit_cells.py --synth build/flow/reports/synth_units.txt
openroad -python scripts/unit_cells.py --odb build/flow/5_place.odb

Flattening keeps the unit in the names of registers and macros only. Every other cell is
counted with the unit of the first named cell that its output reaches, so a repair buffer or a
gate counts with the registers that it feeds. Clock tree cells, taps and fill have rows of their own.
"""
import argparse
import collections
import re
import sys

def unit_of(name):
    """u_leakage_engine.g_mac[3].u_mac_unit.x -> leakage_engine.mac_unit; one level elsewhere."""
    parts = re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))
    if len(parts) < 2:
        return None
    unit = parts[0].removeprefix("u_")
    if unit in ("leakage_engine", "correlator_array", "channel_accumulator") and len(parts) > 2:
        inner = re.sub(r"\[\d+\]", "", parts[1])
        inner = inner.removeprefix("g_").removeprefix("gen_").removeprefix("u_")
        if inner in ("mac", "group", "bank_0", "bank_1", "bank_2"):
            inner = {"mac": "mac_unit", "group": "lanes"}.get(inner, "bank")
        unit = f"{unit}.{inner}"
    return unit


def from_synthesis(path):
    counts = collections.Counter()
    areas = collections.Counter()
    module = None
    for line in open(path):
        header = re.match(r"^=== (\S+) ===", line)
        if header:
            module = header.group(1)
            continue
        total = re.match(r"^\s+(\d+)\s+([0-9.E+]+)\s+cells$", line)
        if total and module:
            name = module.split("$", 1)[1] if "$" in module else ""
            unit = unit_of(name.partition(".")[2] + ".x") if name else "top"
            counts[unit or "top"] += int(total.group(1))
            areas[unit or "top"] += float(total.group(2))
            module = None
    return counts, areas, {}


def cell_units(block, unit=unit_of):
    """Unit of every instance in a placed block, by instance name."""
    owner = {}
    kind = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            kind[name] = "taps"
        elif master.getName().startswith(("FILLER", "DECAP")):
            kind[name] = "fill"
        elif name.startswith(("clkbuf", "clkload", "clkinv")):
            kind[name] = "clock tree"
        owner[name] = unit(name)

    def named_sink(inst):
        """Unit of the first named cell downstream, breadth first."""
        seen = {inst.getName()}
        frontier = [inst]
        while frontier:
            following = []
            for current in frontier:
                for iterm in current.getITerms():
                    if not iterm.isOutputSignal() or iterm.getNet() is None:
                        continue
                    net = iterm.getNet()
                    if net.getBTerms():
                        return "ports"
                    for load in net.getITerms():
                        other = load.getInst()
                        if other.getName() in seen:
                            continue
                        seen.add(other.getName())
                        if owner.get(other.getName()):
                            return owner[other.getName()]
                        following.append(other)
            frontier = following[:2000]
        return "top"

    units = {}
    for inst in block.getInsts():
        name = inst.getName()
        units[name] = kind.get(name) or owner[name] or named_sink(inst)
    return units


def from_database(path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()

    units = cell_units(block)
    counts = collections.Counter()
    areas = collections.Counter()
    flavours = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        unit = units[inst.getName()]
        counts[unit] += 1
        areas[unit] += master.getWidth() * master.getHeight() / scale / scale
        if master.getName().endswith("_SL"):
            flavours[unit] += 1
    return counts, areas, flavours


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--synth")
    source.add_argument("--odb")
    parser.add_argument("--output")
    args = parser.parse_args()

    counts, areas, flavours = from_synthesis(args.synth) if args.synth else from_database(args.odb)
    lines = ["unit\tcells\tarea_um2" + ("\tslvt" if flavours else "")]
    for unit in sorted(counts, key=lambda key: -counts[key]):
        row = f"{unit}\t{counts[unit]}\t{areas[unit]:.1f}"
        if flavours:
            row += f"\t{flavours[unit]}"
        lines.append(row)
    lines.append(f"total\t{sum(counts.values())}\t{sum(areas.values()):.1f}" + (f"\t{sum(flavours.values())}" if flavours else ""))
    text = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as channel:
            channel.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
