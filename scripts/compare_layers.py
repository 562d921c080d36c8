#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NO_EXTENSION = -1
SHOWN = 10                                   # offending items printed per kind

MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


class CheckError(Exception):
    pass


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def plain(name):
    return name.replace("\\", "")


# TECHNOLOGY
def read_technology(path):
    """Type of every LEF layer in stack order, and the layers of every fixed via."""
    layers = {}
    vias = {}
    block = None
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if block is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layers[words[1]] = ""
                elif words[0] == "VIA" and len(words) >= 2:
                    vias[words[1]] = []
                elif words[0] not in ("VIARULE", "MACRO", "SITE") or len(words) < 2:
                    continue
                block = (words[0], words[1])
                continue
            kind, name = block
            if words[:2] == ["END", name]:
                block = None
            elif kind == "LAYER" and words[0] == "TYPE" and not layers[name]:
                layers[name] = words[1].rstrip(";")
            elif kind == "VIA" and words[0] == "LAYER" and words[1].rstrip(";") not in vias[name]:
                vias[name].append(words[1].rstrip(";"))
            elif kind == "VIA" and words[0] == "LAYERS":
                vias[name] = words[1:4]
    if not layers:
        raise CheckError(f"{path}: no layers")
    return layers, vias


def read_layer_names(path):
    """GDS layer and datatype to name, from the lefdef layer map of a KLayout technology file."""
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path}: {error}")
    entry = root.find("reader-options/lefdef/layer-map")
    if entry is None or not entry.text:
        raise CheckError(f"{path}: no LEF/DEF layer map")
    names = {(int(layer), int(datatype)): name for name, layer, datatype in MAP_ENTRY.findall(entry.text)}
    if not names:
        raise CheckError(f"{path}: cannot read the LEF/DEF layer map")
    return names


# DEF
def point(tokens, position, previous):
    """The point opening at tokens[position], with '*' taken from the previous point."""
    close = tokens.index(")", position)
    values = tokens[position + 1:close]
    if len(values) not in (2, 3):
        raise ValueError
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else NO_EXTENSION
    return (x, y, extension), close + 1


def read_wiring(tokens, position, end, special, technology, elements):
    """Elements of one wiring clause from its first layer, and where the clause ends."""
    layers, vias = technology
    while True:
        layer = tokens[position]
        if layers.get(layer) != "ROUTING":
            raise ValueError
        position += 1
        style = []
        if special:
            style.append(tokens[position])
            position += 1
        while position < end:
            if tokens[position] == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                style += tokens[position + 1:position + 3]
                position += 3
            elif tokens[position] in ("TAPERRULE", "STYLE"):
                style += tokens[position:position + 2]
                position += 2
            elif tokens[position] == "TAPER":
                style.append("TAPER")
                position += 1
            else:
                break
        style = tuple(style)

        current = None
        mask = None
        alone = True
        while position < end and tokens[position] not in ("NEW", "+"):
            word = tokens[position]
            if word == "(":
                here, position = point(tokens, position, current)
                if current is not None:
                    ends = sorted((current, here))
                    elements.append(("wire", layer, *ends[0], *ends[1], style, mask))
                    alone = False
                current = here
                mask = None
            elif word == "MASK":
                mask = tokens[position + 1]
                position += 2
            elif word == "VIRTUAL":
                here, position = point(tokens, position + 1, current)
                elements.append(("virtual", layer, current[0], current[1], here[0], here[1]))
                current = here
                alone = False
            elif word == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise ValueError
                x0, y0, x1, y1 = (int(value) for value in tokens[position + 2:position + 6])
                elements.append(("rect", layer, current[0] + x0, current[1] + y0, current[0] + x1, current[1] + y1,
                                 style, mask))
                position += 7
                mask = None
                alone = False
            else:
                if word not in vias or current is None:
                    raise ValueError
                position += 1
                orientation = "N"
                if position < end and tokens[position] in ORIENTATIONS:
                    orientation = tokens[position]
                    position += 1
                array = ()
                if position < end and tokens[position] == "DO":
                    if tokens[position + 2] != "BY" or tokens[position + 4] != "STEP":
                        raise ValueError
                    array = tuple(int(tokens[position + index]) for index in (1, 3, 5, 6))
                    position += 7
                elements.append(("via", word, current[0], current[1], orientation, array, style, mask))
                mask = None
                alone = False
                metals = [name for name in vias[word] if layers.get(name) == "ROUTING"]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
        if current is None:
            raise ValueError
        if alone:
            elements.append(("wire", layer, *current, *current, style, mask))
        if position < end and tokens[position] == "NEW":
            position += 1
            continue
        return position


def read_net(statement, special, technology):
    """Name, connections, other attributes and routing elements of one NETS or SPECIALNETS statement."""
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise CheckError(f"cannot read net {statement[:100]}")
    end = len(tokens) - 1
    connections = []
    attributes = []
    elements = []
    position = 2
    try:
        while position < end and tokens[position] == "(":
            close = tokens.index(")", position)
            connections.append(" ".join(tokens[position + 1:close]))
            position = close + 1
        while position < end:
            if tokens[position] != "+":
                raise ValueError
            keyword = tokens[position + 1]
            if keyword in WIRING:
                start = position + 2 + (keyword == "SHIELD")
                position = read_wiring(tokens, start, end, special, technology, elements)
            elif special and keyword in ("RECT", "POLYGON"):
                layer = tokens[position + 2]
                if technology[0].get(layer) != "ROUTING":
                    raise ValueError
                stop = next((index for index in range(position + 3, end) if tokens[index] == "+"), end)
                shape = tuple(token for token in tokens[position + 3:stop] if token not in "()")
                elements.append((keyword.lower(), layer, shape))
                position = stop
            elif special and keyword == "VIA":
                name = tokens[position + 2]
                if name not in technology[1]:
                    raise ValueError
                position += 3
                orientation = "N"
                if tokens[position] in ORIENTATIONS:
                    orientation = tokens[position]
                    position += 1
                while position < end and tokens[position] == "(":
                    here, position = point(tokens, position, None)
                    elements.append(("via", name, here[0], here[1], orientation, (), (), None))
            else:
                stop = next((index for index in range(position + 2, end) if tokens[index] == "+"), end)
                attributes.append(" ".join(tokens[position + 1:stop]))
                position = stop
    except (ValueError, IndexError, TypeError):
        where = " ".join(tokens[max(position - 4, 0):position + 8])
        raise CheckError(f"cannot read the routing of net {plain(tokens[1])} near '{where}'")
    return tokens[1], tuple(sorted(connections)), tuple(sorted(attributes)), elements


def fingerprint(elements):
    text = "\n".join(sorted(map(repr, elements)))
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


def read_via(statement, layers):
    tokens = statement.split()
    if len(tokens) < 3 or tokens[0] != "-":
        raise CheckError(f"cannot read via {statement[:100]}")
    names = []
    for index, word in enumerate(tokens):
        if word == "LAYERS":
            names += tokens[index + 1:index + 4]
        elif word in ("RECT", "POLYGON") and tokens[index - 1] == "+":
            names.append(tokens[index + 1])
    names = list(dict.fromkeys(names))
    if not names or any(name not in layers for name in names):
        raise CheckError(f"cannot read the layers of via {tokens[1]}")
    return tokens[1], names


def read_component(statement):
    tokens = statement.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise CheckError(f"cannot read component {statement[:100]}")
    place = ("UNPLACED",)
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
            if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                raise CheckError(f"cannot read the place of component {plain(tokens[1])}")
            place = (word, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
    return tokens[1], (tokens[2], *place)


def read_def(path, technology):
    """Components, pins and nets of a DEF, read in one pass. Nets keep their statement for a closer look later."""
    layers, lef_vias = technology
    vias = dict(lef_vias)
    layout = {"components": {}, "pins": {}, "specialnets": {}, "nets": {}, "vias": vias, "sections": set()}
    section = None
    lines = []
    with open_text(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                word = text.split(" ", 1)[0]
                if word in SECTIONS:
                    section = word
                    layout["sections"].add(word)
                continue
            if text == "END " + section:
                if lines:
                    raise CheckError(f"{path}: unfinished statement at the end of {section}")
                section = None
                continue
            if not text or text.startswith("#"):
                continue
            lines.append(text)
            if not text.endswith(";"):
                continue
            statement = " ".join(lines)
            lines = []
            if section == "VIAS":
                name, names = read_via(statement, layers)
                vias[name] = names
            elif section == "COMPONENTS":
                name, place = read_component(statement)
                layout["components"][name] = place
            elif section == "PINS":
                tokens = statement.split()
                layout["pins"][tokens[1]] = " ".join(tokens)
            else:
                special = section == "SPECIALNETS"
                name, connections, attributes, elements = read_net(statement, special, (layers, vias))
                record = (connections, attributes, fingerprint(elements), statement)
                layout["specialnets" if special else "nets"][plain(name)] = record
    if section is not None:
        raise CheckError(f"{path}: section {section} has no end")
    if not layout["nets"]:
        raise CheckError(f"{path}: no nets")
    if not layout["components"]:
        raise CheckError(f"{path}: no components")
    return layout


# DEF COMPARISON
def layers_of(element, vias):
    return vias[element[1]] if element[0] == "via" else [element[1]]


def show(element):
    kind, layer = element[:2]
    if kind == "wire":
        x0, y0, e0, x1, y1, e1 = element[2:8]
        extensions = f" ext {e0} {e1}" if e0 != NO_EXTENSION or e1 != NO_EXTENSION else ""
        return f"wire {layer} ( {x0} {y0} ) ( {x1} {y1} ){extensions}"
    if kind == "via":
        return f"via {layer} at ( {element[2]} {element[3]} ) {element[4]}"
    if kind == "rect":
        return f"rect {layer} ( {element[2]} {element[3]} ) ( {element[4]} {element[5]} )"
    return f"{kind} {layer} {' '.join(map(str, element[2:]))}"


def routing_balance(base_record, eco_record, special, technology, vias):
    """Count of every routing element of one net in the ECO layout less its count in the base layout."""
    balance = collections.Counter()
    for record, sign in ((base_record, -1), (eco_record, 1)):
        if record is not None:
            for element in read_net(record[3], special, (technology[0], vias))[3]:
                balance[element] += sign
    return balance


def by_layer(balance, vias):
    """Elements per layer that only the base or only the ECO layout holds."""
    difference = collections.defaultdict(lambda: ([], []))
    for element, count in balance.items():
        if count:
            for layer in layers_of(element, vias):
                difference[layer][count > 0].extend([element] * abs(count))
    return difference


def compare_defs(base, eco, listed, technology):
    failures = collections.defaultdict(list)
    vias = dict(base["vias"])
    for name, names in eco["vias"].items():
        if vias.get(name, names) != names:
            failures["vias"].append(f"via {name} is defined on {' '.join(vias[name])} in the base layout "
                                    f"and on {' '.join(names)} in the ECO layout")
        vias[name] = names

    # Components and pins
    for kind, label in (("components", "component"), ("pins", "pin")):
        for name in sorted(set(base[kind]) | set(eco[kind])):
            before = base[kind].get(name)
            after = eco[kind].get(name)
            if before == after:
                continue
            if before is None or after is None:
                where = "ECO" if before is None else "base"
                failures[kind].append(f"{label} {plain(name)} is only in the {where} layout")
            elif kind == "components":
                failures[kind].append(f"{label} {plain(name)} is {' '.join(map(str, before))} in the base layout "
                                      f"and {' '.join(map(str, after))} in the ECO layout")
            else:
                failures[kind].append(f"{label} {plain(name)} differs")

    # Nets and special nets
    total = collections.Counter()
    summary = collections.Counter()
    for kind in ("specialnets", "nets"):
        special = kind == "specialnets"
        for name in sorted(set(base[kind]) | set(eco[kind])):
            before = base[kind].get(name)
            after = eco[kind].get(name)
            if before == after:
                if name in listed and not special:
                    summary["unchanged"] += 1
                continue
            routed = before is None or after is None or before[2] != after[2]
            balance = routing_balance(before, after, special, technology, vias) if routed else {}
            total.update(balance)
            if name in listed and not special:
                summary["new" if before is None else "removed" if after is None else "changed"] += 1
                continue
            label = "special net" if special else "net"
            if before is None or after is None:
                where = "ECO" if before is None else "base"
                failures[kind].append(f"{label} {name} is only in the {where} layout")
                continue
            if before[0] != after[0]:
                failures[kind].append(f"{label} {name} connects other pins")
            if before[1] != after[1]:
                failures[kind].append(f"{label} {name} has other attributes: "
                                      f"{' + '.join(before[1])} against {' + '.join(after[1])}")
            difference = by_layer(balance, vias)
            for layer in sorted(difference, key=list(technology[0]).index):
                removed, added = difference[layer]
                first = f"base {show(min(removed, key=repr))}" if removed else f"ECO {show(min(added, key=repr))}"
                failures[kind].append(f"{label} {name} {layer}: {len(removed)} shapes only in the base layout, "
                                      f"{len(added)} only in the ECO layout, first {first}")
    missing = sorted(name for name in listed if name not in base["nets"] and name not in eco["nets"])
    failures["nets"] += [f"listed net {name} is in neither layout" for name in missing]

    # A shape that only moves from one net to another leaves its mask as it was
    layer_counts = {layer: (len(removed), len(added)) for layer, (removed, added) in by_layer(total, vias).items()}
    return failures, layer_counts, summary


# GDS
def compare_gds(base_path, eco_path, layer_names):
    """Layers of the top cell's hierarchy that differ, with counts and a first difference each."""
    try:
        import klayout.db as db
    except ImportError:
        raise CheckError(f"the GDS comparison needs the klayout Python module, which {sys.executable} cannot "
                         f"import; run the script with $PYTHON_EXE")
    layouts = []
    for path in (base_path, eco_path):
        if not os.path.isfile(path):
            raise CheckError(f"{path}: no such file")
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{path}: {len(tops)} top cells, one expected")
        layouts.append(layout)
    base, eco = layouts
    if base.top_cell().name != eco.top_cell().name:
        raise CheckError(f"top cells {base.top_cell().name} and {eco.top_cell().name} differ")

    # An instance changes every layer its cell's hierarchy draws on
    hierarchy = {}

    def cell_layers(layout, index):
        key = (id(layout), index)
        if key not in hierarchy:
            cell = layout.cell(index)
            hierarchy[key] = [(layout.get_info(layer).layer, layout.get_info(layer).datatype)
                              for layer in layout.layer_indexes() if not cell.bbox(layer).empty()]
        return hierarchy[key]

    changes = collections.defaultdict(lambda: [0, 0, None])
    notes = []
    problems = []
    where = {"cell": None, "layer": None}

    def record(layers, side, text):
        for layer in layers:
            entry = changes[layer]
            entry[side] += 1
            if entry[2] is None:
                entry[2] = f"{'base' if side == 0 else 'ECO'} {text} in cell {where['cell']}"

    def shape_event(side):
        return lambda shape, _: record([where["layer"]], side, str(shape))

    def instance_event(side):
        layout = layouts[side]
        return lambda instance, _: record(cell_layers(layout, instance.cell_index), side,
                                          f"instance of {layout.cell(instance.cell_index).name} {instance.trans}")

    diff = db.LayoutDiff()
    diff.on_begin_cell = lambda a, b: where.update(cell=(a or b).name)
    diff.on_begin_layer = lambda info, a, b: where.update(layer=(info.layer, info.datatype))
    for side, suffix in enumerate(("a_only", "b_only")):
        for kind in ("box", "polygon", "path", "text", "edge", "edge_pair"):
            setattr(diff, f"on_{kind}_in_{suffix}", shape_event(side))
        setattr(diff, f"on_instance_in_{suffix}", instance_event(side))
    diff.on_cell_in_a_only = lambda cell: notes.append(f"cell {cell.name} is only in the base GDS")
    diff.on_cell_in_b_only = lambda cell: notes.append(f"cell {cell.name} is only in the ECO GDS")
    diff.on_dbu_differs = lambda a, b: problems.append(f"database units {a} and {b} differ")
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties
    same = diff.compare(base.top_cell(), eco.top_cell(), flags)
    if not same and not changes and not notes:
        problems.append("the layouts differ in a way no layer shows")
    return changes, notes, problems


def gds_name(layer, names):
    return names.get(layer, f"{layer[0]}/{layer[1]}")


# MAIN
def read_list(path):
    with open(path) as stream:
        names = [line.split("#")[0].strip() for line in stream]
    return {plain(name) for name in names if name}


def main():
    parser = argparse.ArgumentParser(
        description="Compare a metal-only ECO layout with its base: cells, pins and special nets must be equal, "
                    "every net off the list must keep its routing, and the layers that differ are the masks "
                    "the change makes new.")
    parser.add_argument("base_def", help="base layout DEF, plain or gzipped")
    parser.add_argument("eco_def", help="ECO layout DEF, plain or gzipped")
    parser.add_argument("--changed-nets", required=True, metavar="FILE",
                        help="nets the ECO may change, add or remove, one a line as in the DEF, with or without "
                             "the backslashes of escaped names; '#' starts a comment")
    parser.add_argument("--gds", nargs=2, metavar=("BASE_GDS", "ECO_GDS"),
                        help="also compare the GDS files' top cells; needs the klayout Python module")
    parser.add_argument("--expect-layers", metavar="LIST",
                        help="comma-separated metal and cut layers that must be exactly the changed ones, "
                             "such as M2,V2,M3")
    parser.add_argument("--lef", default=TECH_LEF, help="technology LEF with the layers and vias "
                                                        "(default: the ASAP7 platform's)")
    parser.add_argument("--layer-map", default=TECHNOLOGY,
                        help="KLayout technology file whose LEF/DEF layer map names the GDS layers "
                             "(default: the ASAP7 platform's asap7.lyt)")
    arguments = parser.parse_args()

    failures = collections.defaultdict(list)
    try:
        technology = read_technology(arguments.lef)
        listed = read_list(arguments.changed_nets)
        started = time.monotonic()
        layouts = [read_def(path, technology) for path in (arguments.base_def, arguments.eco_def)]
        for path, layout in zip((arguments.base_def, arguments.eco_def), layouts):
            missing = [section for section in SECTIONS[1:] if section not in layout["sections"]]
            if missing:
                raise CheckError(f"{path}: no {' '.join(missing)} section")
        def_failures, layer_counts, summary = compare_defs(*layouts, listed, technology)
        failures.update(def_failures)
        def_time = time.monotonic() - started
        if arguments.gds:
            names = read_layer_names(arguments.layer_map)
            started = time.monotonic()
            gds_changes, gds_notes, gds_problems = compare_gds(*arguments.gds, names)
            gds_time = time.monotonic() - started
    except (OSError, CheckError) as error:
        print(f"cannot check: {error}", file=sys.stderr)
        return 2

    # DEF report
    layers, _ = technology
    stack = [name for name, kind in layers.items() if kind in ("ROUTING", "CUT")]
    for label, layout in zip(("base", "ECO"), layouts):
        print(f"{label:5} {len(layout['components'])} components, {len(layout['pins'])} pins, "
              f"{len(layout['specialnets'])} special nets, {len(layout['nets'])} nets")
    print(f"listed nets {len(listed)}: {summary['changed']} changed, {summary['new']} new, "
          f"{summary['removed']} removed, {summary['unchanged']} unchanged")
    print(f"\n{'layer':6} {'base only':>9} {'ECO only':>9}")
    changed = []
    for layer in stack:
        removed, added = layer_counts.get(layer, (0, 0))
        if removed or added:
            changed.append(layer)
        print(f"{layer:6} {removed:9d} {added:9d}  {'changed' if removed or added else 'same'}")
    figure = " ".join(changed) or "none"
    print(f"changed layers: {figure} ({len(changed)} mask{'' if len(changed) == 1 else 's'})")
    print(f"DEF compared in {def_time:.1f} s")

    # GDS report
    if arguments.gds:
        print(f"\n{'GDS layer':18} {'base only':>9} {'ECO only':>9}  first difference")
        gds_changed = []
        for layer in sorted(gds_changes):
            removed, added, first = gds_changes[layer]
            name = gds_name(layer, names)
            print(f"{layer[0]:>3}/{layer[1]:<3} {name:10} {removed:9d} {added:9d}  {first}")
            mask = name.split(".")[0]
            if mask not in gds_changed:
                gds_changed.append(mask)
        gds_changed.sort(key=lambda name: (stack.index(name) if name in stack else len(stack), name))
        figure = " ".join(gds_changed) or "none"
        print(f"GDS changed layers: {figure} ({len(gds_changed)} mask{'' if len(gds_changed) == 1 else 's'})")
        print(f"GDS compared in {gds_time:.1f} s")
        for note in gds_notes[:SHOWN]:
            print(f"note: {note}")
        failures["gds"] += gds_problems
        if set(gds_changed) != set(changed):
            failures["gds"].append(f"the GDS changes {' '.join(gds_changed) or 'no layer'}, "
                                   f"the DEF {' '.join(changed) or 'no layer'}")

    if arguments.expect_layers is not None:
        expected = [name.strip() for name in arguments.expect_layers.split(",") if name.strip()]
        if set(expected) != set(changed):
            failures["layers"].append(f"changed layers {' '.join(changed) or 'none'}, "
                                      f"expected {' '.join(expected) or 'none'}")

    for kind, messages in failures.items():
        for message in messages[:SHOWN]:
            print(f"FAIL {kind}: {message}")
        if len(messages) > SHOWN:
            print(f"FAIL {kind}: and {len(messages) - SHOWN} more")
    if any(failures.values()):
        return 1
    print(f"PASS every net off the list is routed as before, changed layers: {' '.join(changed) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
