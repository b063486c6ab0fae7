#!/usr/bin/env python3
"""Port budgets of the functional mode, beside the timing models and in their header."""

import argparse
import re
import sys
from collections import defaultdict

DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)$")
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]\s*$")


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def read_delays(path):
    """Largest -max and smallest -min outside delay of each port, in ps."""
    delays = {}
    with open(path) as sdc:
        for line in sdc:
            match = DELAY.match(line.strip())
            if not match:
                continue
            direction, value, rest = match.group(1), float(match.group(2)), match.group(3)
            ports = PORTS.search(rest)
            if not ports or ("-max" in rest.split()) == ("-min" in rest.split()):
                sys.exit(f"FAIL budgets: can't read {path}: {line.strip()}")
            side = "max" if "-max" in rest.split() else "min"
            for port in ports.group(1).split():
                entry = delays.setdefault(port, {"direction": direction})
                if entry["direction"] != direction:
                    sys.exit(f"FAIL budgets: {port} has input and output delays in {path}")
                if side == "max":
                    entry["max"] = max(entry.get("max", value), value)
                else:
                    entry["min"] = min(entry.get("min", value), value)
    if not delays:
        sys.exit(f"FAIL budgets: no port delay in {path}")
    return delays


def by_port(delays, closed):
    groups = defaultdict(list)
    for port, entry in delays.items():
        groups[base_name(port)].append(port)
    rows = []
    for name in sorted(groups):
        bits = groups[name]
        figures = {}
        for key, source in (("max", delays), ("min", delays), ("closed", closed)):
            side = "min" if key == "min" else "max"
            values = {source.get(bit, {}).get(side) for bit in bits}
            if None in values or len(values) != 1:
                sys.exit(f"FAIL budgets: the bits of {name} differ or lack a {side} delay")
            figures[key] = values.pop()
        rows.append((name, delays[bits[0]]["direction"], len(bits), figures))
    return rows


def header(rows):
    lines = [
        "/* Port budgets of the functional mode (scan_en at 0): outside delay in ps, counted from",
        "   the mean clock arrival at the block's registers. The routed layout was closed with the",
        "   outside delay in the last column. The same figures are in the budgets file beside this one.",
        "",
        f"   {'port':<16}{'direction':<11}{'bits':>5}{'max':>8}{'min':>8}{'closed at':>11}",
    ]
    for name, direction, bits, figures in rows:
        lines.append(f"   {name:<16}{direction:<11}{bits:>5}{figures['max']:>8.0f}{figures['min']:>8.0f}"
                     f"{figures['closed']:>11.0f}")
    lines.append("*/")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="functional constraints as written for the hand-off")
    parser.add_argument("--closed-sdc", required=True, help="constraints stored with the routed database")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("MODEL", "OUTPUT"))
    args = parser.parse_args()

    rows = by_port(read_delays(args.sdc), read_delays(args.closed_sdc))

    with open(args.csv, "w") as output:
        output.write("port,direction,bits,max_ps,min_ps,closed_max_ps\n")
        for name, direction, bits, figures in rows:
            output.write(f"{name},{direction},{bits},{figures['max']:.0f},{figures['min']:.0f},"
                         f"{figures['closed']:.0f}\n")

    text = header(rows)
    for model, target in args.liberty:
        with open(model) as source:
            lines = source.readlines()
        library = next((i for i, line in enumerate(lines) if line.startswith("library")), None)
        if library is None:
            sys.exit(f"FAIL budgets: no library group in {model}")
        with open(target, "w") as output:
            output.writelines(lines[:library])
            output.write(text)
            output.writelines(lines[library:])

    for name, direction, bits, figures in rows:
        print(f"budget {name:<16}{direction:<7}{bits:>4} bits  max {figures['max']:.0f} ps, "
              f"min {figures['min']:.0f} ps, closed at {figures['closed']:.0f} ps")


if __name__ == "__main__":
    main()
