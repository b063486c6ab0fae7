#!/usr/bin/env python3
"""Picture of the floorplan from a DEF: macros, the registers of each unit and the spare cells, no wires."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Register name patterns by unit and their colours
UNITS = [
    ("cell buffer groups", r"buffer\.groups\[", 0x2E86DE),
    ("write station and ingress", r"(ingress_unit|buffer\.station|buffer\.sequencer)\.", 0x27AE60),
    ("pass-through", r"downstream\.", 0xE67E22),
    ("channel 0", r"channels\[0\]\.", 0xC0392B),
    ("channel 1", r"channels\[1\]\.", 0x8E44AD),
    ("link manager and scheduler", r"(links|scheduler)\.", 0x16A085),
    ("arbiter, registers and report", r"(buffer\.arbiter|registers|report)\.", 0xF1C40F),
]
SPARE = re.compile(r"spare_|registers\.revision_ties\.")
SPARE_COLOUR = 0x000000
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_def(path):
    die = None
    components = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[2], numbers[3]
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orientation = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
    if die is None or not components:
        raise SystemExit(f"floorplan picture: no die or no components in {path}")
    return die, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        text = open(lef).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[macro] = (float(width), float(height))

    (die_x, die_y), components = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    top.shapes(outline).insert(db.Box(0, 0, die_x, die_y))
    unit_layers = [layout.layer(10 + index, 0) for index in range(len(UNITS))]
    spare_layer = layout.layer(30, 0)
    marker = 600
    counts = [0] * len(UNITS)
    spares = 0
    for name, master, x, y, _ in components:
        if master in sizes:
            width, height = sizes[master]
            top.shapes(macros).insert(db.Box(x, y, x + round(width * 1000), y + round(height * 1000)))
            continue
        if SPARE.match(name):
            # drawn larger, since a cluster is only a few um across
            top.shapes(spare_layer).insert(db.Box(x - marker, y - marker, x + 2 * marker, y + 2 * marker))
            spares += 1
            continue
        if not re.match(r"SDF|DFF", master):
            continue
        for index, (_, pattern, _) in enumerate(UNITS):
            if re.match(pattern, name):
                top.shapes(unit_layers[index]).insert(db.Box(x, y, x + marker, y + marker))
                counts[index] += 1
                break

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer_index, fill, frame in ((outline, None, 0x000000), (macros, 0xAAB7B8, 0x566573)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer_index).layer}/0"
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else 0xFFFFFF
        properties.dither_pattern = 0 if fill is not None else 1
        view.insert_layer(view.end_layers(), properties)
    for source, colour in [(f"{10 + index}/0", colour) for index, (_, _, colour) in enumerate(UNITS)] + [
        ("30/0", SPARE_COLOUR)
    ]:
        properties = lay.LayerPropertiesNode()
        properties.source = source
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    height = round(args.width * die_y / die_x)
    view.save_image(args.output, args.width, height)
    for (label, _, colour), count in zip(UNITS, counts):
        print(f"#{colour:06x} {label}: {count} registers")
    print(f"#{SPARE_COLOUR:06x} spare and metal revision cells: {spares}")


if __name__ == "__main__":
    main()
