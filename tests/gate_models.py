#!/usr/bin/env python3
"""Find one simulation model for every cell that a gate-level netlist uses."""

import argparse
import collections
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([\w\s,]+);", re.M)
ANSI_PORT = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?(\w+)")
THRESHOLD = re.compile(r"^(\w+_ASAP7_75t_)(L|SL)$")
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule"}


def cells_used(path, top):
    text = open(path).read()
    found = MODULE.search(text)
    if not found or found.group(1) != top:
        sys.exit(f"gate models: {path} does not begin with module {top}")
    counts = collections.Counter(master for master, _ in INSTANCE.findall(found.group(3))
                                 if master not in KEYWORDS)
    return counts


def module_ports(header, body):
    """Port names in order with their directions, or None where a port is a vector or has no direction."""
    ports = []
    if ANSI_PORT.search(header):
        for direction, width, name in ANSI_PORT.findall(header):
            ports.append((name, direction, width))
    else:
        directions = {}
        for direction, width, names in DECLARATION.findall(body):
            for name in names.replace(" ", "").replace("\n", "").split(","):
                directions[name] = (direction, width)
        for name in header.replace(" ", "").replace("\n", "").split(","):
            direction, width = directions.get(name, ("", ""))
            ports.append((name, direction, width))
    if any(width or not direction for _, direction, width in ports):
        return None
    return [(name, direction) for name, direction, _ in ports]


def read_models(paths):
    models = collections.defaultdict(list)
    for path in paths:
        for name, header, body in MODULE.findall(open(path).read()):
            models[name].append((path, header, body))
    return models


def wrapper(name, base, ports):
    """A cell of another threshold voltage, modelled by its RVT twin of the same function."""
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {base} twin ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def pick(master, kit, own):
    """The one model file of a cell: the kit's where it has one, else the project's."""
    for models in (kit, own):
        defined = models.get(master, [])
        if len(defined) > 1:
            return None, f"{len(defined)} models, in {', '.join(path for path, _, _ in defined)}"
        if defined:
            return defined[0], None
    return None, "no model"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", nargs="+", required=True, help="model files of the kit")
    parser.add_argument("--own", nargs="+", required=True, help="the project's model files")
    parser.add_argument("--wrappers", required=True, help="file written with the cells of other thresholds")
    parser.add_argument("--list", required=True, help="file written with the model files to compile")
    arguments = parser.parse_args()

    used = cells_used(arguments.netlist, arguments.top)
    kit = read_models(arguments.kit)
    own = read_models(arguments.own)
    source = {}
    wrapped = []
    faults = []

    for master in sorted(used):
        model, fault = pick(master, kit, own)
        if model:
            source[master] = model[0]
            continue
        threshold = THRESHOLD.match(master)
        if fault != "no model" or not threshold:
            faults.append(f"{master}: {fault}")
            continue
        base = threshold.group(1) + "R"
        model, fault = pick(base, kit, own)
        if not model:
            faults.append(f"{master}: no model, and {base} has {fault}")
            continue
        path, header, body = model
        ports = module_ports(header, body)
        if ports is None:
            faults.append(f"{master}: the ports of {base} in {path} are not all single-bit inputs and outputs")
            continue
        source[master] = path
        wrapped.append(wrapper(master, base, ports))

    # every module of the files compiled must be defined once
    files = sorted(set(source.values()))
    compiled = read_models(files)
    for name, defined in sorted(compiled.items()):
        if len(defined) > 1:
            faults.append(f"{name}: defined {len(defined)} times in the files compiled")

    for fault in faults:
        print(f"gate models: {fault}")
    if faults:
        print(f"gate models: FAIL, {len(faults)} faults in the models of {len(used)} cells")
        sys.exit(1)

    with open(arguments.wrappers, "w") as handle:
        handle.write("// Cells of the LVT and SLVT libraries, each through its RVT model\n")
        handle.write("".join(wrapped))
    with open(arguments.list, "w") as handle:
        handle.write("\n".join(files + [os.path.abspath(arguments.wrappers)]) + "\n")

    instances = collections.Counter()
    kinds = collections.Counter()
    for master, path in source.items():
        instances[path] += used[master]
        kinds[path] += 1
    print(f"gate models: {len(used)} cells in {sum(used.values())} instances, "
          f"{len(wrapped)} of them through their RVT model")
    for path in files:
        print(f"gate models: {kinds[path]:4d} cells {instances[path]:7d} instances from {path}")


if __name__ == "__main__":
    main()
