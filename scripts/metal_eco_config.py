#!/usr/bin/env python3
"""Scratch sign-off configuration for a metal-only ECO, made from the block's own.

python3 scripts/metal_eco_config.py BASE.toml START.odb PATCHED.odb PATCHED.gds OUT.toml

[files] odb and gds point at the patched layout, and [frozen] holds the base layers, ports, pins
and clock tree to the start database.
"""
import re
import sys

base, start, patched, gds, target = sys.argv[1:6]
text = open(base).read()

for key, value in (("odb", patched), ("gds", gds)):
    text, count = re.subn(rf'^{key} = ".*"$', f'{key} = "{value}"', text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"metal_eco_config: FAIL no {key} line under [files] in {base}")
if re.search(r"^\[frozen\]", text, re.M):
    sys.exit(f"metal_eco_config: FAIL {base} has a [frozen] table already")

text = text.replace("include = ", 'name = "sounding_correlator_eco_trial"\ninclude = ', 1)
text += f"""
# Metal-only ECO: the cells, ports, pins and clock tree of the start database stay as they are.
[frozen]
start = "{start}"
keep = ["base_layers", "ports", "pins", "clock_tree"]
"""
open(target, "w").write(text)
print(f"metal_eco_config: {target}")
