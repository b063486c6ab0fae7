#!/usr/bin/env python3
"""Repeater spacing of the buses from the platform's layer RC and the slow-corner cells."""
import argparse
import gzip
import math
import re


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def layer_rc(path):
    layers = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return layers


def cell_text(library, cell):
    start = library.index("cell (%s)" % cell)
    end = library.find("\n  cell (", start + 1)
    return library[start:end if end > 0 else len(library)]


def pin_text(cell, pin):
    start = cell.index("pin (%s)" % pin)
    end = cell.find("\n    pin (", start + 1)
    return cell[start:end if end > 0 else len(cell)]


def tables(text, kind):
    pattern = kind + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);"
    found = []
    for match in re.finditer(pattern, text, re.S):
        index_1 = [float(value) for value in match.group(1).split(",")]
        index_2 = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        found.append((index_1, index_2, rows))
    return found


def lookup(table, first, second):
    index_1, index_2, rows = table
    row = rows[index_1.index(first)]
    return row[index_2.index(second)]


def arc_at(text, kind, slew, load):
    """Mean of the rise and fall tables of an arc at a table point."""
    values = [lookup(table, slew, load) for table in tables(text, "cell_" + kind)]
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rc", required=True, help="the platform's layer RC script")
    parser.add_argument("--buffers", required=True, help="Liberty of the buffers at the slow corner")
    parser.add_argument("--registers", required=True, help="Liberty of the registers at the slow corner")
    parser.add_argument("--period", type=float, default=709.0)
    parser.add_argument("--uncertainty", type=float, default=25.0)
    parser.add_argument("--derate", type=float, default=0.05)
    arguments = parser.parse_args()

    # Repeater: BUFx4 at 20 ps input slew, driver resistance from the slope between two loads
    buffer = cell_text(read_text(arguments.buffers), "BUFx4_ASAP7_75t_L")
    output = pin_text(buffer, "Y")
    input_cap = float(re.search(r"capacitance : ([\d.]+)", pin_text(buffer, "A")).group(1))
    low, high = 11.52, 46.08
    delay_low = (arc_at(output, "rise", 20, low) + arc_at(output, "fall", 20, low)) / 2
    delay_high = (arc_at(output, "rise", 20, high) + arc_at(output, "fall", 20, high)) / 2
    resistance = (delay_high - delay_low) / (high - low)
    intrinsic = delay_low - resistance * low
    print("repeater BUFx4_ASAP7_75t_L at SS: intrinsic %.1f ps, drive %.3f kohm, input %.3f fF"
          % (intrinsic, resistance, input_cap))

    # Station register: clock to output into one repeater, and setup, both at 20 ps slews
    register = cell_text(read_text(arguments.registers), "SDFHx1_ASAP7_75t_L")
    clock_to_output = arc_at(pin_text(register, "QN"), "rise", 20, 1.44) / 2 + \
        arc_at(pin_text(register, "QN"), "fall", 20, 1.44) / 2
    setup = max(lookup(table, 20, 20) for table in
                tables(pin_text(register, "D").split("setup_rising", 1)[1], "(?:rise|fall)_constraint")[:2])
    budget = (arguments.period - arguments.uncertainty - setup - clock_to_output) / (1 + arguments.derate)
    print("station SDFHx1_ASAP7_75t_L at SS: clock to output %.1f ps, setup %.1f ps" % (clock_to_output, setup))
    print("hop budget: (%.0f - %.0f - %.1f - %.1f) / %.2f = %.0f ps"
          % (arguments.period, arguments.uncertainty, setup, clock_to_output, 1 + arguments.derate, budget))

    # Delay of a repeated wire per um: f(s) = a / s + b + k s
    a = intrinsic + resistance * input_cap
    print("layer  r ohm/um  c fF/um  best spacing um  delay ps/mm  within 10% um  reach in budget um")
    for layer, (wire_r, wire_c) in sorted(layer_rc(arguments.rc).items()):
        if layer not in ("M4", "M5", "M6", "M7"):
            continue
        b = resistance * wire_c + wire_r * input_cap
        k = wire_r * wire_c / 2
        best = math.sqrt(a / k)
        per_um = b + 2 * math.sqrt(a * k)
        limit_sum = 1.1 * per_um - b
        longest = (limit_sum + math.sqrt(limit_sum ** 2 - 4 * k * a)) / (2 * k)
        print("%-5s  %7.2f  %7.4f  %15.0f  %11.0f  %13.0f  %17.0f"
              % (layer, wire_r * 1000, wire_c, best, per_um * 1000, longest, budget / per_um))


if __name__ == "__main__":
    main()
