#!/usr/bin/env python3
"""Slack spread of the revision 2 ECO, endpoint by endpoint, fan-out of the changed nets included.

python3 scripts/eco_rev2_spread.py FOLDER

FOLDER holds slack_{before,after}_{ss,ff}.tsv (flow/metal_eco_slack.tcl) and cone_endpoints.txt
(scripts/eco_rev2.py). Writes spread.tsv and prints a summary by class: the fan-out of the changed
nets, every other endpoint, and the endpoints that only the ECO times (the spare flops' inputs).
"""
import pathlib
import sys

from slack_table import read_slack_table

folder = pathlib.Path(sys.argv[1])
TARGET_PS = 10.0


def fail(message):
    sys.exit(f"eco_rev2_spread: FAIL {message}")


def read(name):
    return read_slack_table(folder / name, fail)


cone_path = folder / "cone_endpoints.txt"
if not cone_path.exists():
    fail(f"{cone_path} is missing")
cone = {line.replace("\\", "") for line in cone_path.read_text().split()}
if not cone:
    fail(f"{cone_path} is empty")

rows = []
summary = []
for check in ("setup_ss", "hold_ff"):
    corner = check.split("_")[1]
    before, after = read(f"slack_before_{corner}.tsv"), read(f"slack_after_{corner}.tsv")
    classes = {"fan-out": [], "other": [], "new": []}
    for pin in sorted(set(before) | set(after)):
        old, new = before.get(pin), after.get(pin)
        if new is None:
            if old is not None:
                fail(f"{check}: {pin} is timed before the ECO and not after it")
            continue
        if old is None:
            classes["new"].append((new, pin, old, new))
        else:
            classes["fan-out" if pin in cone else "other"].append((round(new - old, 2), pin, old, new))
        rows.append((check, pin, "new" if old is None else ("fan-out" if pin in cone else "other"), old, new))
    if not classes["fan-out"] or not classes["other"]:
        fail(f"{check}: an empty class of endpoints")
    for name, entries in classes.items():
        if not entries:
            summary.append(f"{check} {name}: none")
            continue
        worst_after = min(entries, key=lambda entry: entry[3])
        line = f"{check} {name}: {len(entries)} endpoints, worst after {worst_after[3]:.2f} ps at {worst_after[1]}"
        if name != "new":
            drop, rise = min(entries), max(entries)
            line += f", largest loss {drop[0]:+.2f} ps at {drop[1]} ({drop[2]:.2f} to {drop[3]:.2f}), " \
                    f"largest gain {rise[0]:+.2f} ps"
        under = [entry for entry in entries if entry[3] < TARGET_PS]
        line += f", {len(under)} under {TARGET_PS:.0f} ps"
        summary.append(line)

with open(folder / "spread.tsv", "w") as handle:
    handle.write("check\tpin\tclass\tbefore_ps\tafter_ps\n")
    for check, pin, kind, old, new in rows:
        handle.write(f"{check}\t{pin}\t{kind}\t{'' if old is None else f'{old:.2f}'}\t{new:.2f}\n")
(folder / "spread.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
