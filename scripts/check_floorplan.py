#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import outline  # noqa: E402

ASPECT = 2.2
UTILIZATION = 0.62
MACRO_HEIGHT = 42.0
ROW_GAP = 8.64
PIN_CHANNEL = (7.5, 8.5)
PIN_TRACK = 0.048
CHAINS = 12
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
POWER_NETS = {"VDD", "VSS"}
TOLERANCE = 0.002

EDGES = [
    ("ds_in_", "west"), ("gnt0_", "west"), ("gnt1_", "west"), ("mpcp_", "west"), ("reg_", "west"),
    ("rst_n", "west"), ("ds_out_", "east"), ("ing_", "north"), ("rpt_", "north"), ("clk", "north"),
    ("scan_", "north"), ("pcs0_", "south"), ("pcs1_", "south"),
]
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}


def plain(name):
    return name.replace("\\", "")


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def grown(self, dx, dy):
        return Box(self.x0 - dx, self.y0 - dy, self.x1 + dx, self.y1 + dy)

    def overlaps(self, other, slack=1e-4):
        return (self.x0 < other.x1 - slack and other.x0 < self.x1 - slack
                and self.y0 < other.y1 - slack and other.y0 < self.y1 - slack)

    def __repr__(self):
        return f"({self.x0:.3f} {self.y0:.3f}) ({self.x1:.3f} {self.y1:.3f})"


def read_lef(paths):
    """Sizes and pin directions of every master."""
    sizes = {}
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, directions


def statements(lines):
    """DEF statements of a section, each as a list of words, up to END."""
    words = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        words.extend(stripped.split())
        if words and words[-1] == ";":
            yield words
            words = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": defaultdict(set),
              "wire_layers": set()}
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                       float(words[11]), float(words[12])))
            elif words[0] == "COMPONENTS":
                for statement in statements(lines):
                    name, master = statement[1], statement[2]
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER"):
                            place = (float(statement[index + 2]), float(statement[index + 3]), statement[index + 5])
                    design["components"][name] = (master, place)
            elif words[0] == "PINS":
                for statement in statements(lines):
                    name = statement[1]
                    layer = place = None
                    for index, word in enumerate(statement):
                        if word == "LAYER":
                            layer = statement[index + 1]
                        if word in ("PLACED", "FIXED"):
                            place = (float(statement[index + 2]), float(statement[index + 3]))
                    design["pins"][name] = (layer, place)
            elif words[0] == "SPECIALNETS":
                for statement in statements(lines):
                    for index, word in enumerate(statement):
                        if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(statement):
                            design["special_layers"][statement[1]].add(statement[index + 1])
            elif words[0] == "NETS":
                for statement in statements(lines):
                    name = statement[1]
                    terms = []
                    index = 2
                    while index < len(statement):
                        if statement[index] == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                            terms.append((statement[index + 1], statement[index + 2]))
                            index += 4
                        else:
                            if statement[index] in ("ROUTED", "NEW") and index + 1 < len(statement):
                                design["wire_layers"].add(statement[index + 1])
                            index += 1
                    design["nets"][name] = terms
    return design


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, label, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {label}{': ' + detail if detail else ''}")
        if not ok:
            self.failures += 1


def frozen_areas(path):
    """Standard-cell and macro area of the netlist that sized the outline at RTL freeze."""
    with open(path) as outline_file:
        for line in outline_file:
            match = re.match(r"#\s*standard cells ([0-9.]+) um2, macros ([0-9.]+) um2", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    raise SystemExit(f"{path}: no line with the standard-cell and macro area of RTL freeze")


def check_outline(report, design, core, frozen, cells, macros):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    width, height = x1 - x0, y1 - y0
    report.check(width > height and abs(width / height - ASPECT) < ASPECT * TOLERANCE,
                 "outline is 2.2:1, long axis east-west", f"{width:.3f} x {height:.3f} um")

    # The starting utilization sizes the outline, which is fixed at RTL freeze, so it is judged
    # with the netlist of that freeze. Later RTL fixes fill the fixed core further.
    core_area = (core.x1 - core.x0) * (core.y1 - core.y0)
    utilization = (frozen[0] + frozen[1]) / core_area
    report.check(abs(utilization - UTILIZATION) < 0.005, "starting utilization 62% at RTL freeze",
                 f"{100 * utilization:.2f}% of the core ({frozen[0]:.0f} um2 of cells, {frozen[1]:.0f} um2 of macros)")
    print(f"note: the present netlist fills {100 * (cells + macros) / core_area:.2f}% of the fixed core "
          f"({cells:.0f} um2 of cells, {macros:.0f} um2 of macros)")


def macro_boxes(design, sizes):
    dbu = design["dbu"]
    boxes = {}
    for name, (master, place) in design["components"].items():
        if master.startswith("fakeram") and place:
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = place[0] / dbu, place[1] / dbu
            boxes[name] = (master, place[2], Box(x, y, x + width, y + height))
    return boxes


def check_macros(report, design, sizes, core):
    boxes = macro_boxes(design, sizes)
    counts = defaultdict(int)
    for master, _, _ in boxes.values():
        counts[master] += 1
    report.check(counts == {"fakeram_256x64": 32, "fakeram7_256x32": 4, "fakeram7_64x28": 4}, "40 macros placed",
                 ", ".join(f"{count} {master}" for master, count in sorted(counts.items())))

    inside = all(core.x0 - 1e-3 <= box.x0 and box.x1 <= core.x1 + 1e-3 and core.y0 - 1e-3 <= box.y0
                 and box.y1 <= core.y1 + 1e-3 for _, _, box in boxes.values())
    report.check(inside, "macros inside the core")
    names = sorted(boxes)
    overlapping = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if boxes[a][2].overlaps(boxes[b][2])]
    report.check(not overlapping, "macros overlap nothing", " ".join(f"{a}/{b}" for a, b in overlapping[:3]))
    off_track = [name for name, (_, _, box) in boxes.items()
                 if abs(box.y0 / PIN_TRACK - round(box.y0 / PIN_TRACK)) > 1e-3]
    report.check(not off_track, "macro pins on M4 tracks", " ".join(plain(n) for n in off_track[:3]))

    # Cell buffer: facing pairs around a pin channel, two rows 8.64 um apart, groups west to east
    groups = defaultdict(dict)
    for name, (master, orientation, box) in boxes.items():
        if master == "fakeram_256x64":
            match = re.search(r"groups\[(\d+)\].*macros\[(\d+)\]", plain(name))
            if match:
                groups[int(match.group(1))][int(match.group(2))] = (orientation, box)
    wrong = []
    for group, macros in groups.items():
        for macro, (orientation, box) in macros.items():
            if orientation != ("FN" if macro % 2 == 0 else "N"):
                wrong.append(f"group {group} macro {macro} is {orientation}")
    report.check(not wrong, "buffer macros face their pin channel (MY west, R0 east)", "; ".join(wrong[:4]))

    layout = []
    for group in sorted(groups):
        macros = groups[group]
        if len(macros) != 8:
            layout.append(f"group {group} has {len(macros)} macros")
            continue
        for pair in range(2):
            for row in range(2):
                west = macros[4 * pair + 2 * row][1]
                east = macros[4 * pair + 2 * row + 1][1]
                channel = east.x0 - west.x1
                if not PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1]:
                    layout.append(f"group {group} pair {pair} channel {channel:.2f} um")
                if abs(west.y0 - east.y0) > 1e-3:
                    layout.append(f"group {group} pair {pair} rows differ")
            if pair == 0 and abs(macros[1][1].x1 - macros[4][1].x0) > 1e-3:
                layout.append(f"group {group} pairs do not abut")
        if abs(macros[0][1].y0 - macros[2][1].y1 - ROW_GAP) > 1e-3:
            layout.append(f"group {group} rows are not {ROW_GAP} um apart")
    lefts = [min(box.x0 for _, box in groups[group].values()) for group in sorted(groups)]
    if lefts != sorted(lefts) or sorted(groups) != [0, 1, 2, 3]:
        layout.append("groups are not 0 to 3 from west to east")
    report.check(not layout, "buffer macros in two rows of facing pairs", "; ".join(layout[:4]))

    small = []
    for name, (master, orientation, box) in boxes.items():
        if master == "fakeram7_256x32":
            index = int(re.findall(r"\[(\d+)\]", plain(name))[-1])
            if orientation != ("FN" if index % 2 == 0 else "N"):
                small.append(f"{plain(name)} is {orientation}")
            if abs(box.y0 - core.y0) > 1e-3:
                small.append(f"{plain(name)} is off the south edge")
        if master == "fakeram7_64x28":
            channel = int(re.search(r"channel\D*(\d+)", plain(name)).group(1))
            if orientation != ("FN" if channel == 0 else "N"):
                small.append(f"{plain(name)} is {orientation}")
    report.check(not small, "link and grant table macros face their logic", "; ".join(small[:4]))
    return boxes, groups


def check_keepouts(report, design, sizes, boxes, halo_x, halo_y):
    dbu = design["dbu"]
    keepouts = [box.grown(halo_x, halo_y) for _, _, box in boxes.values()]
    rows_inside = 0
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row = Box(x / dbu, y / dbu, (x + count_x * step_x) / dbu, y / dbu + 0.27)
        if any(row.overlaps(keepout) for keepout in keepouts):
            rows_inside += 1
    report.check(rows_inside == 0, "no rows inside the macro halos",
                 f"{rows_inside} rows within {halo_x} x {halo_y} um of a macro")
    cells_inside = []
    for name, (master, place) in design["components"].items():
        if master.startswith("fakeram") or not place or master not in sizes:
            continue
        width, height = sizes[master]
        cell = Box(place[0] / dbu, place[1] / dbu, place[0] / dbu + width, place[1] / dbu + height)
        if any(cell.overlaps(keepout) for keepout in keepouts):
            cells_inside.append(plain(name))
    report.check(not cells_inside, "no cells inside the macro halos", " ".join(cells_inside[:3]))


def check_pins(report, design, groups):
    dbu = design["dbu"]
    x0, y0, x1, y1 = (value / dbu for value in design["die"])
    misplaced = []
    layers = []
    for name, (layer, place) in design["pins"].items():
        if name in POWER_NETS:
            continue
        if not place:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = place[0] / dbu, place[1] / dbu
        edge = {abs(x - x0) < 1: "west", abs(x - x1) < 1: "east", abs(y - y1) < 1: "north",
                abs(y - y0) < 1: "south"}.get(True)
        wanted = next((side for prefix, side in EDGES if name.startswith(prefix)), None)
        if wanted is None:
            misplaced.append(f"{name} has no edge")
        elif edge != wanted:
            misplaced.append(f"{name} on {edge}, not {wanted}")
        elif layer not in EDGE_LAYERS[edge]:
            layers.append(f"{name} on {layer}")
    report.check(not misplaced, "pins on their edges", "; ".join(misplaced[:4]))
    report.check(not layers, "pins on the routing layers of their edge", "; ".join(layers[:4]))

    clock = design["pins"].get("clk", (None, None))[1]
    middle = (x0 + x1) / 2
    report.check(clock is not None and abs(clock[0] / dbu - middle) < 0.005 * (x1 - x0),
                 "clock at the middle of the north edge",
                 f"x {clock[0] / dbu:.3f} um, middle {middle:.3f} um" if clock else "no clk pin")

    upper = [box for macros in groups.values() for macro, (_, box) in macros.items() if (macro // 2) % 2 == 0]
    if upper:
        bottom, top = min(box.y0 for box in upper), max(box.y1 for box in upper)
    else:
        bottom = top = 0.0
    unequal = []
    outside = []
    for name, (layer, place) in design["pins"].items():
        if name.startswith("ds_in_") and place:
            twin = design["pins"].get(name.replace("ds_in_", "ds_out_", 1))
            if not twin or twin[1] is None or twin[1][1] != place[1] or twin[0] != layer:
                unequal.append(name)
            if not bottom <= place[1] / dbu <= top:
                outside.append(name)
    report.check(not unequal, "ds_in_ and ds_out_ pins at the same heights and layers", " ".join(unequal[:4]))
    report.check(not outside, "pass-through pins at the height of the upper macro row",
                 f"{len(outside)} outside {bottom:.2f} to {top:.2f} um")


def check_layers(report, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    bottom = settings.get("MIN_ROUTING_LAYER")
    report.check(top == "M7" and bottom in SIGNAL_LAYERS, "signal routing layers within M1 to M7",
                 f"{bottom} to {top}")
    stray = [f"{net} on {', '.join(sorted(layers - SIGNAL_LAYERS))}"
             for net, layers in design["special_layers"].items()
             if net not in POWER_NETS and layers - SIGNAL_LAYERS]
    high = design["wire_layers"] - SIGNAL_LAYERS
    pins = [name for name, (layer, _) in design["pins"].items() if layer not in SIGNAL_LAYERS and name not in POWER_NETS]
    report.check(not stray and not high and not pins, "M8 and M9 carry power only",
                 "; ".join(stray[:3] + sorted(high) + pins[:3]))
    power = {net: layers for net, layers in design["special_layers"].items() if net in POWER_NETS}
    report.check(all({"M1", "M2", "M5", "M8", "M9"} <= layers for layers in power.values()) and len(power) == 2,
                 "power grid from M1 rails to the M8 and M9 mesh",
                 "; ".join(f"{net}: {' '.join(sorted(layers))}" for net, layers in sorted(power.items())))


def check_scan(report, design, directions):
    components = design["components"]
    flops = {name for name, (master, _) in components.items() if master.startswith("SDF")}
    plain_flops = [name for name, (master, _) in components.items() if re.match(r"DFF|DHL|DLL", master)]
    report.check(not plain_flops, "every register is a scan flip-flop",
                 f"{len(flops)} scan, {len(plain_flops)} plain")

    def is_output(inst, pin):
        return directions.get(components[inst][0], {}).get(pin) == "OUTPUT"

    driver_of = {}
    loads_of = defaultdict(list)
    net_of = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                continue
            if is_output(inst, pin):
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))

    # Clock gate behind each flip-flop
    def clock_source(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None or net not in driver_of:
                return net
            cell, _ = driver_of[net]
            master = components[cell][0]
            inputs = [pin for pin, direction in directions.get(master, {}).items()
                      if direction == "INPUT" and (cell, pin) in net_of]
            if master.startswith("ICG") or len(inputs) != 1:
                return cell
            net = net_of[(cell, inputs[0])]
        return None

    # Buffers and inverters by their pins: one input, one output
    repeaters = {}
    for master, pins in directions.items():
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and not master.startswith(("SDF", "DFF", "ICG")):
            repeaters[master] = (inputs[0], outputs[0])

    stitched = any((name, "SI") in net_of for name in flops)
    if not stitched:
        print("NOTE scan chains are not stitched yet")
        return

    # Follow each chain from its scan input through buffers
    chains = []
    seen = set()
    broken = []
    for chain in range(CHAINS):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        members = []
        for _ in range(len(flops) + 64):
            step = None
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current in visited or current is None:
                    continue
                visited.add(current)
                for inst, pin in loads_of.get(current, []):
                    if pin == "SI" and inst in flops:
                        step = inst
                        break
                    repeater = repeaters.get(components[inst][0])
                    if repeater and pin == repeater[0]:
                        pending.append(net_of.get((inst, repeater[1])))
                if step:
                    break
            if step is None:
                break
            if step in seen:
                broken.append(f"chain {chain} meets {plain(step)} twice")
                break
            seen.add(step)
            members.append(step)
            net = net_of.get((step, "QN"))
        chains.append(members)
    lengths = [len(members) for members in chains]
    report.check(len(chains) == CHAINS and all(lengths) and max(lengths) - min(lengths) <= 1 and not broken,
                 "12 scan chains of equal length", f"lengths {min(lengths)} to {max(lengths)}; " + "; ".join(broken[:2]))
    report.check(seen == flops, "every scan flip-flop on a chain", f"{len(flops - seen)} left out")

    domains = defaultdict(list)
    for chain, members in enumerate(chains):
        for position, inst in enumerate(members):
            source = clock_source(inst)
            if source in components and components[source][0].startswith("ICG"):
                domains[source].append((chain, position))
    scattered = []
    for gate, places in domains.items():
        by_chain = defaultdict(list)
        for chain, position in places:
            by_chain[chain].append(position)
        pieces = sum(1 for positions in by_chain.values() if max(positions) - min(positions) + 1 != len(positions))
        smallest_fit = len(places) <= min(lengths)
        if pieces or (smallest_fit and len(by_chain) > 1):
            scattered.append(f"{plain(gate)} in {len(by_chain)} chains")
    report.check(not scattered, "each clock gate's flip-flops together in one chain",
                 f"{len(domains)} gates; " + "; ".join(scattered[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, for its utilization")
    parser.add_argument("--outline", required=True, help="the outline file, with the area of RTL freeze")
    parser.add_argument("--top", default="calypso")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_config(args.config)
    dbu = design["dbu"]
    core = Box(min(r[0] for r in design["rows"]) / dbu, min(r[1] for r in design["rows"]) / dbu,
               max(r[0] + r[2] * r[4] for r in design["rows"]) / dbu,
               max(r[1] for r in design["rows"]) / dbu + 0.27)
    cells, macros = outline.netlist_area(args.netlist, args.top, args.lef)

    report = Report()
    check_outline(report, design, core, frozen_areas(args.outline), cells, macros)
    boxes, groups = check_macros(report, design, sizes, core)
    check_keepouts(report, design, sizes, boxes, float(settings.get("MACRO_ROWS_HALO_X", 0)),
                   float(settings.get("MACRO_ROWS_HALO_Y", 0)))
    check_pins(report, design, groups)
    check_layers(report, design, settings)
    check_scan(report, design, directions)
    print(f"{report.failures} failed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
