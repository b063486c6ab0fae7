#!/usr/bin/env python3
"""Count the instances of a netlist whose cell is on the flow's list of cells not to be used."""

import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("patterns", nargs="+", help="cell name patterns, as the flow gives them")
    args = parser.parse_args()

    cells = 0
    barred = {}
    with open(args.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            cells += 1
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.patterns):
                barred[master] = barred.get(master, 0) + 1

    if cells == 0:
        print(f"FAIL dont-use: no cell instances read from {args.netlist}")
        return 1
    total = sum(barred.values())
    for master, count in sorted(barred.items(), key=lambda item: -item[1]):
        print(f"  {master} {count}")
    if total:
        print(f"FAIL dont-use: {total} of {cells} cells are of masters not to be used ({' '.join(args.patterns)})")
        return 1
    print(f"dont-use: PASS, none of {cells} cells is of a master not to be used ({' '.join(args.patterns)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
