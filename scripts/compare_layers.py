#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import NO_EXTENSION, DefError, open_text, plain

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
TECHNOLOGY = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SHOWN = 10                                   # offending items printed per kind

MAP_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")


class CheckError(Exception):
    pass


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
def read_net(statement, special, metals, vias):
    """Name, connections, other attributes and routing elements of one NETS or SPECIALNETS statement."""
    net = def_reader.read_net(statement, special, metals, vias)
    elements = []
    for path in net.paths:
        layer = path.layer
        current = None
        alone = True
        for step in path.steps:
            kind = step[0]
            if kind == "point":
                here = step[1:4]
                if current is not None:
                    ends = sorted((current, here))
                    elements.append(("wire", layer, *ends[0], *ends[1], path.style, step[4]))
                    alone = False
                current = here
            elif kind == "virtual":
                elements.append(("virtual", layer, current[0], current[1], step[1], step[2]))
                current = step[1:4]
                alone = False
            elif kind == "rect":
                x0, y0, x1, y1, mask = step[1:]
                elements.append(("rect", layer, current[0] + x0, current[1] + y0, current[0] + x1, current[1] + y1,
                                 path.style, mask))
                alone = False
            else:
                _, name, orientation, array, mask = step
                elements.append(("via", name, current[0], current[1], orientation, array, path.style, mask))
                alone = False

                # The wire goes on from a via on its other metal
                layers = [via_layer for via_layer in vias[name] if via_layer in metals]
                if layer in layers and len(layers) == 2:
                    layer = layers[1 - layers.index(layer)]
        if alone:
            elements.append(("wire", layer, *current, *current, path.style, None))
    elements += [shape if shape[0] != "via" else (*shape, (), (), None) for shape in net.shapes]
    connections = tuple(sorted(" ".join(connection) for connection in net.connections))
    return net.name, connections, tuple(sorted(net.attributes)), elements


def fingerprint(elements):
    text = "\n".join(sorted(map(repr, elements)))
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


def routing_layers(technology):
    return {name for name, kind in technology[0].items() if kind == "ROUTING"}


def read_def(path, technology):
    """Components, pins and nets of a DEF. Nets keep their statement for a closer look later."""
    layers, lef_vias = technology
    metals = routing_layers(technology)
    source = def_reader.read(path)
    vias = dict(lef_vias)
    layout = {"components": {}, "pins": {}, "specialnets": {}, "nets": {}, "vias": vias,
              "sections": set(SECTIONS) & set(source.sections)}
    for statement in source.statements("VIAS"):
        name, names = def_reader.read_via(statement.text)
        if not names or any(layer not in layers for layer in names):
            raise CheckError(f"cannot read the layers of via {name}")
        vias[name] = names
    for name, component in source.components().items():
        place = ("UNPLACED",) if component.x is None else \
            (component.status, component.x, component.y, component.orientation)
        layout["components"][name] = (component.master, *place)
    for name, pin in source.pins().items():
        layout["pins"][name] = " ".join(pin.text.split())
    for kind in ("specialnets", "nets"):
        for statement in source.statements(kind.upper()):
            name, connections, attributes, elements = read_net(statement.text, kind == "specialnets", metals, vias)
            layout[kind][plain(name)] = (connections, attributes, fingerprint(elements), statement.text)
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


def routing_balance(base_record, eco_record, special, metals, vias):
    """Count of every routing element of one net in the ECO layout less its count in the base layout."""
    balance = collections.Counter()
    for record, sign in ((base_record, -1), (eco_record, 1)):
        if record is not None:
            for element in read_net(record[3], special, metals, vias)[3]:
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
    metals = routing_layers(technology)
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
            balance = routing_balance(before, after, special, metals, vias) if routed else {}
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
    except (OSError, CheckError, DefError) as error:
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
