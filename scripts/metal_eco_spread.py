#!/usr/bin/env python3
"""Slack spread of a metal-only ECO on the endpoints that it did not touch.

python3 scripts/metal_eco_spread.py FOLDER

FOLDER holds the per-endpoint tables of flow/metal_eco_slack.tcl (slack_{before,after}_{ss,ff}.tsv),
cone_endpoints.txt (the endpoints in the fan-out of the changed nets, left out) and the logs of the
router and of sign-off. It writes slack_spread.tsv, endpoint by endpoint, and summary.txt. It stops
with an error when a table is missing or empty, has a row it cannot read, or when an untouched
endpoint is timed on one side only.
"""
import json
import pathlib
import re
import statistics
import sys

from slack_table import read_slack_table

folder = pathlib.Path(sys.argv[1])


def fail(message):
    sys.exit(f"metal_eco_spread: FAIL {message}")


def read(name):
    return read_slack_table(folder / name, fail)


cone_list = folder / "cone_endpoints.txt"
if not cone_list.exists():
    fail(f"{cone_list} is missing")
cone = {line.replace("\\", "") for line in cone_list.read_text().split()}
checks = {"setup_ss": ("slack_before_ss.tsv", "slack_after_ss.tsv"),
          "hold_ff": ("slack_before_ff.tsv", "slack_after_ff.tsv")}
rows = {}
summary = []
for check, (before_name, after_name) in checks.items():
    before, after = read(before_name), read(after_name)
    one_side = sorted(pin for pin in set(before) ^ set(after) if pin not in cone)
    if one_side:
        fail(f"{check}: {len(one_side)} untouched endpoints on one side only, first {one_side[0]}")
    deltas = []
    untimed = 0
    for pin in sorted(set(before) | set(after)):
        old, new = before.get(pin), after.get(pin)
        row = rows.setdefault(pin, {"touched": "yes" if pin in cone else "no"})
        row[check] = (old, new)
        if pin in cone:
            continue
        if old is None or new is None:
            if (old is None) != (new is None):
                fail(f"{check}: {pin} is timed on one side only")
            untimed += 1
            continue
        deltas.append((round(new - old, 2), pin, old, new))
    if not deltas:
        fail(f"{check}: no untouched endpoint to compare")
    deltas.sort()
    worst_drop = deltas[0]
    best_gain = deltas[-1]
    sizes = sorted(abs(delta) for delta, *_ in deltas)
    moved = sum(1 for size in sizes if size > 0.005)
    touched = [pin for pin in before if pin in cone]
    summary += [
        f"{check}: {len(deltas)} untouched endpoints compared, {len(touched)} in the fan-out of the changed nets left out, {untimed} untimed",
        f"  largest loss {worst_drop[0]:+.2f} ps at {worst_drop[1]} ({worst_drop[2]:.2f} -> {worst_drop[3]:.2f})",
        f"  largest gain {best_gain[0]:+.2f} ps at {best_gain[1]} ({best_gain[2]:.2f} -> {best_gain[3]:.2f})",
        f"  endpoints changed: {moved}; |change| median {statistics.median(sizes):.2f}, "
        f"99th percentile {sizes[int(0.99 * (len(sizes) - 1))]:.2f}, largest {sizes[-1]:.2f} ps",
        f"  worst untouched slack {min(old for _, _, old, _ in deltas):.2f} -> {min(new for *_, new in deltas):.2f} ps",
        f"  worst slack with the fan-out {min(value for value in before.values() if value is not None):.2f} -> "
        f"{min(value for value in after.values() if value is not None):.2f} ps",
    ]


def figure(pair, index):
    value = pair[index] if pair else None
    return "" if value is None else f"{value:.2f}"


with open(folder / "slack_spread.tsv", "w") as handle:
    handle.write("endpoint\tin_fanout\tsetup_ss_before_ps\tsetup_ss_after_ps\tsetup_ss_change_ps"
                 "\thold_ff_before_ps\thold_ff_after_ps\thold_ff_change_ps\n")
    for pin, row in sorted(rows.items()):
        fields = [pin, row["touched"]]
        for check in checks:
            pair = row.get(check)
            change = "" if not pair or None in pair else f"{pair[1] - pair[0]:+.2f}"
            fields += [figure(pair, 0), figure(pair, 1), change]
        handle.write("\t".join(fields) + "\n")

# router and sign-off
route_log = folder / "logs" / "route.log"
if not route_log.exists():
    fail(f"{route_log} is missing")
route_text = route_log.read_text()
timings = re.findall(r"^metal eco: (.*)$", route_text, re.M)
stops = sorted(set(re.findall(r"\[ERROR (\w+-\d+)\]", route_text)))
summary += ["router: " + "; ".join(timings), "router stops: " + (", ".join(stops) if stops else "none")]
report = folder / "signoff" / "report.json"
if not report.exists():
    fail(f"{report} is missing")
verdict = json.loads(report.read_text())
summary.append(f"signoff: {verdict['verdict']} (--only frozen,slack,routing)")
for name, check in sorted(verdict["checks"].items()):
    failed = [item for item in check["items"] if item["status"] != "pass"]
    summary.append(f"  {name}: {check['status']}, {len(check['items']) - len(failed)} of {len(check['items'])} items passed")
    summary += [f"    {item['status']} {item['name']}: {item['text']}" for item in failed]
(folder / "summary.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
