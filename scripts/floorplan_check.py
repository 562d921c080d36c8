#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import DefError

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LEF_DIR = FLOW_HOME / "platforms" / "asap7" / "lef"

# TARGETS
UTILIZATION_PERCENT = 62.0       # standard cells, taps and macros over the core
UTILIZATION_TOLERANCE = 2.0      # points either way
ASPECT_RATIO = 4.0               # die width over height
ASPECT_TOLERANCE = 0.01
PIN_CHANNEL_UM = 12.0            # clear width in front of a macro's pin edge
TOP_SIGNAL_LAYER = 7             # M7
SUPPLY_LAYERS = {"M8", "M9"}     # mesh of the block
SUPPLY_PIN_LAYER = "M9"
UPRIGHT = {"N", "S", "FN", "FS"}

# Port prefixes by die edge; the east edge has none
PIN_SIDES = [
    ("north", ("mv_",)),
    ("south", ("det_", "feat_", "roi_")),
    ("west", ("cfg_", "clk_", "rst_n", "scan_", "infer_req")),
]


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# LEF
def read_lefs(paths):
    """Size, class and signal pin boxes of every macro."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        pin_use = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": []}
            elif name is None:
                continue
            elif words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pin_use = "SIGNAL"
            elif words[0] == "USE" and pin:
                pin_use = words[1]
            elif words[0] == "RECT" and pin and pin_use == "SIGNAL":
                masters[name]["pins"].append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


# DEF
def read_def(path):
    source = def_reader.read(path)
    units = float(source.units())
    (x1, y1), (x2, y2) = source.die_area()[:2]
    die = [value / units for value in (x1, y1, x2, y2)]

    components = []
    for component in source.components().values():
        location = None if component.x is None else (component.x / units, component.y / units)
        components.append({"name": component.name, "master": component.master, "status": component.status,
                           "location": location, "orient": component.orientation})

    # Shapes of ports that are not placed are left out
    pins = []
    for pin in source.pins().values():
        shapes = []
        for shape in def_reader.read_pin_shapes(pin.text):
            if shape.x is not None:
                box = transform(shape.box, shape.orientation, shape.x, shape.y)
                shapes.append((shape.layer, tuple(value / units for value in box)))
        pins.append({"name": pin.name, "use": pin.use or "SIGNAL", "shapes": shapes})

    supply_layers = {}
    for statement in source.statements("SPECIALNETS"):
        net = def_reader.read_net(statement.text, special=True)
        used = {path.layer for path in net.paths} | {shape[1] for shape in net.shapes if shape[0] != "via"}
        supply_layers[net.name] = {layer for layer in used if layer_number(layer)}

    signal_layers = set()
    for statement in source.statements("NETS"):
        signal_layers |= {path.layer for path in def_reader.read_net(statement.text).paths
                          if layer_number(path.layer)}
    return {"die": die, "components": components, "pins": pins,
            "supply_layers": supply_layers, "signal_layers": signal_layers}


def transform(box, orient, x, y):
    """Pin rectangle relative to its placement, turned by a DEF orientation."""
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
        "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
        "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orient]
    moved = [turn(a, b) for a, b in corners]
    xs = [a + x for a, _ in moved]
    ys = [b + y for _, b in moved]
    return min(xs), min(ys), max(xs), max(ys)


# FLOW SETTINGS
def read_config(path):
    """Exported settings; an included file of the same folder is read first."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        include = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_config(Path(path).parent / include.group(1)))
            continue
        if re.match(r"\s*-?include\b", line):
            raise ValueError(f"{path}: cannot follow {line.strip()}")
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_pending(path, outline=None):
    """Rows floorplan_check.ITEM of the specified outline, or
    floorplan_check.OUTLINE.ITEM of another one."""
    rows = {}
    prefix = f"floorplan_check\\.{re.escape(outline)}\\." if outline else r"floorplan_check\."
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            match = re.match(prefix + r"(\w+)(?:\s+(.*))?$", line)
            if match:
                rows[match.group(1)] = match.group(2) or ""
    return rows


# GEOMETRY
def macro_box(component, master):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return x, y, x + width, y + height


def pin_edge(component, master):
    """Die direction that the macro's signal pins face."""
    width, height = master["size"]
    boxes = master["pins"]
    sides = {
        "west": all(b[0] <= 0.001 for b in boxes),
        "east": all(b[2] >= width - 0.001 for b in boxes),
        "south": all(b[1] <= 0.001 for b in boxes),
        "north": all(b[3] >= height - 0.001 for b in boxes),
    }
    edge = next((side for side, held in sides.items() if held), None)
    turn = {
        "N": {}, "FN": {"west": "east", "east": "west"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
        "FS": {"south": "north", "north": "south"},
        "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
        "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
    }.get(component["orient"], {})
    return turn.get(edge, edge)


def clear_width(box, edge, boxes, core):
    """Free distance from a macro edge to the next macro or the core edge."""
    x1, y1, x2, y2 = box
    if edge == "west":
        walls = [b[2] for b in boxes if b[2] <= x1 and b[1] < y2 and b[3] > y1] + [core[0]]
        return x1 - max(walls)
    if edge == "east":
        walls = [b[0] for b in boxes if b[0] >= x2 and b[1] < y2 and b[3] > y1] + [core[2]]
        return min(walls) - x2
    if edge == "south":
        walls = [b[3] for b in boxes if b[3] <= y1 and b[0] < x2 and b[2] > x1] + [core[1]]
        return y1 - max(walls)
    walls = [b[1] for b in boxes if b[1] >= y2 and b[0] < x2 and b[2] > x1] + [core[3]]
    return min(walls) - y2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def check(design, masters, settings):
    results = []

    def report(item, passed, text):
        results.append((item, passed, text.rstrip()))

    die = design["die"]
    core = [float(v) for v in settings["CORE_AREA"].split()]
    die_setting = [float(v) for v in settings["DIE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    report("outline", abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE
           and all(abs(a - b) < 0.001 for a, b in zip(die, die_setting)),
           f"die {width:.2f} x {height:.2f} um, {ratio:.3f}:1 (target {ASPECT_RATIO:.0f}:1, as set)")

    # Placement
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    unplaced = [c["name"] for c in design["components"] if c["status"] == "UNPLACED"]
    report("placed", not unknown and not unplaced and design["components"] != [],
           f"{len(design['components'])} instances, {len(unplaced)} unplaced, "
           f"{len(unknown)} masters without LEF {' '.join(unknown[:3])}")
    if unknown or unplaced:
        return results

    macros = [c for c in design["components"] if masters[c["master"]]["class"].startswith("BLOCK")]
    cells = [c for c in design["components"] if masters[c["master"]]["class"].startswith("CORE")
             and "SPACER" not in masters[c["master"]]["class"]]

    # Utilization
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells)
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros)
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report("utilization", abs(utilization - UTILIZATION_PERCENT) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}; "
           f"target {UTILIZATION_PERCENT:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")

    # Macros inside the core, apart, upright, pins facing a channel
    boxes = {c["name"]: macro_box(c, masters[c["master"]]) for c in macros}
    outside = [n for n, b in boxes.items()
               if b[0] < core[0] - 0.001 or b[1] < core[1] - 0.001 or b[2] > core[2] + 0.001 or b[3] > core[3] + 0.001]
    names = sorted(boxes)
    touching = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report("macros_inside", macros != [] and not outside and not touching,
           f"{len(macros)} macros, {len(outside)} outside the core, {len(touching)} overlapping pairs")

    turned = [c["name"] for c in macros if c["orient"] not in UPRIGHT]
    report("macro_orientation", macros != [] and not turned,
           f"{len(macros) - len(turned)} of {len(macros)} upright {' '.join(turned[:3])}")

    narrow = []
    for c in macros:
        edge = pin_edge(c, masters[c["master"]])
        room = clear_width(boxes[c["name"]], edge, list(boxes.values()), core) if edge else 0.0
        if room < PIN_CHANNEL_UM:
            narrow.append(f"{c['name']} ({edge} {room:.1f} um)")
    report("pin_channels", macros != [] and not narrow,
           f"{len(macros) - len(narrow)} of {len(macros)} macros face at least {PIN_CHANNEL_UM:.0f} um "
           f"{' '.join(narrow[:3])}")

    # Keep-out around each macro
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    intruders = []
    for c in cells:
        x, y = c["location"]
        w, h = masters[c["master"]]["size"]
        cell = (x, y, x + w, y + h)
        for name, b in boxes.items():
            if overlaps(cell, (b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y)):
                intruders.append(f"{c['name']} by {name}")
                break
    report("keepout", halo_x > 0 and halo_y > 0 and not intruders,
           f"halo {halo_x:g} x {halo_y:g} um, {len(intruders)} cells inside {' '.join(intruders[:2])}")

    # Pin sides
    edges = {"west": die[0], "south": die[1], "east": die[2], "north": die[3]}
    misplaced = []
    signal_pins = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        side = None
        if pin["shapes"]:
            _, (x1, y1, x2, y2) = pin["shapes"][0]
            touching_edges = {"west": abs(x1 - edges["west"]) < 0.001, "east": abs(x2 - edges["east"]) < 0.001,
                              "south": abs(y1 - edges["south"]) < 0.001, "north": abs(y2 - edges["north"]) < 0.001}
            side = next((s for s, held in touching_edges.items() if held), None)
        wanted = next((s for s, prefixes in PIN_SIDES if pin["name"].startswith(prefixes)), None)
        if side is None or side != wanted:
            misplaced.append(f"{pin['name']} ({side} for {wanted})")
    east = sum(1 for p in signal_pins if any(abs(s[1][2] - edges["east"]) < 0.001 for s in p["shapes"]))
    report("pin_sides", signal_pins != [] and not misplaced and east == 0,
           f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} ports on their edge, {east} on the east edge "
           f"{' '.join(misplaced[:3])}")

    # Layers: signals on M1 to M7, supply mesh on M8 and M9 with its pins on M9
    high_settings = [f"{key}={settings.get(key)}" for key in
                     ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V")
                     if layer_number(settings.get(key, "")) is None or layer_number(settings[key]) > TOP_SIGNAL_LAYER]
    high_pins = [p["name"] for p in signal_pins if any(layer_number(s[0]) > TOP_SIGNAL_LAYER for s in p["shapes"])]
    high_wires = sorted(l for l in design["signal_layers"] if layer_number(l) > TOP_SIGNAL_LAYER)
    report("signal_layers", not high_settings and not high_pins and not high_wires,
           f"above M{TOP_SIGNAL_LAYER}: {len(high_settings)} settings, {len(high_pins)} ports, "
           f"wires on {' '.join(high_wires) or 'no layer'} {' '.join(high_settings + high_pins[:3])}")

    supply_pins = [p for p in design["pins"] if p["use"] in ("POWER", "GROUND")]
    pin_layers = {s[0] for p in supply_pins for s in p["shapes"]}
    mesh = {net: SUPPLY_LAYERS <= layers for net, layers in design["supply_layers"].items()}
    report("supply_layers", {"VDD", "VSS"} <= set(mesh) and all(mesh.values())
           and pin_layers == {SUPPLY_PIN_LAYER} and {p["name"] for p in supply_pins} >= {"VDD", "VSS"},
           f"straps on {' '.join(sorted(SUPPLY_LAYERS))} for {' '.join(n for n, held in mesh.items() if held)}, "
           f"supply pins on {' '.join(sorted(pin_layers)) or 'no layer'}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Placed DEF and flow settings against the floorplan targets")
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pending", help="list of open items; rows floorplan_check.ITEM")
    parser.add_argument("--lef", action="append", help="LEF files; default the kit's")
    parser.add_argument("--outline", help="derivative outline whose pending rows apply (floorplan_check.OUTLINE.ITEM)")
    args = parser.parse_args()

    lefs = args.lef or sorted(str(p) for p in LEF_DIR.glob("*.lef"))
    try:
        masters = read_lefs(lefs)
        design = read_def(args.def_file)
        settings = read_config(args.config)
        results = check(design, masters, settings)
    except (OSError, AttributeError, KeyError, ValueError, IndexError, DefError) as error:
        print(f"FAIL floorplan check could not run: {error!r}")
        return 1
    pending = read_pending(args.pending, args.outline)

    failed = 0
    opened = 0
    for item, passed, text in results:
        if passed and item in pending:
            print(f"FAIL {item} passes but is listed as pending: {text}")
            failed += 1
        elif passed:
            print(f"PASS {item} {text}")
        elif item in pending:
            print(f"OPEN {item} {text} (pending: {pending[item]})")
            opened += 1
        else:
            print(f"FAIL {item} {text}")
            failed += 1
    for item in sorted(set(pending) - {r[0] for r in results}):
        print(f"FAIL {item} is listed as pending but is no item of this check")
        failed += 1
    passed = len(results) - opened - sum(1 for item, ok, text in results if not ok and item not in pending) \
        - sum(1 for item, ok, text in results if ok and item in pending)
    print(f"floorplan_check: {passed} passed, {failed} failed, {opened} open")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
