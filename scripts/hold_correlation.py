#!/usr/bin/env python3
"""Hold correlation by path class between a flow stage and the routed design.

python3 scripts/hold_correlation.py STAGE.tsv ROUTED.tsv [--window LOW HIGH]...

Both tables come from flow/hold_slacks.tcl (pin, class, slack in ps, at FF). For the endpoints whose
stage slack lies in each window (default 24 to 30 and 30 to 40 ps, the endpoints that the stage's
repair left nearest its margin), the report gives, by class, the change from the stage to the routed
design: the worst, the 1st and 5th percentiles and the median, and the worst routed slack. It stops
with an error when a table is empty, has a row it cannot read, or when the two share no endpoint.
"""
import argparse
import collections
import csv
import sys


def read(path):
    table = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["pin", "class", "slack_ps"]:
            sys.exit(f"hold_correlation: {path} has the columns {reader.fieldnames}")
        for line, row in enumerate(reader, 2):
            try:
                table[row["pin"]] = (row["class"], float(row["slack_ps"]))
            except (TypeError, ValueError):
                sys.exit(f"hold_correlation: {path} line {line} cannot be read: {row}")
    if not table:
        sys.exit(f"hold_correlation: {path} has no endpoint")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("routed")
    parser.add_argument("--window", nargs=2, type=float, action="append")
    args = parser.parse_args()
    windows = args.window or [[24.0, 30.0], [30.0, 40.0]]

    stage = read(args.stage)
    routed = read(args.routed)
    common = set(stage) & set(routed)
    if not common:
        sys.exit("hold_correlation: the two tables share no endpoint")
    print(f"# {len(common)} endpoints in both tables ({len(stage)} at the stage, {len(routed)} routed)")
    print("window_ps\tclass\tendpoints\tworst_ps\tp1_ps\tp5_ps\tmedian_ps\tworst_routed_ps")
    for low, high in windows:
        classes = collections.defaultdict(list)
        for pin in sorted(common):
            kind, slack = stage[pin]
            if low <= slack < high:
                classes[kind].append((routed[pin][1] - slack, routed[pin][1]))
        for kind in sorted(classes):
            changes = sorted(change for change, _ in classes[kind])
            count = len(changes)
            worst_routed = min(value for _, value in classes[kind])
            print(f"{low:g}-{high:g}\t{kind}\t{count}\t{changes[0]:.1f}\t{changes[count // 100]:.1f}\t"
                  f"{changes[count // 20]:.1f}\t{changes[count // 2]:.1f}\t{worst_routed:.1f}")


if __name__ == "__main__":
    main()
