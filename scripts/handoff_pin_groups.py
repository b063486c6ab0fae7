#!/usr/bin/env python3
"""Pin groups of the hand-off pin list, as a reStructuredText table for each edge."""

import argparse
import csv
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pins")
    parser.add_argument("--edge", action="append", required=True)
    args = parser.parse_args()

    with open(args.pins) as source:
        rows = list(csv.DictReader(source))
    for edge in args.edge:
        groups = {}
        for row in rows:
            if row["edge"] != edge:
                continue
            name = re.sub(r"\[\d+\]$", "", row["pin"])
            group = groups.setdefault(name, {"direction": row["direction"], "layers": set(), "x": [], "y": []})
            group["layers"].add(row["layer"])
            group["x"].append(float(row["x"]))
            group["y"].append(float(row["y"]))
        if not groups:
            sys.exit(f"no pins on the {edge} edge")

        axis = "y" if edge in ("west", "east") else "x"
        table = [("group", "direction", "bits", "layers", f"{axis} from (um)", f"{axis} to (um)")]
        for name, group in groups.items():
            coordinates = group[axis]
            first, last = coordinates[0], coordinates[-1]
            table.append((name, group["direction"], str(len(coordinates)), ", ".join(sorted(group["layers"])),
                          f"{first:.3f}", f"{last:.3f}"))
        widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
        rule = "  ".join("=" * width for width in widths)
        print(f"{edge} edge, in order along it")
        print()
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip())
        print(rule)
        for row in table[1:]:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
        print()


if __name__ == "__main__":
    main()
