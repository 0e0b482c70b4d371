#!/usr/bin/env python3
"""Derives an L outline the way the block's was frozen, and writes it as a make file.

The die is the L's bounding box at the block's height-to-width ratio (268.920 / 163.728); the
notch is 40% of the width by 35% of the height at the south-east corner; die, core inset and
notch corner lie on the site (0.054 um) and row (0.270 um) grid; and the box is the one on that
grid whose L gives the synthesized cells and macros the starting utilization nearest the target.

    derive_outline.py OUTLINE_TXT OUT_MK [--utilization 0.53] [--source TEXT]

OUTLINE_TXT is the floorplan stage's reports/outline.txt (cell_area_um2 and macro_area_um2 of
the synthesized netlist); a missing figure is an error.
"""
import argparse
import pathlib
import sys

SITE = 0.054
ROW = 0.270
INSET = 1.08
RATIO = 268.920 / 163.728
NOTCH_WIDTH = 0.40
NOTCH_HEIGHT = 0.35


def on_grid(count, pitch):
    return round(2 * INSET + count * pitch, 3)


def outline(width_sites):
    width = on_grid(width_sites, SITE)
    height = on_grid(round((width * RATIO - 2 * INSET) / ROW), ROW)
    notch_x = round(INSET + round(((1 - NOTCH_WIDTH) * width - INSET) / SITE) * SITE, 3)
    notch_y = round(INSET + round((NOTCH_HEIGHT * height - INSET) / ROW) * ROW, 3)
    l_area = width * height - (width - notch_x) * notch_y
    return width, height, notch_x, notch_y, l_area


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("outline_txt")
    parser.add_argument("out_mk")
    parser.add_argument("--utilization", type=float, default=0.53)
    parser.add_argument("--source", default="", help="the run that the areas come from, for the file's header")
    args = parser.parse_args()

    figures = {}
    for line in pathlib.Path(args.outline_txt).read_text().splitlines():
        name, _, value = line.partition(" ")
        figures[name] = value
    try:
        filled = float(figures["cell_area_um2"]) + float(figures["macro_area_um2"])
    except (KeyError, ValueError) as error:
        sys.exit(f"derive_outline: {args.outline_txt} lacks a cell or macro area ({error})")

    best = None
    for width_sites in range(1500, 6000):
        width, height, notch_x, notch_y, l_area = outline(width_sites)
        gap = abs(filled / l_area - args.utilization)
        if best is None or gap < best[0]:
            best = (gap, width, height, notch_x, notch_y, l_area)
    _, width, height, notch_x, notch_y, l_area = best
    text = f"""# Outline of the derivative, written by scripts/derive_outline.py{(' from ' + args.source) if args.source else ''}
# cells and macros {filled:.1f} um2 over an L of {l_area:.1f} um2: starting utilization {filled / l_area:.4f}
# box {width * height:.1f} um2, notch {width - notch_x:.3f} x {notch_y:.3f} um
export DIE_WIDTH_UM := {width:.3f}
export DIE_HEIGHT_UM := {height:.3f}
export NOTCH_X_UM := {notch_x:.3f}
export NOTCH_Y_UM := {notch_y:.3f}
"""
    pathlib.Path(args.out_mk).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
