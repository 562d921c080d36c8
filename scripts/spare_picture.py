#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import DefError

SPARE = re.compile(r"spare_(.+)_(?:\d+|tie_high|tie_low)")
MACRO = re.compile(r"^MACRO\s+(\S+)(.*?)^\s*(?:PIN|OBS|END)\b", re.S | re.M)
ROUTING_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*$[^;]*?\bTYPE\s+ROUTING\s*;", re.M)
LEF_VIA = re.compile(r"^\s*VIA\s+([^\s;]+)[^;\n]*$", re.M)
ROTATED = ("E", "W", "FE", "FW")
MARGIN = 2.0  # um round the cells of each spare group
SKIPPED = ("CORE SPACER", "CORE WELLTAP")  # fillers, decaps and taps cover the core and hide the logic
SPARE_PIXELS = 5  # smallest square drawn for a used spare cell, about 3 um on the whole die
WIRE_WIDTH = 0.6  # um, and never under two pixels
METAL_COLOURS = {"M1": 0xb0b0b0, "M2": 0x00c8ff, "M3": 0x30ff30, "M4": 0xff40ff, "M5": 0xff9000, "M6": 0x4a78ff}
OTHER_METAL = 0xffffff


def fail(message):
    print(message, file=sys.stderr)
    sys.exit(2)


def read_lef(paths):
    macros, layers, vias = {}, set(), set()
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, body in MACRO.findall(text):
            kind = re.search(r"CLASS\s+([^;]*?)\s*;", body)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            width, height = map(float, size.groups()) if size else (0.0, 0.0)
            macros[name] = (kind.group(1) if kind else "CORE", width, height)
        layers.update(ROUTING_LAYER.findall(text))
        vias.update(LEF_VIA.findall(text))
    return macros, layers, vias


def read_def(path, nets=()):
    try:
        source = def_reader.read(path)
        units = source.units(default=None)
        area = source.die_area(default=None)
        if units is None or area is None:
            fail(f"{path}: no UNITS or DIEAREA")
        scale = 1 / float(units)

        def point(x, y):
            return db.DPoint(x * scale, y * scale)

        die = sum((point(x, y) for x, y in area), db.DBox())
        regions = [db.DBox(point(x0, y0), point(x1, y1))
                   for region in source.regions().values() for x0, y0, x1, y1 in region.boxes]
        components = [(name, component.master, component.x * scale, component.y * scale, component.orientation)
                      for name, component in source.components().items() if component.x is not None]
        vias = {def_reader.read_via(statement.text)[0] for statement in source.statements("VIAS")}
        entries = source.entries("NETS") if nets else {}
    except DefError as error:
        fail(str(error))
    statements = {name: entries[name].text for name in nets if name in entries}
    return die, regions, components, scale, vias, statements


def read_wiring(statement, scale, layers, vias):
    """Boxes of the wires of a net by layer. A wire must not go on from a via, whose other metal is unknown here."""
    try:
        net = def_reader.read_net(statement, layers=layers, vias=vias)
    except DefError as error:
        raise ValueError(error.detail)
    shapes = []
    for path in net.paths:
        previous, via = None, None
        for step in path.steps:
            kind = step[0]
            if kind in ("point", "virtual"):
                if via:
                    raise ValueError(f"wire continues after via {via}")
                point = db.DPoint(step[1] * scale, step[2] * scale)
                if previous is not None and kind == "point":
                    if point.x != previous.x and point.y != previous.y:
                        extension = f" {step[3]}" if step[3] != def_reader.NO_EXTENSION else ""
                        raise ValueError(f"diagonal segment to ( {step[1]} {step[2]}{extension} )")
                    shapes.append((path.layer, db.DBox(previous, point)))
                previous = point
            elif kind == "rect":
                dx1, dy1, dx2, dy2 = (value * scale for value in step[1:5])
                shapes.append((path.layer, db.DBox(previous.x + dx1, previous.y + dy1,
                                                   previous.x + dx2, previous.y + dy2)))
            else:
                via = step[1]
    if not shapes:
        raise ValueError("no routing")
    return shapes


def read_names(path, what):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    with open(path) as stream:
        names = list(dict.fromkeys(line.strip() for line in stream if line.strip()))
    if not names:
        fail(f"{path}: no {what}")
    return names


def widened(box, size):
    return box.enlarged(max(0.0, (size - box.width()) / 2), max(0.0, (size - box.height()) / 2))


def main():
    parser = argparse.ArgumentParser(
        description="Layout picture of a DEF with its spare cell groups marked",
        epilog="Spare groups are red, dimmed when --used is given, and used spare cells yellow. "
               "Wires are drawn by metal: M1 grey, M2 cyan, M3 green, M4 magenta, M5 orange, M6 blue "
               "and higher metals white.")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeatable)")
    parser.add_argument("--width", type=int, default=1200, help="image width in pixels")
    parser.add_argument("--used", metavar="FILE", help="spare cell instances taken by a change, one a line")
    parser.add_argument("--nets", metavar="FILE", help="nets whose routing is drawn, DEF names one a line")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this region, in um")
    arguments = parser.parse_args()

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            fail(f"{path}: no such file")
    used = read_names(arguments.used, "spare cells") if arguments.used else []
    nets = read_names(arguments.nets, "nets") if arguments.nets else []
    if arguments.window:
        x0, y0, x1, y1 = arguments.window
        if x1 <= x0 or y1 <= y0:
            fail(f"--window {x0} {y0} {x1} {y1}: empty region")
    macros, metals, lef_vias = read_lef(arguments.lef)
    die, regions, components, scale, def_vias, statements = read_def(arguments.def_file, nets)

    # SORT COMPONENTS
    cells, blocks, groups, spare_cells = [], [], {}, {}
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
            spare_cells[name] = box
    if not groups:
        fail(f"{arguments.def_file}: no spare cells")
    spares = [box.enlarged(MARGIN, MARGIN) for box in groups.values()]

    # USED SPARES AND CHANGED NETS
    unknown = [name for name in used if name not in spare_cells]
    if unknown:
        fail(f"{arguments.used}: not a spare cell of {arguments.def_file}: {' '.join(unknown)}")
    missing = [name for name in nets if name not in statements]
    if missing:
        fail(f"{arguments.nets}: not in the NETS of {arguments.def_file}: {' '.join(missing)}")
    wires = {}
    for name in nets:
        try:
            shapes = read_wiring(statements[name], scale, metals, lef_vias | def_vias)
        except ValueError as error:
            fail(f"{arguments.def_file}: net {name}: {error}")
        for layer, box in shapes:
            wires.setdefault(layer, []).append(box)

    # LAYOUT AND VIEW
    if arguments.window:
        frame = db.DBox(*arguments.window)
    else:
        border = 2 * die.width() / arguments.width  # two pixels, so the die outline is not clipped
        frame = die.enlarged(border, border)
    pixel = frame.width() / arguments.width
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
    if used:
        layers[-1] = (spares, 0x601818, 0xa03030, 0)
    width = max(WIRE_WIDTH, 2 * pixel)
    for layer in sorted(wires, key=lambda name: (len(name), name)):
        boxes = [widened(box, width) for box in wires[layer]]
        colour = METAL_COLOURS.get(layer, OTHER_METAL)
        layers.append((boxes, colour, colour, 0))
    if used:
        layers.append(([widened(spare_cells[name], SPARE_PIXELS * pixel) for name in used], 0xffe000, 0xffe000, 0))
    for number, (boxes, fill, outline, dither) in enumerate(layers, 1):
        target = top.shapes(layout.layer(number, 0))
        for box in boxes:
            target.insert(box)
        properties = lay.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color, properties.frame_color, properties.dither_pattern = fill, outline, dither
        view.insert_layer(view.end_layers(), properties)

    # IMAGE
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.png, arguments.width, height, 0, 3, 0, frame, False)
    print(f"{arguments.png}: {arguments.width} x {height} px, {len(groups)} spare groups")
    if used or nets:
        count = sum(len(boxes) for boxes in wires.values())
        print(f"{len(used)} used spare cells, {len(nets)} nets with {count} wire shapes")


if __name__ == "__main__":
    main()
