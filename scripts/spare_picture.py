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
ROUTING_LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*$[^;]*?\bTYPE\s+ROUTING\s*;", re.M)
LEF_VIA = re.compile(r"^\s*VIA\s+([^\s;]+)[^;\n]*$", re.M)
TOKEN = re.compile(r"(?:\\.|[^\s()\\])+|[()]")
NUMBER = re.compile(r"-?\d+")
COORDINATE = re.compile(r"-?\d+|\*")
ROTATED = ("E", "W", "FE", "FW")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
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


def section(text, name):
    match = re.search(rf"^{name}\b[^;]*;(.*?)(?:^END {name}|\Z)", text, re.S | re.M)
    return match.group(1) if match else ""


def read_net_statements(stream, names):
    statements = {}
    for line in stream:
        if line.startswith("NETS "):
            break
    current = None
    for line in stream:
        if current is not None:
            current.append(line)
        elif line.startswith("END NETS"):
            break
        else:
            stripped = line.lstrip()
            if not stripped.startswith("- "):
                continue
            words = stripped.split(None, 2)
            if len(words) < 2 or words[1] not in names:
                continue
            current = [line]
        if line.split()[-1:] == [";"]:
            statement = "".join(current)
            statements[TOKEN.findall(statement)[1]] = statement
            current = None
    return statements


def read_def(path, nets=()):
    with open(path) as stream:
        text = "".join(itertools.takewhile(lambda line: not line.startswith("END COMPONENTS"), stream))
        statements = read_net_statements(stream, set(nets)) if nets else {}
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
    vias = set(re.findall(r"^\s*-\s+(\S+)", section(text, "VIAS"), re.M))
    return die, regions, components, scale, vias, statements


def read_path(tokens, scale, layers, vias):
    if not tokens or tokens[0] not in layers:
        raise ValueError(f"unknown routing layer {' '.join(tokens[:1]) or '(none)'}")
    layer, index = tokens[0], 1
    shapes, previous, virtual, via = [], None, False, None
    while index < len(tokens):
        token = tokens[index]
        if token == "TAPER":
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "VIRTUAL":
            virtual = True
            index += 1
        elif token == "(":
            close = tokens.index(")", index) if ")" in tokens[index:] else len(tokens)
            values = tokens[index + 1:close]
            if (close == len(tokens) or len(values) not in (2, 3) or not all(map(COORDINATE.fullmatch, values))
                    or (previous is None and "*" in values[:2])):
                raise ValueError(f"bad point ( {' '.join(values)} )")
            if via:
                raise ValueError(f"wire continues after via {via}")
            x = previous.x if values[0] == "*" else int(values[0]) * scale
            y = previous.y if values[1] == "*" else int(values[1]) * scale
            point = db.DPoint(x, y)
            if previous is not None and not virtual:
                if point.x != previous.x and point.y != previous.y:
                    raise ValueError(f"diagonal segment to ( {' '.join(values)} )")
                shapes.append((layer, db.DBox(previous, point)))
            previous, virtual = point, False
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if (previous is None or len(values) < 6 or values[0] != "(" or values[5] != ")"
                    or not all(NUMBER.fullmatch(value) for value in values[1:5])):
                raise ValueError("bad RECT")
            dx1, dy1, dx2, dy2 = (int(value) * scale for value in values[1:5])
            shapes.append((layer, db.DBox(previous.x + dx1, previous.y + dy1, previous.x + dx2, previous.y + dy2)))
            index += 7
        elif token in vias and previous is not None:
            via = token
            index += 2 if tokens[index + 1:index + 2] and tokens[index + 1] in ORIENTATIONS else 1
        else:
            raise ValueError(f"unexpected {token}")
    return shapes


def read_wiring(statement, scale, layers, vias):
    tokens = TOKEN.findall(statement)
    if tokens[-1] != ";":
        raise ValueError("no closing semicolon")
    sections, current = [], None
    for token in tokens[2:-1]:
        if token == "+":
            current = []
            sections.append(current)
        elif current is not None:
            current.append(token)
    shapes = []
    for words in sections:
        if words[:1] and words[0] in WIRING:
            paths = [[]]
            for word in words[1:]:
                if word == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(word)
            for path in paths:
                shapes += read_path(path, scale, layers, vias)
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
