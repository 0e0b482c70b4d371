#!/usr/bin/env python3
"""Wire parasitics of the flow's estimates against the extraction of the routed design.

python3 scripts/wire_correlation.py STAGE_PREFIX ROUTED_PREFIX ROUTED.spef WIRES.tsv TIMING.tsv

The prefixes name the tables of flow/wire_correlation.tcl: for the global-route stage its estimates
as SPEF, global route's segments, nets, setup slacks and the flow's RC values; for the routed design
its nets and setup slacks, and its wires by layer from scripts/wire_lengths.py. WIRES.tsv gets the
comparison by layer, by cut layer and by net class, TIMING.tsv setup at SS by endpoint class and
data slew, global route against the routed design. The script stops with an error on a missing
file, a line it cannot read, or tables that share no net.
"""
import collections
import io
import math
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
HEADER = re.compile(r"^\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|T_UNIT|L_UNIT)\b")


def fail(message):
    sys.exit(f"wire_correlation: {message}")


def plain(name):
    return name.replace("\\", "")


def lines_of(path):
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot open {path}: {error}")
    with handle:
        yield from enumerate(handle, 1)


def read_spef(path):
    """Per net: total, ground and coupling capacitance in fF, resistance summed over resistors in ohm."""
    nets = {}
    names = {}
    cap_unit = res_unit = None
    section = net = None
    for number, line in lines_of(path):
        fields = line.split()
        if not fields or fields[0].startswith("//"):
            continue
        word = fields[0]
        try:
            if word == "*C_UNIT":
                cap_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif word == "*R_UNIT":
                res_unit = float(fields[1]) * UNITS[fields[2].upper()]
            elif word in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = word
            elif word == "*D_NET":
                net = nets[plain(names.get(fields[1], fields[1]))] = [float(fields[2]) * cap_unit, 0.0, 0.0, 0.0]
                section = None
            elif word == "*END":
                section = net = None
            elif HEADER.match(line):
                pass
            elif section == "*NAME_MAP" and word.startswith("*") and len(fields) == 2:
                names[word] = fields[1]
            elif section == "*PORTS" and len(fields) >= 2:
                pass
            elif section == "*CONN" and word in ("*I", "*P") and len(fields) >= 3:
                pass
            elif section == "*CAP" and net is not None and len(fields) == 3:
                net[1] += float(fields[2]) * cap_unit
            elif section == "*CAP" and net is not None and len(fields) == 4:
                net[2] += float(fields[3]) * cap_unit
            elif section == "*RES" and net is not None and len(fields) == 4:
                net[3] += float(fields[3]) * res_unit
            else:
                raise ValueError
        except (ValueError, KeyError, IndexError, TypeError):
            fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
    if not nets:
        fail(f"{path} has no net")
    return nets


def read_table(path, columns):
    rows = []
    for number, line in lines_of(path):
        fields = line.rstrip("\n").split("\t")
        if number == 1:
            if fields != columns:
                fail(f"{path} has the columns {fields}")
            continue
        if len(fields) != len(columns):
            fail(f"{path} line {number} cannot be read: {line.strip()[:120]}")
        rows.append(fields)
    if not rows:
        fail(f"{path} has no row")
    return rows


def read_segments(path, scale):
    """global route's segments: per net, length by layer in um and vias by cut layer"""
    nets = {}
    net = None
    point = re.compile(r"^(-?\d+) (-?\d+) M(\d+) (-?\d+) (-?\d+) M(\d+)$")
    for number, line in lines_of(path):
        text = line.strip()
        found = point.match(text)
        if found and net is not None:
            x1, y1, layer1, x2, y2, layer2 = map(int, found.groups())
            if layer1 == layer2 and 1 <= layer1 <= len(LAYERS):
                net[1][layer1 - 1] += (abs(x2 - x1) + abs(y2 - y1)) / scale
            elif layer1 != layer2 and (x1, y1) == (x2, y2) and max(layer1, layer2) <= len(LAYERS):
                for cut in range(min(layer1, layer2), max(layer1, layer2)):
                    net[0][cut - 1] += 1
            else:
                fail(f"{path} line {number} is neither wire nor via: {text}")
        elif text == "(" and net is not None:
            pass
        elif text == ")":
            net = None
        elif text and " " not in text and net is None:
            net = nets[plain(text)] = ([0] * len(CUTS), [0.0] * len(LAYERS))
        else:
            fail(f"{path} line {number} cannot be read: {text[:120]}")
    if not nets:
        fail(f"{path} has no net")
    return nets


def read_wires(path):
    nets = {}
    columns = ["net", "pins"] + CUTS + LAYERS
    for row in read_table(path, columns):
        try:
            nets[row[0]] = ([int(value) for value in row[2:2 + len(CUTS)]],
                            [float(value) for value in row[2 + len(CUTS):]])
        except ValueError:
            fail(f"{path}: the row of {row[0]} cannot be read")
    return nets


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))] if ordered else math.nan


def ratio(top, bottom):
    return f"{top / bottom:.3f}" if bottom else "-"


def fit(matrix, target):
    """least squares without intercept over the columns that are used; R2 of the fit"""
    matrix = numpy.array(matrix)
    target = numpy.array(target)
    used = [index for index in range(matrix.shape[1]) if matrix[:, index].sum() > 0]
    solution, _, _, _ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    values = [0.0] * matrix.shape[1]
    for index, value in zip(used, solution):
        values[index] = float(value)
    residual = target - matrix[:, used] @ solution
    explained = 1.0 - float(residual @ residual) / float(((target - target.mean()) ** 2).sum())
    return values, explained


def net_classes(kind, loads, length):
    classes = ["all", kind]
    if kind == "data":
        classes.append("data, 1 load" if loads <= 1 else "data, 2 to 4 loads" if loads <= 4 else "data, 5 loads and more")
        classes.append("data, under 10 um" if length < 10 else "data, 10 to 50 um" if length < 50 else "data, 50 um and over")
    return classes


CLASS_ORDER = ["all", "clock trunk", "clock leaf", "data", "data, 1 load", "data, 2 to 4 loads", "data, 5 loads and more",
               "data, under 10 um", "data, 10 to 50 um", "data, 50 um and over"]


def wire_tables(stage, routed, routed_spef, out):
    extracted = read_spef(routed_spef)
    global_routing = read_spef(f"{stage}.spef")
    placement = read_spef(f"{stage}.placement.spef")
    flow_rc = {row[0]: (float(row[1]), float(row[2]))
               for row in read_table(f"{stage}.rc.tsv", ["layer", "ohm_per_um", "ff_per_um"])}
    for name in LAYERS + CUTS + ["signal", "clock", "dbu_per_um"]:
        if name not in flow_rc:
            fail(f"{stage}.rc.tsv has no row for {name}")
    segments = read_segments(f"{stage}.segments", flow_rc["dbu_per_um"][0])
    wires = read_wires(f"{routed}.wires.tsv")
    routed_pins = {row[0]: row[1] for row in read_table(f"{routed}.wires.tsv", ["net", "pins"] + CUTS + LAYERS)}
    columns = ["net", "kind", "loads", "slew_ps"]
    stage_nets = {row[0]: row for row in read_table(f"{stage}.nets.tsv", columns)}
    routed_nets = {row[0]: row for row in read_table(f"{routed}.nets.tsv", columns)}

    # nets that every table holds, routed by both routers
    common = [name for name in routed_nets
              if name in extracted and name in global_routing and name in placement and name in segments
              and name in wires and name in stage_nets and sum(wires[name][1]) > 0 and sum(segments[name][1]) > 0]
    if not common:
        fail("the tables share no routed net")
    flow_cap = [flow_rc[layer][1] for layer in LAYERS]
    flow_res = [flow_rc[layer][0] for layer in LAYERS]
    cut_res = [flow_rc[cut][0] for cut in CUTS]

    def dot(values, weights):
        return sum(value * weight for value, weight in zip(values, weights))

    # Fits leave out the clock trunk: its upper levels carry the tree builder's non-default rule,
    # which no layer value can follow. Routed resistance is fitted less the vias, at the kit's ohms a cut.
    fitted = [name for name in common if routed_nets[name][1] != "clock trunk"]
    cap_fit, cap_explained = fit([wires[name][1] for name in fitted], [extracted[name][0] for name in fitted])
    res_fit, res_explained = fit([wires[name][1] for name in fitted],
                                 [extracted[name][3] - dot(wires[name][0], cut_res) for name in fitted])

    # Global route's estimate adds a wire from each pin to its gcell's centre, on M2 for the cells'
    # M1 pins, with a via of its own; the routed design has neither. Fitted on global route's own
    # lengths, M2 takes that wire too, and resistance takes the vias that global route leaves out.
    # Resistance is fitted on nets of 10 um and more, because that of a shorter net sits in its
    # pins' vias and does not change a delay.
    pin_wire = {name: (global_routing[name][0] - dot(segments[name][1], flow_cap)) / flow_cap[1] for name in common}
    pin_res = {name: global_routing[name][3] - dot(segments[name][1], flow_res) - dot(segments[name][0], cut_res)
               - pin_wire[name] * flow_res[1] for name in common}
    geometry = {}
    for name in fitted:
        lengths = list(segments[name][1])
        lengths[1] += pin_wire[name]
        geometry[name] = lengths
    longer = [name for name in fitted if sum(wires[name][1]) >= 10]
    grt_cap, grt_cap_explained = fit([geometry[name] for name in fitted], [extracted[name][0] for name in fitted])
    grt_res, grt_res_explained = fit([geometry[name] for name in longer],
                                     [extracted[name][3] - dot(segments[name][0], cut_res) - pin_res[name] for name in longer])

    single = collections.defaultdict(list)
    for name in fitted:
        total = sum(wires[name][1])
        for layer, length in zip(LAYERS, wires[name][1]):
            if length >= 10 and length >= 0.9 * total:
                single[layer].append(extracted[name][0] / total)

    pins = sum(int(routed_pins[name]) for name in common)
    out.write(f"# {len(common)} nets routed at global route and in the routed design and in every table "
              f"({len(routed_nets)} nets routed, {len(stage_nets)} at global route); fits over {len(fitted)} of them, "
              f"resistance on global route over the {len(longer)} of 10 um and more\n")
    out.write(f"# least squares R2: on routed length, capacitance {cap_explained:.3f} and resistance less the vias "
              f"{res_explained:.3f}; on global route's length, capacitance {grt_cap_explained:.3f} and resistance "
              f"{grt_res_explained:.3f}\n")
    out.write(f"# global route's pin wires: {sum(pin_wire.values()):.0f} um and {sum(pin_res.values()) / 1e3:.0f} kohm "
              f"on {pins} pins, {sum(pin_wire.values()) / pins:.3f} um and {sum(pin_res.values()) / pins:.1f} ohm a pin\n")
    coupled = sum(1 for name in common if abs(extracted[name][0] - extracted[name][1] - extracted[name][2]) > 0.01 * extracted[name][0] + 1e-3)
    out.write(f"# nets whose extracted total differs from ground plus coupling by over 1%: {coupled}\n")
    out.write("layer\tflow_ohm_per_um\trouted_fit_ohm_per_um\tglobal_route_fit_ohm_per_um\tflow_ff_per_um\t"
              "routed_fit_ff_per_um\tglobal_route_fit_ff_per_um\tflow_to_global_route_fit_c\tsingle_layer_nets\t"
              "single_layer_median_ff_per_um\tglobal_route_um\trouted_um\tglobal_to_routed\n")
    guide_sum = [sum(segments[name][1][index] for name in common) for index in range(len(LAYERS))]
    routed_sum = [sum(wires[name][1][index] for name in common) for index in range(len(LAYERS))]
    for index, layer in enumerate(LAYERS):
        median = f"{quantile(single[layer], 0.5):.4f}" if single[layer] else "-"
        out.write(f"{layer}\t{flow_res[index]:.2f}\t{res_fit[index]:.2f}\t{grt_res[index]:.2f}\t{flow_cap[index]:.4f}\t"
                  f"{cap_fit[index]:.4f}\t{grt_cap[index]:.4f}\t{ratio(flow_cap[index], grt_cap[index])}\t"
                  f"{len(single[layer])}\t{median}\t{guide_sum[index]:.0f}\t{routed_sum[index]:.0f}\t"
                  f"{ratio(guide_sum[index], routed_sum[index])}\n")
    out.write(f"all\t-\t-\t-\t-\t-\t-\t-\t-\t-\t{sum(guide_sum):.0f}\t{sum(routed_sum):.0f}\t"
              f"{ratio(sum(guide_sum), sum(routed_sum))}\n")

    # The placement estimate gives clock wire values to the trunk alone, and signal values to every
    # other net, with a resistor for each pin's vias. Its length is its capacitance at the flow's
    # value. Matched: the extraction's capacitance over that length, and its resistance less those
    # resistors over the nets of 10 um and more.
    out.write("\nwire\tnets\tplacement_um\trouted_um\tflow_ohm_per_um\tmatched_ohm_per_um\tflow_ff_per_um\tmatched_ff_per_um\n")
    for wire, kinds in (("signal", ("data", "clock leaf")), ("clock", ("clock trunk",))):
        names = [name for name in common if routed_nets[name][1] in kinds]
        if not names:
            continue
        res, cap = flow_rc[wire]
        steiner = {name: placement[name][0] / cap for name in names}
        long_names = [name for name in names if sum(wires[name][1]) >= 10]
        matched_res = (sum(extracted[name][3] - (placement[name][3] - steiner[name] * res) for name in long_names)
                       / sum(steiner[name] for name in long_names)) if long_names else math.nan
        out.write(f"{wire}\t{len(names)}\t{sum(steiner.values()):.0f}\t{sum(sum(wires[name][1]) for name in names):.0f}\t"
                  f"{res:.2f}\t{matched_res:.2f}\t{cap:.4f}\t"
                  f"{sum(extracted[name][0] for name in names) / sum(steiner.values()):.4f}\n")

    out.write("\ncut\tohm_per_cut\tglobal_route_vias\trouted_vias\tglobal_to_routed\n")
    for index, cut in enumerate(CUTS):
        guide = sum(segments[name][0][index] for name in common)
        routed_count = sum(wires[name][0][index] for name in common)
        out.write(f"{cut}\t{cut_res[index]:.1f}\t{guide}\t{routed_count}\t{ratio(guide, routed_count)}\n")

    # by class: lengths, capacitance and resistance, with global route's estimate taken apart
    classes = collections.defaultdict(list)
    for name in common:
        for kind in net_classes(routed_nets[name][1], int(routed_nets[name][2]), sum(wires[name][1])):
            classes[kind].append(name)
    out.write("\nclass\tnets\trouted_um\tglobal_route_um\tglobal_to_routed\textracted_ff\tcoupling_share\t"
              "grt_ff\tgrt_to_extracted\tgrt_net_p10\tgrt_net_median\tgrt_net_p90\tgrt_wire_ff\tgrt_pin_ff\t"
              "routed_at_flow_ff\tflow_to_extracted_c\tplacement_ff\tplacement_to_extracted\t"
              "extracted_ohm\trouted_via_ohm\tgrt_ohm\tgrt_via_ohm\tgrt_to_extracted_r\tplacement_ohm\tplacement_to_extracted_r\n")
    for kind in CLASS_ORDER:
        names = classes.get(kind)
        if not names:
            continue
        routed_um = sum(sum(wires[name][1]) for name in names)
        guide_um = sum(sum(segments[name][1]) for name in names)
        cap = sum(extracted[name][0] for name in names)
        coupling = sum(extracted[name][2] for name in names)
        grt_cap = sum(global_routing[name][0] for name in names)
        grt_wire = sum(dot(segments[name][1], flow_cap) for name in names)
        routed_flow = sum(dot(wires[name][1], flow_cap) for name in names)
        place_cap = sum(placement[name][0] for name in names)
        res = sum(extracted[name][3] for name in names)
        via_res = sum(dot(wires[name][0], cut_res) for name in names)
        grt_res = sum(global_routing[name][3] for name in names)
        grt_via = sum(dot(segments[name][0], cut_res) for name in names)
        place_res = sum(placement[name][3] for name in names)
        per_net = [global_routing[name][0] / extracted[name][0] for name in names if extracted[name][0] > 0]
        out.write(f"{kind}\t{len(names)}\t{routed_um:.0f}\t{guide_um:.0f}\t{ratio(guide_um, routed_um)}\t{cap:.0f}\t"
                  f"{ratio(coupling, cap)}\t{grt_cap:.0f}\t{ratio(grt_cap, cap)}\t{quantile(per_net, 0.1):.3f}\t"
                  f"{quantile(per_net, 0.5):.3f}\t{quantile(per_net, 0.9):.3f}\t{grt_wire:.0f}\t{grt_cap - grt_wire:.0f}\t"
                  f"{routed_flow:.0f}\t{ratio(routed_flow, cap)}\t{place_cap:.0f}\t{ratio(place_cap, cap)}\t"
                  f"{res:.0f}\t{via_res:.0f}\t{grt_res:.0f}\t{grt_via:.0f}\t{ratio(grt_res, res)}\t"
                  f"{place_res:.0f}\t{ratio(place_res, res)}\n")
    return common, stage_nets, routed_nets


def timing_tables(stage, routed, common, stage_nets, routed_nets, out):
    columns = ["pin", "class", "slack_ps"]
    try:
        stage_setup = {row[0]: (row[1], float(row[2])) for row in read_table(f"{stage}.setup.tsv", columns)}
        routed_setup = {row[0]: (row[1], float(row[2])) for row in read_table(f"{routed}.setup.tsv", columns)}
    except ValueError:
        fail("a setup table holds a slack that is not a number")
    pins = sorted(set(stage_setup) & set(routed_setup))
    if not pins:
        fail("the setup tables share no endpoint")
    out.write(f"# setup at SS: {len(pins)} endpoints in both tables ({len(stage_setup)} at global route, {len(routed_setup)} routed)\n")
    out.write("window_ps\tclass\tendpoints\tworst_grt_ps\tworst_routed_ps\tchange_worst_ps\tchange_p1_ps\t"
              "change_p5_ps\tchange_median_ps\tchange_p95_ps\tchange_p99_ps\n")
    for low, high in [(-math.inf, math.inf), (-math.inf, 60.0)]:
        groups = collections.defaultdict(list)
        for pin in pins:
            kind, slack = stage_setup[pin]
            if low <= slack < high:
                groups[kind].append((routed_setup[pin][1] - slack, slack, routed_setup[pin][1]))
        window = "all" if high == math.inf else f"under {high:g}"
        for kind in sorted(groups):
            changes = [change for change, _, _ in groups[kind]]
            out.write(f"{window}\t{kind}\t{len(changes)}\t{min(s for _, s, _ in groups[kind]):.1f}\t"
                      f"{min(r for _, _, r in groups[kind]):.1f}\t{min(changes):.1f}\t{quantile(changes, 0.01):.1f}\t"
                      f"{quantile(changes, 0.05):.1f}\t{quantile(changes, 0.5):.1f}\t{quantile(changes, 0.95):.1f}\t"
                      f"{quantile(changes, 0.99):.1f}\n")

    # data slew at SS, the worst load of each data net
    slews = []
    for name in common:
        if routed_nets[name][1] != "data":
            continue
        try:
            before, after = float(stage_nets[name][3]), float(routed_nets[name][3])
        except ValueError:
            fail(f"the slew of {name} is not a number")
        if before > 0 and after > 0:
            slews.append((after / before, before, after))
    if not slews:
        fail("no data net has a slew in both tables")
    out.write(f"\n# data slew at SS: {len(slews)} data nets, the worst load of each; ratio = routed / global route\n")
    out.write("nets\tgrt_slew_ps\tnets_in_band\tmax_grt_ps\tmax_routed_ps\tratio_p1\tratio_p10\tratio_median\t"
              "ratio_p90\tratio_p99\tratio_max\n")
    for low, high in [(0, math.inf), (50, 100), (100, 200), (200, math.inf)]:
        band = [item for item in slews if low <= item[1] < high]
        if not band:
            continue
        ratios = [value for value, _, _ in band]
        label = "all" if low == 0 else f"{low} and over" if high == math.inf else f"{low} to {high}"
        out.write(f"data\t{label}\t{len(band)}\t{max(b for _, b, _ in band):.1f}\t{max(a for _, _, a in band):.1f}\t"
                  f"{quantile(ratios, 0.01):.3f}\t{quantile(ratios, 0.1):.3f}\t{quantile(ratios, 0.5):.3f}\t"
                  f"{quantile(ratios, 0.9):.3f}\t{quantile(ratios, 0.99):.3f}\t{max(ratios):.3f}\n")


def main():
    if len(sys.argv) != 6:
        fail("usage: wire_correlation.py STAGE_PREFIX ROUTED_PREFIX ROUTED.spef WIRES.tsv TIMING.tsv")
    stage, routed, routed_spef, wires_path, timing_path = sys.argv[1:]
    wires = io.StringIO()
    timing = io.StringIO()
    common, stage_nets, routed_nets = wire_tables(stage, routed, routed_spef, wires)
    timing_tables(stage, routed, common, stage_nets, routed_nets, timing)
    for path, text in ((wires_path, wires), (timing_path, timing)):
        with open(path, "w") as handle:
            handle.write(text.getvalue())
        sys.stdout.write(text.getvalue())


if __name__ == "__main__":
    main()
