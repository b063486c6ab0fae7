#!/usr/bin/env python3
"""Hold the hand-off views to the netlist, to each other and to the final layout's die."""

import argparse
import csv
import gzip
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE = 0.0015
CORNER_ORDER = ("ss", "ff")


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text, details=()):
        details = list(details)
        if passed:
            print(f"PASS {text}")
            return
        self.failures += 1
        if not details:
            print(f"FAIL {text}")
        for detail in details[:12]:
            print(f"FAIL {text.split(':')[0]}: {detail}")
        if len(details) > 12:
            print(f"FAIL {text.split(':')[0]}: {len(details) - 12} more")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb > lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def read_netlist(path, top):
    """Port bits of the top module and their directions."""
    with open(path) as source:
        text = source.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            for bit in bits(name.strip(), int(msb) if msb else None, int(lsb) if lsb else None):
                ports[bit] = direction
    if not ports:
        raise ValueError(f"no ports in module {top} of {path}")
    return ports


def read_lef(path):
    macro = {"name": None, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
    pin = None
    in_obstructions = False
    layer = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                in_obstructions = True
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                box = tuple(float(word) for word in words[-4:])
                if in_obstructions:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["shapes"].append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: shape outside a pin or obstruction")
            elif key == "END" and len(words) == 2 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
    if macro["name"] is None or macro["size"] is None:
        raise ValueError(f"no macro with a size in {path}")
    return macro


def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    library = {"name": None, "cell": None, "pins": {}, "voltage": None, "tree": None}
    pin = None
    tree_path = False
    with opener(path, "rt") as source:
        for line in source:
            line = line.strip()
            match = re.match(r'library\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                library["name"] = match.group(1)
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                library["cell"] = match.group(1)
            match = re.match(r"nom_voltage\s*:\s*([0-9.]+)", line)
            if match:
                library["voltage"] = float(match.group(1))
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                library["pins"].setdefault(pin, None)
                continue
            match = re.match(r"direction\s*:\s*(\w+)", line)
            if match and pin is not None and library["pins"][pin] is None:
                library["pins"][pin] = match.group(1)
            if line.startswith("timing_type") and "max_clock_tree_path" in line:
                tree_path = True
            match = re.match(r'values\s*\(\s*"([-0-9.e]+)', line)
            if match and tree_path and library["tree"] is None:
                library["tree"] = float(match.group(1))
                tree_path = False
    if library["cell"] is None:
        raise ValueError(f"no cell in {path}")
    return library


def read_die(path):
    units = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    raise ValueError(f"{path}: DIEAREA before UNITS")
                return tuple(int(value) / units for value in match.groups())
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no DIEAREA in {path}")


def on_edge(box, width, height):
    x0, y0, x1, y1 = box
    edges = []
    if abs(x0) <= TOLERANCE:
        edges.append("west")
    if abs(x1 - width) <= TOLERANCE:
        edges.append("east")
    if abs(y1 - height) <= TOLERANCE:
        edges.append("north")
    if abs(y0) <= TOLERANCE:
        edges.append("south")
    return edges


def check_lef(report, lef, ports, top, die):
    width, height = lef["size"]
    report.result(lef["name"] == top and lef["class"] == "BLOCK",
                  f"lef: macro {lef['name']} of class {lef['class']}",
                  [f"macro {lef['name']} of class {lef['class']}, expected {top} of class BLOCK"])

    die_width, die_height = die[2] - die[0], die[3] - die[1]
    same = (abs(width - die_width) <= TOLERANCE and abs(height - die_height) <= TOLERANCE
            and lef["origin"] == (0.0, 0.0) and die[0] == 0 and die[1] == 0)
    report.result(same, f"lef: outline {width:.3f} x {height:.3f} um equals the final DEF's die",
                  [f"outline {width:.3f} x {height:.3f} um at {lef['origin']}, the final DEF's die is "
                   f"{die_width:.3f} x {die_height:.3f} um at ({die[0]:.3f}, {die[1]:.3f})"])

    problems = []
    for port, direction in sorted(ports.items()):
        pin = lef["pins"].get(port)
        if pin is None:
            problems.append(f"{port} missing")
            continue
        if pin["direction"] != direction:
            problems.append(f"{port} is {pin['direction']} in the LEF, {direction} in the netlist")
        if not pin["shapes"]:
            problems.append(f"{port} has no shape")
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                problems.append(f"{port} on {layer}, outside M1 to M7")
            if not on_edge(box, width, height):
                problems.append(f"{port} at {box} is on no edge of the outline")
    extra = sorted(set(lef["pins"]) - set(ports) - set(SUPPLIES))
    problems += [f"{name} is not a port of the netlist" for name in extra]
    report.result(not problems, f"lef: {len(ports)} ports with their direction, a layer in M1 to M7 and a "
                  f"shape on the outline", problems)

    problems = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            problems.append(f"supply {name} missing")
            continue
        if pin["use"] != use:
            problems.append(f"supply {name} has USE {pin['use']}")
        layers = {layer for layer, box in pin["shapes"]}
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                problems.append(f"supply {name} has no shape on {layer}")
        for layer in layers - set(SUPPLY_LAYERS):
            problems.append(f"supply {name} has shapes on {layer}")
        for layer, box in pin["shapes"]:
            if box[0] < -TOLERANCE or box[1] < -TOLERANCE or box[2] > width + TOLERANCE or box[3] > height + TOLERANCE:
                problems.append(f"supply {name} shape {box} on {layer} leaves the outline")
    counts = ", ".join(f"{name} {sum(1 for s in lef['pins'][name]['shapes'] if s[0] == layer)} on {layer}"
                       for name in SUPPLIES if name in lef["pins"] for layer in SUPPLY_LAYERS)
    report.result(not problems, f"lef: supply pins on M8 and M9 ({counts})", problems)

    problems = [f"no obstruction on {layer}" for layer in SIGNAL_LAYERS if layer not in lef["obstructions"]]
    problems += [f"obstruction on {layer}" for layer in lef["obstructions"] if layer not in SIGNAL_LAYERS]
    for layer in SIGNAL_LAYERS:
        covered = any(abs(box[0]) <= TOLERANCE and abs(box[1]) <= TOLERANCE and abs(box[2] - width) <= TOLERANCE
                      and abs(box[3] - height) <= TOLERANCE for box in lef["obstructions"].get(layer, []))
        if layer in lef["obstructions"] and not covered:
            problems.append(f"the obstruction on {layer} leaves part of the outline open")
    report.result(not problems, "lef: M1 to M7 obstructed over the outline, nothing else", problems)


def check_liberty(report, libraries, ports, top):
    for corner, library in libraries.items():
        problems = []
        if library["cell"] != top:
            problems.append(f"cell {library['cell']}, expected {top}")
        for port, direction in sorted(ports.items()):
            found = library["pins"].get(port)
            if found is None and port not in library["pins"]:
                problems.append(f"{port} missing")
            elif found != direction:
                problems.append(f"{port} is {found} in the model, {direction} in the netlist")
        extra = sorted(set(library["pins"]) - set(ports))
        problems += [f"{name} is not a port of the netlist" for name in extra]
        report.result(not problems, f"liberty {corner}: {library['name']}, {len(ports)} ports with their direction",
                      problems)

    slow, fast = (libraries[corner] for corner in CORNER_ORDER)
    ordered = (slow["tree"] is not None and fast["tree"] is not None and slow["tree"] > fast["tree"]
               and slow["voltage"] is not None and fast["voltage"] is not None and slow["voltage"] < fast["voltage"]
               and slow["name"] != fast["name"])
    report.result(ordered, f"liberty: ss and ff are corners of their own (clock tree {slow['tree']} and "
                  f"{fast['tree']} ps, {slow['voltage']} and {fast['voltage']} V)",
                  [f"ss {slow['name']} at {slow['voltage']} V, clock tree {slow['tree']} ps, ff {fast['name']} at "
                   f"{fast['voltage']} V, clock tree {fast['tree']} ps"])


def check_pins(report, path, ports, lef):
    width, height = lef["size"]
    with open(path) as source:
        reader = csv.reader(source)
        header = next(reader, None)
        rows = list(reader)
    problems = []
    if header != ["pin", "direction", "edge", "layer", "x", "y"]:
        problems.append(f"header {header}")
    seen = {}
    previous = {}
    for row in rows:
        if len(row) != 6:
            problems.append(f"row {row}")
            continue
        name, direction, edge, layer, x, y = row
        x, y = float(x), float(y)
        if name in seen:
            problems.append(f"{name} listed twice")
        seen[name] = True
        if name not in ports:
            problems.append(f"{name} is not a port of the netlist")
            continue
        if direction != ports[name]:
            problems.append(f"{name} is {direction} in the pin list, {ports[name]} in the netlist")
        pin = lef["pins"].get(name)
        if pin is None or not pin["shapes"]:
            problems.append(f"{name} has no pin in the LEF")
            continue
        lef_layer, box = pin["shapes"][0]
        if layer != lef_layer:
            problems.append(f"{name} on {layer} in the pin list, {lef_layer} in the LEF")
        if not (box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE):
            problems.append(f"{name} at ({x}, {y}) is outside its LEF shape {box}")
        edges = on_edge(box, width, height)
        if edge not in edges:
            problems.append(f"{name} listed on the {edge} edge, its LEF shape on {' and '.join(edges) or 'no edge'}")
        position = y if edge in ("west", "east") else x
        descending = edge in ("west", "east")
        if edge in previous and (position > previous[edge] if descending else position < previous[edge]):
            problems.append(f"{name} is out of order along the {edge} edge")
        previous[edge] = position
    problems += [f"{port} missing" for port in sorted(set(ports) - set(seen))]
    report.result(not problems, f"pins: {len(rows)} rows, every port once, in order along its edge, "
                  f"on its LEF layer and shape", problems)


def check_budgets(report, path, ports):
    with open(path) as source:
        rows = list(csv.DictReader(source))
    listed = {row["port"]: row for row in rows}
    problems = []
    for port in sorted({re.sub(r"\[\d+\]$", "", port) for port in ports} - {"clk"}):
        row = listed.get(port)
        if row is None:
            problems.append(f"{port} has no budget")
        elif not 0 < float(row["max_ps"]) <= float(row["closed_max_ps"]):
            problems.append(f"{port} has a budget of {row['max_ps']} ps, closed at {row['closed_max_ps']} ps")
    report.result(not problems, f"budgets: {len(rows)} ports, each within what the layout was closed to", problems)


def check_files(report, paths, top):
    with open(paths["gds"], "rb") as source:
        start = source.read(4)
    report.result(start == b"\x00\x06\x00\x02", f"gds: stream header, {os.path.getsize(paths['gds'])} bytes",
                  [f"{paths['gds']} starts with {start!r}"])
    for corner in CORNER_ORDER:
        path = paths[f"spef_{corner}"]
        with open(path) as source:
            head = source.read(4096)
            nets = sum(1 for line in source if line.startswith("*D_NET"))
        report.result(f'*DESIGN "{top}"' in head and nets > 0, f"spef {corner}: {nets} nets",
                      [f"{path} has no design {top} or no nets"])
    for mode, value in (("func", "0"), ("shift", "1")):
        path = paths[f"sdc_{mode}"]
        with open(path) as source:
            text = source.read()
        held = re.search(r"set_case_analysis\s+" + value + r"\s+\[get_ports \{?scan_en\}?\]", text)
        report.result("create_clock" in text and held is not None,
                      f"sdc {mode}: a clock, scan_en held at {value}",
                      [f"{path} lacks create_clock or scan_en at {value}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the routed block")
    for view in ("netlist", "lef", "pins", "gds", "budgets", "lib_ss", "lib_ff", "spef_ss", "spef_ff",
                 "sdc_func", "sdc_shift"):
        parser.add_argument("--" + view.replace("_", "-"), dest=view, help="in place of the view in --dir")
    args = parser.parse_args()

    top = args.top
    names = {"netlist": f"{top}.v", "lef": f"{top}.lef", "pins": f"{top}_pins.csv", "gds": f"{top}.gds",
             "budgets": f"{top}_budgets.csv", "lib_ss": f"{top}_ss.lib", "lib_ff": f"{top}_ff.lib",
             "spef_ss": f"{top}_ss.spef", "spef_ff": f"{top}_ff.spef", "sdc_func": f"{top}_func.sdc",
             "sdc_shift": f"{top}_shift.sdc"}
    paths = {view: getattr(args, view) or os.path.join(args.dir, name) for view, name in names.items()}

    report = Report()
    missing = [path for path in list(paths.values()) + [args.def_file]
               if not os.path.isfile(path) or os.path.getsize(path) == 0]
    report.result(not missing, f"files: {len(paths)} views and the final DEF",
                  [f"{path} missing or empty" for path in missing])
    if missing:
        print("hand-off check: FAIL")
        sys.exit(1)

    ports = read_netlist(paths["netlist"], top)
    inputs = sum(1 for direction in ports.values() if direction == "input")
    print(f"netlist: {len(ports)} port bits, {inputs} inputs, {len(ports) - inputs} outputs")
    lef = read_lef(paths["lef"])
    check_lef(report, lef, ports, top, read_die(args.def_file))
    check_liberty(report, {corner: read_liberty(paths[f"lib_{corner}"]) for corner in CORNER_ORDER}, ports, top)
    check_pins(report, paths["pins"], ports, lef)
    check_budgets(report, paths["budgets"], ports)
    check_files(report, paths, top)

    print(f"hand-off check: {'PASS' if report.failures == 0 else 'FAIL'}, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
