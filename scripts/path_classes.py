#!/usr/bin/env python3
"""Setup paths by class, from flow/path_classes.tcl: the register or port name with its bit
indices dropped, start to end, with the worst slack and the count under a limit.

    path_classes.py PATHS_TSV [--under PS] [--top N]
"""
import argparse
import collections
import pathlib
import re
import sys


def register(pin):
    """u_a.g_mac[3].u_b.x[4][7]$_DFF_P_/CLK -> u_a.g_mac[*].u_b.x"""
    name = pin.replace("\\", "").rsplit("/", 1)[0] if "/" in pin else pin.replace("\\", "")
    name = name.split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("paths")
    parser.add_argument("--under", type=float, default=10.0)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    lines = pathlib.Path(args.paths).read_text().splitlines()
    if not lines or lines[0] != "start\tend\tslack_ps":
        sys.exit(f"path_classes: {args.paths} has no header")
    classes = collections.defaultdict(list)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"path_classes: {args.paths} line {number} cannot be read")
        classes[(register(fields[0]), register(fields[1]))].append(float(fields[2]))
    if not classes:
        sys.exit(f"path_classes: {args.paths} holds no path")

    ranked = sorted(classes.items(), key=lambda item: min(item[1]))
    print(f"endpoints {len(lines) - 1}, under {args.under:g} ps: {sum(s < args.under for v in classes.values() for s in v)}")
    print(f"{'worst_ps':>9} {'under':>6} {'paths':>6}  start -> end")
    for (start, end), slacks in ranked[:args.top]:
        under = sum(slack < args.under for slack in slacks)
        print(f"{min(slacks):9.1f} {under:6d} {len(slacks):6d}  {start} -> {end}")


if __name__ == "__main__":
    main()
