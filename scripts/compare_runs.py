#!/usr/bin/env python3
"""Before-and-after table of two runs, in reStructuredText, for a run record.

python3 scripts/compare_runs.py NAME_A SIGNOFF_A FLOW_A NAME_B SIGNOFF_B FLOW_B

SIGNOFF_* is a sign-off output folder (report.json, timing/func/SS/max_slew.rpt), FLOW_* a flow build folder whose reports/ holds
clock_9_final_{ss,tt,ff}.txt (make clock-report STAGE=9_final) and power_groups_9_final.tsv
(make power-groups STAGE=9_final POWER_TABLE=<sign-off's power/instances.tsv>). Every figure that the
table names must be found in both runs, or the script stops with an error.
"""
import json
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"compare_runs: {message}")


def load(signoff, flow):
    report = pathlib.Path(signoff) / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    figures = json.loads(report.read_text())["figures"]
    checks = json.loads(report.read_text()).get("checks", {})
    data = dict(figures)
    for name, check in checks.items():
        for key, entry in check.get("figures", {}).items():
            if isinstance(entry, dict) and "value" in entry:
                data.setdefault(f"{name}.{key}", entry["value"])
    slew_report = pathlib.Path(signoff) / "timing" / "func" / "SS" / "max_slew.rpt"
    if not slew_report.is_file():
        fail(f"no {slew_report}")
    for line in slew_report.read_text().splitlines():
        match = re.match(r"\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((MET|VIOLATED)\)", line)
        if match:
            data["data_slew_ps"] = float(match.group(2)) * 1000.0
            break
    else:
        fail(f"no slew line in {slew_report}")
    reports = pathlib.Path(flow) / "reports"
    for corner in ("ss", "tt", "ff"):
        path = reports / f"clock_9_final_{corner}.txt"
        if not path.is_file():
            fail(f"no {path}")
        for line in path.read_text().splitlines():
            match = re.match(r"(\w+) (\w+) registers sinks \d+ insertion_max_ps ([\d.]+) insertion_min_ps ([\d.]+) "
                             r"mean_ps ([\d.]+) skew_ps ([\d.]+)", line)
            if match and match.group(1) == "core_clk":
                data[f"insertion_{corner}"] = float(match.group(3))
                data[f"skew_{corner}"] = float(match.group(6))
        if f"insertion_{corner}" not in data:
            fail(f"no core_clk register line in {path}")
    path = reports / "power_groups_9_final.tsv"
    if not path.is_file():
        fail(f"no {path}")
    section = "groups"
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "group":
            section = "groups"
            continue
        if fields[0] == "hold_sink":
            section = "hold"
            continue
        if section == "groups" and len(fields) >= 7:
            data[f"power:{fields[0]}"] = float(fields[6])
            data[f"cells:{fields[0]}"] = int(fields[1])
            data[f"area:{fields[0]}"] = float(fields[2])
        elif section == "hold" and len(fields) >= 3:
            data[f"hold:{fields[0]}"] = (int(fields[1]), float(fields[2]))
    return data


def main():
    if len(sys.argv) != 7:
        fail("usage: NAME_A SIGNOFF_A FLOW_A NAME_B SIGNOFF_B FLOW_B")
    name_a, name_b = sys.argv[1], sys.argv[4]
    a = load(sys.argv[2], sys.argv[3])
    b = load(sys.argv[5], sys.argv[6])

    rows = []

    def figure(label, key, scale=1.0, digits=1, unit=""):
        if key not in a or key not in b:
            fail(f"figure {key} missing in {name_a if key not in a else name_b}")
        rows.append((label, f"{a[key] * scale:,.{digits}f}{unit}", f"{b[key] * scale:,.{digits}f}{unit}",
                     f"{(b[key] - a[key]) * scale:+,.{digits}f}{unit}"))

    figure("power at TT, whole workload run (mW)", "power_mw", digits=2)
    for group in ("clock tree", "clock pads", "registers", "clock gates", "logic", "repair buffers", "hold cells",
                  "port buffers"):
        figure(f"  {group} (mW)", f"power:{group}", digits=2)
    figure("  spare cells (mW)", "power:spare cells", digits=3)
    figure("  SRAM estimates (mW)", "macro_power_mw", digits=2)
    figure("cell area (um2)", "cell_area_um2")
    figure("  clock tree and pads (um2)", "area:clock tree")
    figure("  hold cells (um2)", "area:hold cells")
    figure("  repair buffers (um2)", "area:repair buffers")
    figure("  spare cells (um2)", "area:spare cells")
    figure("placed cells", "placed_cells", digits=0)
    figure("  hold cells", "cells:hold cells", digits=0)
    figure("  clock tree buffers", "cells:clock tree", digits=0)
    figure("  clock pads", "cells:clock pads", digits=0)
    figure("  repair buffers", "cells:repair buffers", digits=0)
    figure("  spare cells", "cells:spare cells", digits=0)
    figure("utilization of the core (%)", "utilisation_pct", digits=2)
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            figure(f"setup, {mode}, {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", scale=1000.0)
            figure(f"hold, {mode}, {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", scale=1000.0)
    for corner in ("ss", "tt", "ff"):
        figure(f"insertion at {corner.upper()}, registers, max (ps)", f"insertion_{corner}")
        figure(f"skew at {corner.upper()}, registers (ps)", f"skew_{corner}")
    figure("port skew (ps)", "port_skew_ns", scale=1000.0)
    figure("clock slew at TT (ps)", "clock_slew_ps")
    figure("data slew at SS, func (ps)", "data_slew_ps")
    figure("IR drop, worst rail (%)", "ir_drop_pct", digits=2)
    figure("workload run (ns)", "workload_ns", digits=0)

    sinks = sorted({key for key in list(a) + list(b) if key.startswith("hold:")})
    for key in sinks:
        count_a, area_a = a.get(key, (0, 0.0))
        count_b, area_b = b.get(key, (0, 0.0))
        rows.append((f"hold cells ending at {key[5:]} (count, um2)", f"{count_a:,}, {area_a:.1f}",
                     f"{count_b:,}, {area_b:.1f}", f"{count_b - count_a:+,}, {area_b - area_a:+.1f}"))

    print(f".. Generated by scripts/compare_runs.py from the sign-off reports and flow reports of runs {name_a} and {name_b}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for label, first, second, change in [("figure", f"run {name_a}", f"run {name_b}", "change")] + rows:
        print(f"   * - {label.strip()}" if not label.startswith("  ") else f"   * - \u2003{label.strip()}")
        print(f"     - {first}")
        print(f"     - {second}")
        print(f"     - {change}")


if __name__ == "__main__":
    main()
