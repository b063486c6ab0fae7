#!/usr/bin/env python3
"""Copy of a flat netlist in which one register takes the data input of another."""
import argparse
import re
import sys


def data_pin(text, instance):
    """Span and net of the D connection of an instance, found by its name without escapes"""
    pattern = re.compile(r"\\?" + re.escape(instance) + r"\S*\s*\((.*?)\);", re.S)
    found = pattern.search(text)
    if not found:
        sys.exit(f"netlist_swap: no instance {instance}")
    pin = re.search(r"\.D\((\S+?)\)", found.group(1))
    if not pin:
        sys.exit(f"netlist_swap: {instance} has no D pin")
    start = found.start(1) + pin.start(1)
    return start, start + len(pin.group(1)), pin.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="register whose input is replaced")
    parser.add_argument("--from-register", required=True, help="register whose input it takes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start, end, net = data_pin(text, args.register)
    _, _, other = data_pin(text, args.from_register)
    if net == other:
        sys.exit("netlist_swap: both registers already take the same net")
    with open(args.output, "w") as output:
        output.write(text[:start] + other + text[end:])
    print(f"netlist_swap: {args.register} now takes {other} in place of {net}")


if __name__ == "__main__":
    main()
