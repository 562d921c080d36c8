#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import importlib.machinery
import importlib.util
import itertools
import math
import os
import re
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))
import def_reader
from def_reader import DefError, open_text, plain


def load(name, file_name):
    loader = importlib.machinery.SourceFileLoader(name, str(SCRIPTS / file_name))
    module = importlib.util.module_from_spec(importlib.util.spec_from_loader(name, loader))
    loader.exec_module(module)
    return module


chains = load("check_chains", "check_chains")
floorplan = load("floorplan_check", "floorplan_check.py")
CheckError = chains.CheckError

SETTINGS = ("SPARE_PITCH", "SPARE_MARGIN", "SPARE_CELLS", "SPARE_TIE_HIGH", "SPARE_TIE_LOW", "SPARE_CFG_WEST",
            "SPARE_LEGAL_DISTANCE", "SPARE_REACH", "CORE_AREA",
            "LANE_BAND_X0", "LANE_BAND_Y0", "LANE_BAND_X1", "LANE_BAND_Y1")
CHECKS = ("counts", "place", "inputs", "outputs", "clocks", "scan", "lanes", "reach", "used")
PHYSICAL = ("TAPCELL*", "FILLER*", "DECAP*")
TURNED = ("E", "W", "FE", "FW")
SHOWN = 10                                   # failures printed per check
ROOM = 1e-6                                  # um, rounding allowance at a region edge

SPARE = re.compile(r"spare_([^_]+)_(\d+|tie_high|tie_low)")
LANE = re.compile(r"lane_(\d+)")
PORT_CHAIN = re.compile(r"scan_(?:in|out)\[(\d+)\]")


# READERS
def read_shapes(paths):
    """Size and class of every macro, and the size of every site."""
    masters = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if name is None:
                    if words[0] in ("MACRO", "SITE") and len(words) == 2:
                        kind, name = words
                        if kind == "MACRO":
                            masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif words[:2] == ["END", name]:
                    name = None
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if kind == "SITE":
                        sites[name] = size
                    else:
                        masters[name]["size"] = size
                elif words[0] == "CLASS" and kind == "MACRO" and not masters[name]["class"]:
                    masters[name]["class"] = words[1].rstrip(";")
    return masters, sites


def read_layout(source, sites):
    """Rows, placed components, regions and region members of a DEF, in um."""
    units = float(source.units())
    rows = []
    for row in source.rows():
        if row.rows != 1 or row.columns < 0 or row.step is None or row.step[0] < 0 or row.step[1] != 0:
            raise CheckError(f"cannot read {row.text}")
        if row.site not in sites:
            raise CheckError(f"no LEF for site {row.site}")
        rows.append((row.x / units, row.y / units, row.columns * row.step[0] / units, sites[row.site][1]))

    components = {}
    for name, component in source.components().items():
        location = None
        if component.x is not None:
            location = (component.x / units, component.y / units, component.orientation)
        components[name] = (component.master, location)

    regions = {}
    for name, region in source.regions().items():
        boxes = [[value / units for value in box] for box in region.boxes]
        xs = [v for box in boxes for v in box[0::2]]
        ys = [v for box in boxes for v in box[1::2]]
        regions[name] = (min(xs), min(ys), max(xs), max(ys))

    # Members are matched as patterns, so brackets of bus names are taken literally
    members = collections.defaultdict(list)
    for group in source.groups():
        if group.region:
            members[group.region] += [plain(word).replace("[", "[[]") for word in group.members]
    return {"rows": rows, "components": components, "regions": regions, "members": members}


def lane_regions(regions):
    lanes = [(int(LANE.fullmatch(name).group(1)), name) for name in regions if LANE.fullmatch(name)]
    return [(lane, name, regions[name]) for lane, name in sorted(lanes)]


def outline(master, location):
    x, y, orient = location
    width, height = master["size"]
    if orient in TURNED:
        width, height = height, width
    return x, y, x + width, y + height


def cell_centre(master, location):
    x0, y0, x1, y1 = outline(master, location)
    return (x0 + x1) / 2, (y0 + y1) / 2


# PLAN
def plan(rows, regions, settings):
    """Labels and places (um) of the spare groups, lane groups first; rows are (x, y, width, height)."""
    pitch = float(settings["SPARE_PITCH"])
    margin = float(settings["SPARE_MARGIN"])
    band_x0, band_y0, band_x1, band_y1 = (float(settings[f"LANE_BAND_{side}"]) for side in ("X0", "Y0", "X1", "Y1"))

    shortest = float(settings.get("SPARE_SHORTEST_ROW", "1.0"))
    segments = []
    for x, y, width, height in rows:
        centre = y + height / 2
        pieces = [(x, x + width)]
        if band_y0 <= centre <= band_y1:
            pieces = [(x, min(x + width, band_x0)), (max(x, band_x1), x + width)]
        segments += [(a, b, centre) for a, b in pieces if b - a >= shortest]
    if not segments:
        raise CheckError("no row is left for the spare groups")

    places = [(f"lane{lane}", (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
              for lane, _, box in lane_regions(regions)]

    # Grid points, each moved to the nearest row place and dropped near a group already kept
    x0, y0, x1, y1 = (float(value) for value in settings["CORE_AREA"].split())
    columns = math.ceil((x1 - x0) / pitch)
    lines = math.ceil((y1 - y0) / pitch)
    for j in range(lines):
        for i in range(columns):
            px = x0 + (i + 0.5) * (x1 - x0) / columns
            py = y0 + (j + 0.5) * (y1 - y0) / lines
            best = None
            for a, b, centre in segments:
                edge = min(margin, (b - a) / 2)
                x = min(max(px, a + edge), b - edge)
                distance = math.hypot(x - px, centre - py)
                if best is None or distance < best[0]:
                    best = (distance, x, centre)
            _, x, y = best
            if all(math.hypot(x - kept_x, y - kept_y) >= pitch / 2 for _, kept_x, kept_y in places):
                places.append((f"r{j}c{i:02d}", x, y))
    return places


# CHECKS
def describe(connection):
    component, pin = connection
    return f"port {pin}" if component == "PIN" else f"{plain(component)} {pin}"


def output_nets(netlist, design, component):
    """Each connected output pin of a component, with the other pins on its net."""
    for pin, data in netlist.pins(component).items():
        net = netlist.pin_net.get((component, pin))
        if data["direction"] == "OUTPUT" and net is not None:
            yield pin, net, [connection for connection in design["nets"][net] if connection != (component, pin)]


def check(layout, design, netlist, masters, settings, places, used=None):
    failures = {name: [] for name in CHECKS}
    components = layout["components"]
    taken = set()
    if used is not None:
        names = {plain(name): name for name in components}
        for name in sorted(used):
            if name not in names:
                failures["used"].append(f"{name} is listed as used but is no cell of the layout")
            else:
                taken.add(names[name])
    ties = (settings["SPARE_TIE_HIGH"], settings["SPARE_TIE_LOW"])
    wanted = collections.Counter(ties)
    for entry in settings["SPARE_CELLS"].split():
        master, count = entry.rsplit(":", 1)
        wanted[master] += int(count)

    # Counts
    planned = {label: (x, y) for label, x, y in places}
    groups = collections.defaultdict(list)
    for name in components:
        match = SPARE.fullmatch(plain(name))
        if match and match.group(1) in planned:
            groups[match.group(1)].append(name)
        elif plain(name).startswith("spare_"):
            failures["counts"].append(f"{plain(name)} belongs to no planned group")
    spares = {name for cells in groups.values() for name in cells}
    for name in sorted(taken - spares):
        failures["used"].append(f"{plain(name)} is listed as used but is no spare")
    for label in planned:
        if label not in groups:
            failures["counts"].append(f"group {label} is missing")
            continue
        found = collections.Counter(components[name][0] for name in groups[label])
        for master in sorted(set(found) | set(wanted)):
            if master not in wanted:
                failures["counts"].append(f"group {label} has {found[master]} {master}, which is no spare cell")
            elif found[master] != wanted[master]:
                failures["counts"].append(f"group {label} has {found[master]} {master}, {wanted[master]} planned")

    # Place
    legal = float(settings["SPARE_LEGAL_DISTANCE"])
    centres = {}
    for label, cells in groups.items():
        px, py = planned[label]
        for name in cells:
            master, location = components[name]
            if location is None:
                failures["place"].append(f"{plain(name)} is not placed")
                continue
            centres[name] = cell_centre(masters[master], location)
            distance = math.dist(centres[name], (px, py))
            if distance > legal:
                failures["place"].append(f"{plain(name)} is {distance:.1f} um from its group's place "
                                         f"({px:.3f}, {py:.3f}), more than {legal:g}")

    # Inputs, outputs and clocks
    cfg_west = float(settings["SPARE_CFG_WEST"])
    clocks = collections.defaultdict(list)
    for label, cells in groups.items():
        own_ties = {name for name in cells if components[name][0] in ties}
        loads = set()
        for name in cells:
            if name in own_ties:
                if name in taken:
                    failures["used"].append(f"{plain(name)} is listed as used but is a tie cell")
                continue
            flop = bool(chains.FLOP.match(components[name][0]))
            tied = True
            for pin in netlist.signal_inputs(name):
                if flop and pin == "CLK":
                    continue
                loads.add((name, pin))
                net = netlist.pin_net.get((name, pin))
                driver = netlist.driver.get(net)
                if net is None:
                    failures["inputs"].append(f"{plain(name)} {pin} is floating")
                elif driver is None or driver[0] not in own_ties:
                    tied = False
                    source = describe(driver) if driver else "nothing"
                    if name not in taken:
                        failures["inputs"].append(f"{plain(name)} {pin} is on net {plain(net)} driven by {source}, "
                                                  f"not by a tie cell of group {label}")
            for pin, _, others in output_nets(netlist, design, name):
                if others:
                    tied = False
                    more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                    if name not in taken:
                        failures["outputs"].append(f"{plain(name)} {pin} loads {describe(others[0])}{more}")
            if name in taken and tied:
                failures["used"].append(f"{plain(name)} is listed as used but is still tied and unloaded")
            if flop:
                source = netlist.clock_source(name)
                expected = "clk_cfg" if planned[label][0] < cfg_west else "clk_core"
                clocks[label].append(source)
                if source != expected:
                    failures["clocks"].append(f"{plain(name)} CLK traces to {source}, not {expected}")

        # A tie net that reaches other pins could be taken by a repair
        for tie in sorted(own_ties):
            for _, net, others in output_nets(netlist, design, tie):
                failures["inputs"] += [f"tie net {plain(net)} reaches {describe(connection)}"
                                       for connection in others if connection not in loads]

    # Scan
    chain_ports = (PORT_CHAIN.fullmatch(port) for port in netlist.port_net)
    chain_numbers = sorted({int(match.group(1)) for match in chain_ports if match})
    for chain in chain_numbers:
        try:
            cells, _ = chains.trace(netlist, chain)
        except CheckError as error:
            failures["scan"].append(str(error))
            continue
        failures["scan"] += [f"{plain(name)} is on chain {chain}" for _, name in cells if name in spares]

    # Lanes
    if not lane_regions(layout["regions"]):
        failures["lanes"].append("the layout has no lane regions")
    for lane, region, (x0, y0, x1, y1) in lane_regions(layout["regions"]):
        label = f"lane{lane}"
        if label not in groups:
            failures["lanes"].append(f"region {region} has no spare group {label}")
            continue
        patterns = layout["members"].get(region, [])
        for name in groups[label]:
            master, location = components[name]
            if location:
                a, b, c, d = outline(masters[master], location)
                if a < x0 - ROOM or b < y0 - ROOM or c > x1 + ROOM or d > y1 + ROOM:
                    failures["lanes"].append(f"{plain(name)} lies outside region {region}")
            if not any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns):
                failures["lanes"].append(f"{plain(name)} is in no group of region {region}")

    # Reach
    centroids = {}
    for label, cells in groups.items():
        points = [centres[name] for name in cells if name in centres]
        if points:
            centroids[label] = tuple(sum(values) / len(points) for values in zip(*points))
    reach = float(settings["SPARE_REACH"])
    worst = {}
    nearest = collections.defaultdict(set)
    labels = list(centroids)
    points = list(centroids.values())
    for name, (master, location) in components.items():
        if not points or location is None or name in spares or masters[master]["class"] == "BLOCK" \
                or any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL):
            continue
        here = cell_centre(masters[master], location)
        distances = list(map(math.dist, itertools.repeat(here, len(points)), points))
        distance = min(distances)
        unit = re.match(r"[^.\[]*", plain(name)).group(0) if "." in plain(name) else "other"
        nearest[unit].add(labels[distances.index(distance)])
        if unit not in worst or distance > worst[unit][0]:
            worst[unit] = (distance, plain(name))
    largest = max(worst.values(), default=None)
    if not points:
        failures["reach"].append("no spare group is placed")
    elif largest and largest[0] > reach:
        failures["reach"].append(f"{largest[1]} is {largest[0]:.1f} um from the nearest spare group, "
                                 f"more than {reach:g}")

    # REPORT
    print(f"{'group':8} {'place x':>9} {'place y':>9} {'centroid x':>10} {'centroid y':>10} {'cells':>5}  flop clock")
    for label, x, y in places:
        centroid = f"{'-':>10} {'-':>10}"
        if label in centroids:
            centroid = "{:10.3f} {:10.3f}".format(*centroids[label])
        flop_clock = " ".join(sorted(set(clocks[label]))) or "-"
        print(f"{label:8} {x:9.3f} {y:9.3f} {centroid} {len(groups.get(label, [])):5d}  {flop_clock}")

    totals = collections.Counter(components[name][0] for name in spares)
    area = 0.0
    print(f"\n{'master':24} {'cells':>6} {'area um2':>10}")
    for master, count in sorted(totals.items()):
        width, height = masters[master]["size"]
        area += count * width * height
        print(f"{master:24} {count:6d} {count * width * height:10.3f}")
    print(f"{'total':24} {sum(totals.values()):6d} {area:10.3f}")

    lanes = sum(1 for label in planned if label.startswith("lane"))
    print(f"\n{len(places)} groups planned ({lanes} in lane regions, {len(places) - lanes} on the grid), "
          f"{len(groups)} found")
    print(f"scan chains traced: {len(chain_numbers)}")
    if largest:
        print(f"largest reach {largest[0]:.1f} um at {largest[1]} (limit {reach:g})")
        for unit in sorted(worst, key=lambda unit: (unit == "other", unit)):
            print(f"  {unit:20} {worst[unit][0]:6.1f} um  {worst[unit][1]}")

    # Spares left, in the groups nearest to each unit's cells and by master
    if used is not None:
        gates = {label: [name for name in cells if components[name][0] not in ties] for label, cells in groups.items()}
        print(f"\nspares used {len(taken & spares)}, left {sum(map(len, gates.values())) - len(taken & spares)}")
        print(f"{'unit':20} {'groups':>6} {'spares':>6} {'used':>5} {'left':>5}")
        for unit in sorted(nearest, key=lambda unit: (unit == "other", unit)):
            cells = [name for label in nearest[unit] for name in gates[label]]
            count = sum(name in taken for name in cells)
            print(f"{unit:20} {len(nearest[unit]):6d} {len(cells):6d} {count:5d} {len(cells) - count:5d}")
        print(f"\n{'master':24} {'spares':>6} {'used':>5} {'left':>5}")
        for master in sorted({components[name][0] for cells in gates.values() for name in cells}):
            cells = [name for cells in gates.values() for name in cells if components[name][0] == master]
            count = sum(name in taken for name in cells)
            print(f"{master:24} {len(cells):6d} {count:5d} {len(cells) - count:5d}")
    return failures, len(spares), largest


def main():
    parser = argparse.ArgumentParser(
        description="Check the spare cell groups of a placed or routed DEF against the plan of the flow settings: "
                    "counts, places, tied inputs, open outputs, clocks, scan chains, lane regions and reach.")
    parser.add_argument("def_file", help="placed or routed DEF, plain or gzipped")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings (default flow/config.mk)")
    parser.add_argument("--lef", action="append",
                        help="cell or macro LEF (repeatable); default: every LEF of the ASAP7 platform")
    parser.add_argument("--used", metavar="FILE",
                        help="spares that a metal-only change took, one a line as this script names cells, "
                             "without the DEF's backslashes (spare_r0c01_2); '#' starts a comment. Exactly these "
                             "may have inputs off their group's ties and loaded outputs, each must have one or "
                             "the other, and the tie nets still reach only spare inputs of their group. The "
                             "report then gives the spares left by unit (in the groups nearest to the unit's "
                             "cells) and by master")
    arguments = parser.parse_args()

    lef_files = arguments.lef
    if not lef_files:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_files = sorted(glob.glob(os.path.join(platform, "*.lef")))

    try:
        settings = floorplan.read_config(arguments.config)
        missing = [key for key in SETTINGS if key not in settings]
        if missing:
            raise CheckError(f"{arguments.config} does not set {' '.join(missing)}")
        used = None
        if arguments.used:
            with open(arguments.used) as stream:
                used = {plain(line.split("#")[0].strip()) for line in stream} - {""}
        masters, sites = read_shapes(lef_files)
        source = def_reader.read(arguments.def_file)
        layout = read_layout(source, sites)
        if not layout["rows"]:
            raise CheckError(f"{arguments.def_file}: no rows")
        if not layout["components"]:
            raise CheckError(f"{arguments.def_file}: no components")
        unknown = sorted({master for master, _ in layout["components"].values() if master not in masters})
        if unknown:
            raise CheckError(f"no LEF for {' '.join(unknown[:5])}")
        design = chains.read_design(source)
        try:
            netlist = chains.Netlist(design, chains.read_lef(lef_files))
        except KeyError as error:
            raise CheckError(f"a net names {error}, which is no component")
        places = plan(layout["rows"], layout["regions"], settings)
        failures, count, largest = check(layout, design, netlist, masters, settings, places, used)
    except (OSError, ValueError, CheckError, DefError) as error:
        print(f"cannot check: {error}", file=sys.stderr)
        return 2

    for name in CHECKS:
        for failure in failures[name][:SHOWN]:
            print(f"FAIL {name}: {failure}")
        if len(failures[name]) > SHOWN:
            print(f"FAIL {name}: and {len(failures[name]) - SHOWN} more")
    if any(failures.values()):
        return 1
    reach = f", largest reach {largest[0]:.1f} um" if largest else ""
    taken = f", {len(used)} used" if used is not None else ""
    print(f"PASS {len(places)} spare groups, {count} cells{taken}{reach}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
