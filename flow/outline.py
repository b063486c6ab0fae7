#!/usr/bin/env python3
"""Derive the die and core of the block from the area of the synthesized netlist."""

import argparse
import math
import re
import sys

ASPECT = 2.2
UTILIZATION = 0.62
MARGIN = 2.16
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def read_lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_instances(netlist, top):
    """Masters of the top module's instances, as a list."""
    masters = []
    inside = False
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if inside:
                match = instance.match(line)
                if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                    masters.append(match.group(1))
    return masters


def netlist_area(netlist, top, lefs):
    sizes = read_lef_sizes(lefs)
    cells = 0.0
    macros = 0.0
    missing = set()
    for master in read_instances(netlist, top):
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            macros += width * height
        else:
            cells += width * height
    if missing:
        sys.exit(f"outline: no LEF size for {', '.join(sorted(missing))}")
    return cells, macros


def snap(value, grid):
    return round(value / grid) * grid


def outline(cells, macros):
    # Core of (W - 2m) by (H - 2m) with W = 2.2 H, holding the netlist at 62%
    core_area = (cells + macros) / UTILIZATION
    a = ASPECT
    b = -2 * MARGIN * (a + 1)
    c = 4 * MARGIN * MARGIN - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(height - 2 * MARGIN, ROW_HEIGHT)
    die_height = core_height + 2 * MARGIN
    core_width = snap(ASPECT * die_height - 2 * MARGIN, SITE_WIDTH)
    die_width = core_width + 2 * MARGIN
    return die_width, die_height, core_width, core_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="calypso")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells, macros = netlist_area(args.netlist, args.top, args.lef)
    die_width, die_height, core_width, core_height = outline(cells, macros)
    utilization = (cells + macros) / (core_width * core_height)
    with open(args.output, "w") as out:
        out.write(f"# standard cells {cells:.1f} um2, macros {macros:.1f} um2\n")
        out.write(f"# core {core_width:.3f} x {core_height:.3f} um at {100 * utilization:.2f}%\n")
        out.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                  f"{MARGIN + core_width:.3f} {MARGIN + core_height:.3f}\n")
    print(f"outline: cells {cells:.1f} um2, macros {macros:.1f} um2, die {die_width:.3f} x {die_height:.3f} um, "
          f"core utilization {100 * utilization:.2f}%")


if __name__ == "__main__":
    main()
