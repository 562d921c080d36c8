#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SPARE = re.compile(r"spare_(.+)_(?:\d+|tie_high|tie_low)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^\s*(?:PIN|OBS|END)\b", re.S | re.M)
ROTATED = ("E", "W", "FE", "FW")
MARGIN = 2.0  # um round the cells of each spare group
SKIPPED = ("CORE SPACER", "CORE WELLTAP")  # fillers, decaps and taps cover the core and hide the logic


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as stream:
            for name, body in MACRO.findall(stream.read()):
                kind = re.search(r"CLASS\s+([^;]*?)\s*;", body)
                size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
                width, height = map(float, size.groups()) if size else (0.0, 0.0)
                macros[name] = (kind.group(1) if kind else "CORE", width, height)
    return macros


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)(?:^END {name}|\Z)", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as stream:
        text = "".join(itertools.takewhile(lambda line: not line.startswith("END COMPONENTS"), stream))
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA([^;]*)", text)
    if not units or not area:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = 1 / float(units.group(1))

    def points(body):
        return [db.DPoint(int(x) * scale, int(y) * scale) for x, y in POINT.findall(body)]

    die = sum(points(area.group(1)), db.DBox())
    corners = points(section(text, "REGIONS"))
    regions = [db.DBox(*corners[index:index + 2]) for index in range(0, len(corners) - 1, 2)]
    components = [(name, macro, int(x) * scale, int(y) * scale, orientation)
                  for name, macro, x, y, orientation in COMPONENT.findall(section(text, "COMPONENTS"))]
    return die, regions, components


def main():
    parser = argparse.ArgumentParser(description="Layout picture of a DEF with its spare cell groups marked")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeatable)")
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    macros = read_lef(arguments.lef)
    die, regions, components = read_def(arguments.def_file)

    # SORT COMPONENTS
    cells, blocks, groups = [], [], {}
    for name, macro, x, y, orientation in components:
        if macro not in macros:
            fail(f"{arguments.def_file}: no LEF macro {macro} for {name}")
        kind, width, height = macros[macro]
        width, height = (height, width) if orientation in ROTATED else (width, height)
        box = db.DBox(x, y, x + width, y + height)
        if kind.startswith("BLOCK"):
            blocks.append(box)
        elif not kind.startswith(SKIPPED):
            cells.append(box)
        spare = SPARE.fullmatch(name)
        if spare:
            groups[spare.group(1)] = groups.get(spare.group(1), db.DBox()) + box
    if not groups:
        fail(f"{arguments.def_file}: no spare cells")
    spares = [box.enlarged(MARGIN, MARGIN) for box in groups.values()]

    # LAYOUT AND VIEW
    layout = db.Layout()
    top = layout.create_cell("TOP")
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()  # a new view draws only the top cell's frame and name
    layers = [  # shapes, fill, frame, dither pattern (0 solid, 1 hollow)
        (cells, 0x3c5064, 0x3c5064, 0),
        (blocks, 0x6c6288, 0x8c84a8, 0),
        (regions, 0x000000, 0x40b090, 1),
        ([die], 0x000000, 0xb0b0b0, 1),
        (spares, 0xff2020, 0xff2020, 0),
    ]
    for number, (boxes, fill, frame, dither) in enumerate(layers, 1):
        target = top.shapes(layout.layer(number, 0))
        for box in boxes:
            target.insert(box)
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color, properties.frame_color, properties.dither_pattern = fill, frame, dither
        view.insert_layer(view.end_layers(), properties)

    # IMAGE
    border = 2 * die.width() / arguments.width  # two pixels, so the die outline is not clipped
    frame = die.enlarged(border, border)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 3, 0, frame, False)
    print(f"{arguments.png}: {arguments.width} x {height} px, {len(groups)} spare groups")


if __name__ == "__main__":
    main()
