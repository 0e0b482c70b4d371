#!/usr/bin/env python3
"""Boundary timing of two sets of the block's Liberty views, by corner, for the integration notes.

python3 scripts/compare_views.py OLD_DIR NEW_DIR

Each folder holds sounding_correlator_{ss,tt,ff}.lib as flow/views_model.tcl writes them. For each
corner and clock, the table gives the range over the output pins of the clock-to-output delay
(the larger of cell_rise and cell_fall at the second load index, 2.88 fF) and the range over the
input pins of the setup and hold constraints (the larger of rise and fall), in ps, for both sets.
It stops with an error when a file is missing or when a set has no arc of a kind.
"""
import collections
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"compare_views: {message}")


def arcs(path):
    if not path.is_file():
        fail(f"no {path}")
    text = path.read_text()
    found = collections.defaultdict(list)
    for pin in re.finditer(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = pin.group(1), pin.group(2)
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            arc = timing.group(1)
            clock = re.search(r'related_pin : "([^"]+)"', arc)
            kind = re.search(r"timing_type : (\w+)", arc)
            if not clock or not kind:
                continue
            clock, kind = clock.group(1), kind.group(1)
            if kind == "rising_edge":
                values = []
                for table in ("cell_rise", "cell_fall"):
                    match = re.search(table + r'\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)', arc)
                    if match:
                        values.append(float(match.group(1).split(",")[1]))
                if values:
                    found[(clock, "clock to output")].append((max(values), name))
            elif kind in ("setup_rising", "hold_rising"):
                values = [float(v) for v in re.findall(r'_constraint\(scalar\) \{\s*values\("([-\d.]+)"\)', arc)]
                if values:
                    found[(clock, kind.split("_")[0])].append((max(values), name))
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: OLD_DIR NEW_DIR")
    old_dir, new_dir = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    print("corner\tclock\tarc\told_min_ps\told_max_ps\tnew_min_ps\tnew_max_ps\tmax_change_ps")
    for corner in ("ss", "tt", "ff"):
        old = arcs(old_dir / f"sounding_correlator_{corner}.lib")
        new = arcs(new_dir / f"sounding_correlator_{corner}.lib")
        for key in sorted(set(old) | set(new)):
            if not old.get(key) or not new.get(key):
                fail(f"{corner} {key}: no arc in {'the old' if not old.get(key) else 'the new'} set")
            old_values = [value for value, _ in old[key]]
            new_values = [value for value, _ in new[key]]
            print(f"{corner.upper()}\t{key[0]}\t{key[1]}\t{min(old_values):.1f}\t{max(old_values):.1f}\t"
                  f"{min(new_values):.1f}\t{max(new_values):.1f}\t{max(new_values) - max(old_values):+.1f}")


if __name__ == "__main__":
    main()
