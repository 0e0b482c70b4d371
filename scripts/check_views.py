"""Hold the Liberty views of a block to its own timing, corner by corner.

python3 scripts/check_views.py ss=LIB,ARCS tt=LIB,ARCS ff=LIB,ARCS [--damage ARC]

ARCS is the table that flow/views_arcs.tcl writes from the routed block. --damage moves one arc
of the first corner's view by 10 ps in memory, so that the check can be seen to fail.
"""
import argparse
import bisect
import csv
import re
import sys

ABSOLUTE_PS = 5.0
RELATIVE = 0.02
DAMAGE_PS = 10.0

parser = argparse.ArgumentParser()
parser.add_argument("corners", nargs="+", metavar="CORNER=LIB,ARCS")
parser.add_argument("--cell", help="the view's cell (default: the only one in each library)")
parser.add_argument("--damage", choices=["setup", "hold", "clock_to_output"])
args = parser.parse_args()


class LibertyError(Exception):
    pass


GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{$")
COMPLEX = re.compile(r"(\w+)\s*\((.*)\)\s*;$")
SIMPLE = re.compile(r"(\w+)\s*:\s*(.*?)\s*;?$")


def read_liberty(path):
    """Groups as dicts: {'kind', 'name', 'attributes', 'groups'}; one statement a line."""
    root = {"kind": "", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    with open(path) as liberty:
        for number, line in enumerate(liberty, 1):
            line = re.sub(r"/\*.*?\*/", "", line).strip()
            if not line:
                continue
            if line == "}":
                if len(stack) == 1:
                    raise LibertyError(f"line {number}: closing brace outside a group")
                stack.pop()
                continue
            match = GROUP.match(line)
            if match:
                group = {"kind": match[1], "name": match[2].strip().strip('"'), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                continue
            match = COMPLEX.match(line)
            if match:
                stack[-1]["attributes"][match[1]] = match[2]
                continue
            # write_timing_model leaves the semicolon off the cell's area, as OpenSTA's reader allows
            match = SIMPLE.match(line)
            if match:
                stack[-1]["attributes"][match[1]] = match[2].strip('"')
                continue
            raise LibertyError(f"line {number}: cannot read '{line}'")
    if len(stack) != 1:
        raise LibertyError(f"file ends inside the group {stack[-1]['kind']} ({stack[-1]['name']})")
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear in the table and beyond its ends, as OpenSTA evaluates a one-axis table."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    left, right = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - left) / (right - left)


def table(group, templates):
    values = numbers(group["attributes"]["values"].strip("()"))
    if "index_1" in group["attributes"]:
        axis = numbers(group["attributes"]["index_1"].strip("()"))
    elif group["name"] == "scalar":
        axis = [0.0]
    else:
        axis = templates[group["name"]]
    if len(axis) != len(values):
        raise LibertyError(f"table of {len(values)} values on an axis of {len(axis)}")
    return axis, values


CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
PASSED_OVER = {"min_clock_tree_path", "max_clock_tree_path"}


def view_arcs(library):
    """{(port, arc, clock, clock_edge, port_edge): (capacitance, axis, values)} of the cell."""
    templates = {group["name"]: numbers(group["attributes"]["index_1"].strip("()"))
                 for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if args.cell is not None:
        cells = [group for group in cells if group["name"] == args.cell]
    if len(cells) != 1:
        raise LibertyError(f"no cell {args.cell}" if args.cell else f"{len(cells)} cells, so name one with --cell")
    arcs = {}
    buses = [group for group in cells[0]["groups"] if group["kind"] == "bus"]
    pins = [group for group in cells[0]["groups"] + sum((bus["groups"] for bus in buses), []) if group["kind"] == "pin"]
    for pin in pins:
        capacitance = float(pin["attributes"].get("capacitance", "0"))
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            kind = timing["attributes"].get("timing_type", "combinational")
            clock = timing["attributes"].get("related_pin", "").strip('"')
            if kind in PASSED_OVER:
                continue
            if kind in CHECKS:
                arc, clock_edge = CHECKS[kind]
                prefix = "constraint"
            elif kind in EDGES:
                arc, clock_edge = "clock_to_output", EDGES[kind]
                prefix = "cell"
            else:
                raise LibertyError(f"pin {pin['name']}: timing type {kind} is not a boundary arc")
            for group in timing["groups"]:
                if prefix == "constraint" and group["kind"] in ("rise_constraint", "fall_constraint"):
                    port_edge = group["kind"].split("_")[0]
                elif prefix == "cell" and group["kind"] in ("cell_rise", "cell_fall"):
                    port_edge = group["kind"].split("_")[1]
                else:
                    continue
                axis, values = table(group, templates)
                arcs[(pin["name"], arc, clock, clock_edge, port_edge)] = (capacitance, axis, values)
    return arcs


def block_arcs(path, corner):
    rows = {}
    with open(path, newline="") as table_file:
        reader = csv.DictReader(table_file, delimiter="\t")
        for row in reader:
            if row["corner"] != corner:
                raise ValueError(f"{path}: a row of corner {row['corner']}, expected {corner}")
            key = (row["port"], row["arc"], row["clock"], row["clock_edge"], row["port_edge"])
            rows[key] = (float(row["value_ps"]), float(row["load_ff"]) if row["load_ff"] else None,
                         float(row["derated_ps"]) if row["derated_ps"] else None)
            if row["early_ps"]:
                spread.append((float(row["value_ps"]) - float(row["early_ps"]), corner, " ".join(key)))
    return rows


failures = []
ocv = []
spread = []
damaged = False
for entry in args.corners:
    corner, _, files = entry.partition("=")
    liberty_path, _, arcs_path = files.partition(",")
    if not corner or not liberty_path or not arcs_path:
        print(f"FAIL argument {entry} is not CORNER=LIB,ARCS")
        sys.exit(1)
    try:
        library = read_liberty(liberty_path)
        view = view_arcs(library)
        block = block_arcs(arcs_path, corner)
    except (LibertyError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {corner}: cannot read the view or the block's arcs: {error}")
        failures.append(corner)
        continue
    name = library["name"]
    if not name.endswith(f"_{corner}"):
        print(f"FAIL {corner}: the view is the library {name}")
        failures.append(f"{corner} library name")

    # planted fault: the arc of this kind nearest zero, moved by 10 ps
    if args.damage and not damaged:
        kind = [key for key in view if key[1] == args.damage and key in block]
        if not kind:
            print(f"FAIL no {args.damage} arc to damage in {corner}")
            sys.exit(1)
        key = min(kind, key=lambda key: abs(block[key][0]))
        capacitance, axis, values = view[key]
        view[key] = (capacitance, axis, [value + DAMAGE_PS for value in values])
        print(f"damage: {' '.join(key)} in {corner} moved by {DAMAGE_PS} ps")
        damaged = True

    # The clock-to-output table is read at the port's load plus the pin's own capacitance, which is what
    # OpenSTA adds when it times the view in the chip.
    worst = None
    bad = []
    for key, (reference, load, derated) in sorted(block.items()):
        if key not in view:
            continue
        capacitance, axis, values = view[key]
        value = interpolate(axis, values, load + capacitance) if key[1] == "clock_to_output" else values[0]
        error = value - reference
        allowed = max(ABSOLUTE_PS, RELATIVE * abs(reference))
        if abs(error) > allowed:
            bad.append(f"{' '.join(key)}: view {value:.1f} ps, block {reference:.1f} ps")
        if worst is None or abs(error) - allowed > worst[0]:
            worst = (abs(error) - allowed, f"{' '.join(key)} {error:+.1f} ps against {allowed:.1f} allowed")
        if derated is not None:
            ocv.append((abs(derated - reference), corner, " ".join(key)))
    only_view = sorted(" ".join(key) for key in view if key not in block)
    only_block = sorted(" ".join(key) for key in block if key not in view)
    compared = len([key for key in block if key in view])
    print(f"{corner}: {name}, {len(view)} arcs in the view, {len(block)} in the block, {compared} compared")
    if worst:
        print(f"     closest to its limit: {worst[1]}")
    for label, items in (("arcs off by more than 5 ps or 2%", bad), ("arcs in the view only", only_view),
                         ("arcs in the block only", only_block)):
        if items:
            print(f"FAIL {corner}: {len(items)} {label}: {'; '.join(items[:5])}")
            failures.append(f"{corner} {label}")
    if compared == 0:
        print(f"FAIL {corner}: no arc compared")
        failures.append(f"{corner} empty")

for kind in ("setup", "hold", "clock_to_output"):
    gaps = [gap for gap in ocv if gap[2].split()[1] == kind]
    if gaps:
        largest = max(gaps)
        print(f"derates left out of the {kind} arcs: up to {largest[0]:.1f} ps ({largest[1]} {largest[2]})")
if spread:
    largest = max(spread)
    print(f"clock to output, late less early: up to {largest[0]:.1f} ps ({largest[1]} {largest[2]})")
if failures:
    print(f"VIEWS FAIL ({len(failures)})")
    sys.exit(1)
print(f"VIEWS PASS ({', '.join(entry.partition('=')[0] for entry in args.corners)})")
