#!/usr/bin/env python3
"""Hold buffers of a final layout by the endpoint group they serve, and the
library's buffers and hold cells by delay per area."""
import argparse
import collections
import gzip
import re
import statistics
import sys

HOLD = re.compile(r"^hold\d+$")
LANE = re.compile(r"(^|\.)u_[^./]*lane[^./]*\.")
PRIMARY = "BC"


class AccountError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise AccountError(f"{where}: not a number: {text!r}") from None


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# TIMER SESSION OUTPUT
def read_session(path):
    buffers = {}
    header = None
    with open(path) as stream:
        for count, raw in enumerate(stream, 1):
            line = raw.rstrip("\n")
            where = f"{path}:{count}"
            if not line:
                continue
            if line.startswith("#"):
                header = line
                continue
            fields = line.split("\t")
            if fields[0] == "buffer" and len(fields) == 4:
                sinks = []
                for sink in fields[3].split():
                    role, _, pin = sink.partition("=")
                    if role not in ("end", "logic") or not pin:
                        raise AccountError(f"{where}: bad load {sink!r}")
                    sinks.append((role, pin))
                buffers[fields[1]] = (fields[2], sinks)
            else:
                raise AccountError(f"{where}: unparsed line: {line[:120]}")
    if header is None:
        raise AccountError(f"{path}: no header line")
    if not buffers:
        raise AccountError(f"{path}: no hold buffer")
    return header, buffers


# Rows of report_checks -format full_clock_expanded -fields {input_pins}
PIN_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(([^)]+)\)$")
LABEL_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?([a-z].*)$")
TOTAL_ROW = re.compile(r"^\s*(-?[\d.]+)\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$")
LABELS = re.compile(r"^(clock \S+ \((rise|fall) edge\)|clock source latency|"
                    r"clock network delay \((propagated|ideal)\)|input external delay|output external delay|"
                    r"clock uncertainty|inter-clock uncertainty|clock reconvergence pessimism|library hold time|"
                    r"library removal time)$")
SKIPPED = re.compile(r"^(\s*$|\s*-+$|\s*Delay\s+Time\s+Description$|Endpoint: |Path Group: |Path Type: |\s+\()")
HEADING = re.compile(r"^=== (endpoint|through) (\S+)$")


def read_reports(path):
    """The worst hold path to each endpoint and through each logic input,
    from the timer's full reports, by (kind, pin)"""
    reports = {}
    key, lines, first = None, [], 0
    with open(path) as stream:
        for count, raw in enumerate(stream, 1):
            line = raw.rstrip("\n")
            heading = HEADING.match(line)
            if heading:
                if key is not None:
                    reports[key] = read_report(lines, f"{path}:{first}")
                key, lines, first = heading.groups(), [], count
            elif key is None:
                if line.strip():
                    raise AccountError(f"{path}:{count}: text before the first heading")
            else:
                lines.append((count, line))
    if key is None:
        raise AccountError(f"{path}: no report")
    reports[key] = read_report(lines, f"{path}:{first}")
    return reports


def read_report(lines, where):
    """The path of least slack among those reported for one endpoint, or
    None where the endpoint has no constrained path"""
    paths, current = [], None
    for count, line in lines:
        if line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "launch": [], "capture": [], "labels": [], "text": [line]}
            paths.append(current)
            continue
        if current is None:
            if line.strip() in ("", "No paths found."):
                continue
            raise AccountError(f"{where}: unparsed line {count}: {line}")
        current["text"].append(line)
        side = "capture" if "arrival" in current else "launch"
        pin = PIN_ROW.match(line)
        label = LABEL_ROW.match(line)
        total = TOTAL_ROW.match(line)
        slack = SLACK_ROW.match(line)
        if pin:
            current[side].append((pin.group(4), pin.group(5), float(pin.group(1)), float(pin.group(2))))
        elif total:
            key = "arrival" if total.group(2) == "data arrival time" else "required"
            current.setdefault(key, float(total.group(1)))
        elif slack:
            current["slack"] = float(slack.group(1))
        elif label and LABELS.match(label.group(3)):
            current["labels"].append((side, label.group(3), float(label.group(1)), float(label.group(2)),
                                      len(current[side])))
        elif not SKIPPED.match(line):
            raise AccountError(f"{where}: unparsed line {count}: {line}")
    if not paths:
        return None
    for path in paths:
        if "slack" not in path or "required" not in path:
            raise AccountError(f"{where}: a path without its slack")
    return measure(min(paths, key=lambda path: path["slack"]), where)


def instance_of(pin):
    return pin.rpartition("/")[0]


def measure(path, where):
    """Launch and capture clock arrivals, the parts of the requirement, the
    hold buffers' delay and where the two clock paths part"""
    launch_rows, capture_rows = path["launch"], path["capture"]
    start = path["start"]
    if not launch_rows:
        raise AccountError(f"{where}: no pins in the launch path")
    at_start = next((index for index, row in enumerate(launch_rows) if instance_of(row[0]) == start), None)
    if at_start is not None:
        start_master = launch_rows[at_start][1]
        launch = launch_rows[at_start][3]
        data = launch_rows[at_start + 1:]
        clock = launch_rows[:at_start + 1]
    else:
        at_port = next((index for index, row in enumerate(launch_rows) if row[0] == start), None)
        if at_port is None:
            raise AccountError(f"{where}: startpoint {start} is not in the path")
        start_master = "port"
        launch = launch_rows[at_port][3] - launch_rows[at_port][2]
        data = launch_rows[at_port:]
        clock = launch_rows[:at_port]
    end_pin, end_master = data[-1][0], data[-1][1]
    if end_master == "out":
        end_master = "port"

    capture_labels = [label for label in path["labels"] if label[0] == "capture"]
    uncertainty = sum(label[2] for label in capture_labels if label[1].endswith("uncertainty"))
    credit = -sum(label[2] for label in capture_labels if label[1] == "clock reconvergence pessimism")
    library = sum(label[2] for label in capture_labels
                  if label[1] in ("library hold time", "library removal time", "output external delay"))
    before = [label for label in capture_labels if label[1].endswith("uncertainty")]
    if capture_rows:
        capture = capture_rows[-1][3]
    else:
        capture = before[0][3] - before[0][2] if before else path["required"]

    on_path = []
    for index, (pin, master, step, _) in enumerate(data):
        if HOLD.match(instance_of(pin)) and index > 0 and instance_of(data[index - 1][0]) == instance_of(pin):
            on_path.append((instance_of(pin), step + (data[index + 1][2] if index + 1 < len(data) else 0.0)))
    delay, count = sum(step for _, step in on_path), len(on_path)

    common = 0
    while (common < len(clock) and common < len(capture_rows) and clock[common][0] == capture_rows[common][0]):
        common += 1
    part = {"pin": clock[common - 1][0] if common else "",
            "launch": launch - (clock[common - 1][3] if common else 0.0),
            "capture": capture - (capture_rows[common - 1][3] if common else 0.0)}
    leaves = (instance_of(clock[-2][0]) if len(clock) > 1 else "",
              instance_of(capture_rows[-2][0]) if len(capture_rows) > 1 else "")
    return {"end": end_pin, "end_master": end_master, "start": data[0][0] if start_master != "port" else start,
            "start_master": start_master, "slack": path["slack"], "launch": launch, "capture": capture,
            "credit": credit, "uncertainty": uncertainty, "library": library, "arrival": path["arrival"],
            "required": path["required"], "hold": delay, "count": count, "on_path": on_path,
            "data": path["arrival"] - launch - delay, "part": part,
            "same_leaf": leaves[0] == leaves[1] and leaves[0] != "", "text": path["text"]}


def read_lef_sizes(files):
    sizes = {}
    for name in files:
        macro = None
        with open_text(name) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                    macro = None
    return sizes


def read_power(path):
    power = {}
    with open(path) as stream:
        head = stream.readline().rstrip("\n").split("\t")
        columns = ("instance", "internal_w", "switching_w", "leakage_w", "total_w")
        missing = [column for column in columns if column not in head]
        if missing:
            raise AccountError(f"{path}: no column {', '.join(missing)}")
        index = [head.index(column) for column in columns]
        for count, raw in enumerate(stream, 2):
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != len(head):
                raise AccountError(f"{path}:{count}: {len(fields)} fields, not {len(head)}")
            name = fields[index[0]]
            if HOLD.match(name):
                power[name] = [number(fields[i], f"{path}:{count}") * 1e3 for i in index[1:]]
    return power


# ENDPOINT GROUPS
def unit_of(name):
    top = name.split("/")[0].split(".")[0]
    if top.startswith("clockgate$"):
        return "clock gates"
    if top.startswith("scan_lockup"):
        return "scan lockups"
    return re.sub(r"\[\d+\]$", "", top.split("$")[0])


def group_of(path):
    pin = path["end"].rpartition("/")[2]
    if path["start_master"] == "port":
        return "input ports"
    if path["start_master"].startswith("fakeram"):
        return "SRAM read registers"
    if path["end_master"].startswith("fakeram"):
        return "SRAM inputs"
    if pin == "SI":
        return "lane scan inputs" if LANE.search(path["end"]) else "other scan inputs"
    if LANE.search(path["end"]):
        return "lane pipeline stages"
    if path["end_master"] == "port":
        return "output ports"
    return f"others: {unit_of(path['end'])}"


def paths_of(sinks):
    """A buffer's paths: to each endpoint it reaches through buffers, and
    through each logic input it drives"""
    return [("endpoint" if role == "end" else "through", pin) for role, pin in sinks]


# ACCOUNT
def read_corner(item):
    corner, _, names = item.partition("=")
    session, _, reports = names.partition(",")
    if not corner or not session or not reports:
        raise AccountError(f"--corner {item}: give CORNER=PATHS,REPORTS")
    return corner, read_session(session), read_reports(reports)


def account(arguments):
    corners = [read_corner(item) for item in arguments.corner]
    if corners[0][0] != PRIMARY:
        raise AccountError(f"the first --corner must be {PRIMARY}, the corner that hold is judged at")
    (header, buffers), reports = corners[0][1], corners[0][2]
    sizes = read_lef_sizes(arguments.lef)
    power = read_power(arguments.power)

    # The power run and every timer session must have read the same layout
    if set(power) != set(buffers):
        only_power = len(set(power) - set(buffers))
        only_timer = len(set(buffers) - set(power))
        raise AccountError(f"hold buffers differ: {only_power} only in the power table, "
                           f"{only_timer} only in the timer's")
    for corner, (_, others), _ in corners[1:]:
        if set(others) != set(buffers):
            raise AccountError(f"hold buffers at {corner} differ from those at {PRIMARY}")

    serves, spread = {}, collections.Counter()
    for buffer, (master, sinks) in buffers.items():
        if master not in sizes:
            raise AccountError(f"{buffer}: no LEF size for {master}")
        keys = paths_of(sinks)
        missing = [key for key in keys if key not in reports]
        if missing:
            raise AccountError(f"{buffer}: no report {' '.join(missing[0])}")
        timed = [key for key in keys if reports[key] is not None]
        spread[len(set(reports[key]["end"] for key in timed))] += 1
        # A buffer on the paths of several endpoints goes with the path of least slack
        serves[buffer] = min(timed, key=lambda key: reports[key]["slack"]) if timed else None

    details = {}
    for end in set(end for end in serves.values() if end is not None):
        detail = dict(reports[end])
        detail["corners"] = {corner: corner_reports[end] for corner, _, corner_reports in corners
                             if corner_reports.get(end) is not None}
        details[end] = detail

    removable = {}
    for item in arguments.removable:
        aim, _, path = item.partition("=")
        if not path:
            raise AccountError(f"--removable {item}: give AIM=FILE")
        with open(path) as stream:
            names = set(stream.read().split())
        unknown = names - set(buffers)
        if unknown:
            raise AccountError(f"{path}: {len(unknown)} names that are no hold buffer of this layout, "
                               f"such as {sorted(unknown)[0]}")
        removable[aim] = names

    stage_of = read_stages(arguments.stage, arguments.last, buffers)
    groups = collections.defaultdict(lambda: {"buffers": [], "ends": set()})
    for buffer, end in serves.items():
        group = "unconstrained" if end is None else group_of(reports[end])
        groups[group]["buffers"].append(buffer)
        if end is not None:
            groups[group]["ends"].add(end)

    rows = []
    for group, members in groups.items():
        names = members["buffers"]
        rows.append({"group": group, "buffers": names,
                     "area": sum(sizes[buffers[buffer][0]] for buffer in names),
                     "power": [sum(power[buffer][column] for buffer in names) for column in range(4)],
                     "details": [details[end] for end in sorted(members["ends"])],
                     "removable": {aim: [buffer for buffer in names if buffer in removable[aim]]
                                   for aim in removable},
                     "stages": collections.Counter(stage_of[buffer] for buffer in names)})
    rows.sort(key=lambda row: (-len(row["buffers"]), row["group"]))
    stages = [name for name, _ in (item.partition("=")[::2] for item in arguments.stage)] + [arguments.last]
    corner_names = [corner for corner, _, _ in corners]
    return header, buffers, rows, spread, corner_names, stages, sizes, power, list(removable)


def read_stages(items, last, buffers):
    """The stage that put in each hold buffer: the first whose file (a DEF
    or parasitics written after it) names the buffer"""
    stage_of = {}
    for item in items:
        stage, _, path = item.partition("=")
        if not path:
            raise AccountError(f"--stage {item}: give STAGE=FILE")
        with open_text(path) as stream:
            named = set(re.findall(r"\bhold\d+\b", stream.read()))
        for buffer in buffers:
            if buffer in named and buffer not in stage_of:
                stage_of[buffer] = stage
    for buffer in buffers:
        stage_of.setdefault(buffer, last)
    return stage_of


def median_detail(details):
    ranked = sorted(details, key=lambda detail: (detail["hold"], detail["end"]))
    return ranked[(len(ranked) - 1) // 2]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def skew(detail):
    return detail["capture"] - detail["credit"] - detail["launch"]


def required(detail):
    return detail["uncertainty"] + detail["library"]


def report_groups(arguments):
    header, buffers, rows, spread, corners, stages, sizes, power, aims = account(arguments)
    total_buffers = sum(len(row["buffers"]) for row in rows)

    def totals(names):
        return (sum(sizes[buffers[name][0]] for name in names),
                [sum(power[name][column] for name in names) for column in range(4)])

    group_rows = []
    for row in rows + [{"group": "all", "buffers": [name for row in rows for name in row["buffers"]],
                        "details": [detail for row in rows for detail in row["details"]]}]:
        area, energy = totals(row["buffers"])
        group_rows.append((row["group"], len(row["buffers"]), f"{100 * len(row['buffers']) / total_buffers:.1f}%",
                           len(set(detail["end"] for detail in row["details"])), f"{area:.2f}",
                           *(f"{value:.4f}" for value in energy)))
    groups_text = table(("group", "buffers", "share", "endpoints", "area um2", "internal mW", "switching mW",
                         "leakage mW", "total mW"), group_rows)

    typical_rows, median_rows, clock_rows, stage_rows, chosen = [], [], [], [], []
    for row in rows:
        details = row["details"]
        stage_rows.append((row["group"], *(row["stages"][stage] for stage in stages)))
        if not details:
            continue
        typical = median_detail(details)
        chosen.append((row["group"], typical))
        typical_rows.append((row["group"], typical["end"], typical["start"], f"{typical['launch']:.1f}",
                             f"{typical['capture']:.1f}", f"{typical['credit']:.1f}", f"{skew(typical):+.1f}",
                             f"{typical['data']:.1f}", f"{required(typical):.1f}",
                             f"{typical['hold']:.1f} ({typical['count']})", f"{typical['slack']:.1f}"))
        tightest = collections.Counter(min(detail["corners"], key=lambda corner: detail["corners"][corner]["slack"])
                                       for detail in details)
        gone = []
        for aim in aims:
            area, energy = totals(row["removable"][aim])
            gone += [len(row["removable"][aim]), f"{area:.2f}", f"{energy[3]:.4f}"]
        median_rows.append((row["group"], len(details),
                            f"{statistics.median(skew(detail) for detail in details):+.1f}",
                            f"{statistics.median(detail['data'] for detail in details):.1f}",
                            f"{statistics.median(required(detail) for detail in details):.1f}",
                            f"{statistics.median(detail['hold'] for detail in details):.1f}",
                            f"{statistics.median(detail['slack'] for detail in details):.1f}",
                            " ".join(f"{corner} {tightest[corner]}" for corner in corners if tightest[corner]),
                            *gone))
        same = [detail for detail in details if detail["same_leaf"]]
        apart = [detail for detail in details if not detail["same_leaf"]]
        clock_rows.append((row["group"], len(same), f"{sum(detail['hold'] for detail in same):.0f}",
                           len(apart), f"{sum(detail['hold'] for detail in apart):.0f}",
                           f"{statistics.median(detail['part']['launch'] for detail in details):.1f}",
                           f"{statistics.median(detail['part']['capture'] for detail in details):.1f}",
                           f"{statistics.median(detail['credit'] for detail in details):.1f}"))
    gone = []
    for aim in aims:
        area, energy = totals([name for row in rows for name in row["removable"][aim]])
        gone += [sum(len(row["removable"][aim]) for row in rows), f"{area:.2f}", f"{energy[3]:.4f}"]
    median_rows.append(("all", sum(len(row["details"]) for row in rows), "", "", "", "", "", "", *gone))
    stage_rows.append(("all", *(sum(row["stages"][stage] for row in rows) for stage in stages)))

    typical_text = table(("group", "endpoint", "startpoint", "launch", "capture", "CRPR", "skew", "data",
                          "required", "hold buffers", "slack"), typical_rows)
    removable_heads = [head for aim in aims for head in (f"off at {aim}", "um2", "mW")]
    median_text = table(("group", "paths", "skew", "data", "required", "hold buffers", "slack",
                         "tightest corner", *removable_heads), median_rows)
    clock_text = table(("group", "same leaf", "hold ps", "other leaf", "hold ps", "launch apart",
                        "capture apart", "CRPR"), clock_rows)
    stage_text = table(("group", *stages), stage_rows)

    masters = collections.Counter(master for master, _ in buffers.values())
    area, energy = totals(list(buffers))
    lines = [f"hold account: {header.lstrip('# ')}",
             f"hold account: {total_buffers} hold buffers, {area:.2f} um2, {energy[3]:.4f} mW "
             f"(internal {energy[0]:.4f}, switching {energy[1]:.4f}, leakage {energy[2]:.4f})",
             "hold account: cells " + ", ".join(f"{master} {count}" for master, count in masters.most_common()),
             "hold account: endpoints reached " +
             ", ".join(f"{ends} by {count} buffers" for ends, count in sorted(spread.items())),
             "", "BY ENDPOINT GROUP", groups_text,
             "", "BY STAGE THAT PUT THEM IN", stage_text,
             "", "TYPICAL PATH AT FF, THE GROUP'S MEDIAN IN HOLD BUFFER DELAY (ps)", typical_text,
             "", "GROUP MEDIANS AT FF (ps), AND THE BUFFERS THAT COULD GO WITH EACH AIM KEPT AT FF", median_text,
             "", "CLOCK PATHS AT FF: LAUNCH AND CAPTURE ON ONE LEAF DRIVER OR NOT (ps)", clock_text]
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text + "\n")
    if arguments.typical:
        with open(arguments.typical, "w") as stream:
            for group, detail in chosen:
                stream.write(f"=== {group}\n" + "\n".join(detail["text"]) + "\n\n")


# LIBERTY
def liberty_cells(path, wanted):
    """Area, leakage, input capacitance and the A to Y tables of the cells
    whose names match wanted"""
    with open_text(path) as stream:
        text = stream.read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if not wanted.match(name):
            continue
        body = block(text, match.end() - 1)
        area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
        leakage = [float(value) for value in re.findall(
            r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([\d.eE+-]+)\s*;\s*related_pg_pin\s*:\s*VDD", body)]
        pin_a = re.search(r"\bpin\s*\(\s*A\s*\)\s*\{", body)
        pin_y = re.search(r"\bpin\s*\(\s*Y\s*\)\s*\{", body)
        if not (area and pin_a and pin_y):
            raise AccountError(f"{path}: cell {name} lacks area or pins A and Y")
        capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", block(body, pin_a.end() - 1))
        tables = {}
        for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            found = re.search(kind + r"\s*\([^)]*\)\s*\{", block(body, pin_y.end() - 1))
            if not found:
                raise AccountError(f"{path}: cell {name} has no {kind}")
            tables[kind] = lookup_table(block(block(body, pin_y.end() - 1), found.end() - 1), f"{path}: {name}")
        cells[name] = {"area": float(area.group(1)), "leakage_pw": leakage[0] if leakage else 0.0,
                       "capacitance": float(capacitance.group(1)) if capacitance else 0.0, "tables": tables}
    return cells


def block(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise AccountError("unbalanced braces in a Liberty file")


def lookup_table(body, where):
    def values(key):
        found = re.search(key + r"\s*\([\s\\]*((?:\"[^\"]*\"[\s,\\]*)+)\)", body)
        if not found:
            raise AccountError(f"{where}: table without {key}")
        return [[float(value) for value in row.split(",")] for row in re.findall(r"\"([^\"]*)\"", found.group(1))]
    return values("index_1")[0], values("index_2")[0], values("values")


def interpolate(table, slew, load):
    first, second, values = table

    def bracket(axis, value):
        index = max(0, min(len(axis) - 2, next((i - 1 for i, point in enumerate(axis) if point > value),
                                               len(axis) - 2)))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])
    row, row_share = bracket(first, slew)
    column, column_share = bracket(second, load)
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * column_share
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * column_share
    return low + (high - low) * row_share


def chain_delay(cell, wire):
    """Delay of one cell in a chain of its own kind, at the slew that the
    chain settles to"""
    load = cell["capacitance"] + wire
    tables = cell["tables"]
    rise_slew = fall_slew = 10.0
    for _ in range(50):
        rise_slew, fall_slew = (interpolate(tables["rise_transition"], rise_slew, load),
                                interpolate(tables["fall_transition"], fall_slew, load))
    rise = interpolate(tables["cell_rise"], rise_slew, load)
    fall = interpolate(tables["cell_fall"], fall_slew, load)
    return (rise + fall) / 2, max(rise_slew, fall_slew)


def report_cells(arguments):
    wanted = re.compile(arguments.cells)
    sizes = read_lef_sizes(arguments.lef)
    corner_of = re.compile(r"_(R|L|SL)VT_(FF|SS|TT)_")
    found = collections.defaultdict(dict)
    for path in arguments.lib:
        match = corner_of.search(path)
        if not match:
            raise AccountError(f"{path}: no threshold and corner in the name")
        for name, cell in liberty_cells(path, wanted).items():
            found[name][match.group(2)] = cell
    if not found:
        raise AccountError(f"no cell matches {arguments.cells}")
    leakage_corner = "TT" if all("TT" in corners for corners in found.values()) else "FF"
    rows = []
    for name in sorted(found, key=lambda name: (name.split("_")[-1], name)):
        corners = found[name]
        if "FF" not in corners or "SS" not in corners:
            raise AccountError(f"{name}: needs FF and SS libraries")
        area = sizes.get(name, corners["FF"]["area"])
        fast, _ = chain_delay(corners["FF"], arguments.wire)
        slow, slow_slew = chain_delay(corners["SS"], arguments.wire)
        leakage = corners[leakage_corner]["leakage_pw"]
        rows.append((name, f"{area:.4f}", f"{corners['FF']['capacitance']:.3f}", f"{fast:.2f}", f"{slow:.2f}",
                     f"{slow_slew:.1f}", f"{fast / area:.1f}", f"{slow / fast:.2f}", f"{leakage / 1e3:.2f}"))
    print(f"cells: chains of one cell each, wire {arguments.wire} fF between cells, leakage at {leakage_corner}")
    print(table(("cell", "area um2", "input fF", "FF ps", "SS ps", "SS slew", "FF ps/um2", "SS/FF", "leakage nW"),
                rows))


# SCAN LINKS
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w\S*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PLACED = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)


def read_netlist(path):
    cells, pins, driver = {}, {}, {}
    with open_text(path) as stream:
        text = stream.read()
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.replace("\\", "")
        connected = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name], pins[name] = cell, connected
        for pin in ("Y", "GCLK", "QN", "Q"):
            if pin in connected:
                driver[connected[pin]] = name
    if not cells:
        raise AccountError(f"{path}: no cell instances")
    return cells, pins, driver


def source_of(net, cells, pins, driver, through):
    """The first cell behind a net that is not one of the kinds in through"""
    for _ in range(100):
        name = driver.get(net)
        if name is None or not cells[name].startswith(through):
            return name
        net = pins[name].get("A")
    raise AccountError(f"a loop of buffers behind {net}")


def report_links(arguments):
    """Scan links from flop to flop, between clock gates or within one, and
    the gate groups that chains in gate order would have within stripes"""
    cells, pins, driver = read_netlist(arguments.netlist)
    gate_of = {}
    for name, cell in cells.items():
        if cell.startswith("SDF"):
            behind = source_of(pins[name].get("CLK"), cells, pins, driver, ("BUF", "INV", "CKINV"))
            gate_of[name] = behind if behind and cells[behind].startswith("ICG") else None
    links, between, carried = 0, 0, collections.Counter()
    for name in gate_of:
        source = source_of(pins[name].get("SI"), cells, pins, driver, ("BUF",))
        if source is None or source not in gate_of:
            continue
        links += 1
        apart = gate_of[source] != gate_of[name]
        between += apart
        net, padded = pins[name].get("SI"), False
        while driver.get(net) != source:
            padded = padded or bool(HOLD.match(driver[net]))
            net = pins[driver[net]].get("A")
        carried[apart] += padded
    with open_text(arguments.def_file) as stream:
        height = {name.replace("\\", ""): int(y) for name, _, y in PLACED.findall(stream.read())}
    placed = sorted((name for name in gate_of if name in height), key=lambda name: height[name])
    if len(placed) != len(gate_of):
        raise AccountError(f"{arguments.def_file}: {len(gate_of) - len(placed)} scan flops not placed")
    segments = {(gate_of[name], index * arguments.chains // len(placed)) for index, name in enumerate(placed)}
    print(f"links: {len(gate_of)} scan flops behind {len(set(gate_of.values()) - {None})} clock gates")
    print(f"links: {links} from flop to flop, {between} between gates ({carried[True]} with hold buffers), "
          f"{links - between} within a gate ({carried[False]} with hold buffers)")
    print(f"links: chains in gate order within {arguments.chains} stripes by height would have "
          f"{len(segments)} gate groups")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    groups = commands.add_parser("groups", help="hold buffers by endpoint group")
    groups.add_argument("--corner", action="append", required=True,
                        help="CORNER=PATHS,REPORTS, the two files of flow/hold_account.tcl, BC first")
    groups.add_argument("--power", required=True, help="instances.tsv of sign-off's power check")
    groups.add_argument("--lef", nargs="+", required=True)
    groups.add_argument("--typical", help="the timer's report of each group's typical path")
    groups.add_argument("--stage", action="append", default=[],
                        help="STAGE=FILE, a DEF or parasitics written after that stage, earliest first")
    groups.add_argument("--last", default="later", help="the stage of the buffers that no --stage file names")
    groups.add_argument("--removable", action="append", default=[],
                        help="AIM=FILE, the buffers that the timer found could go keeping AIM ps at FF")
    groups.add_argument("--out", help="the tables again, in a file")
    cells = commands.add_parser("cells", help="buffers and hold cells of the library by delay per area")
    cells.add_argument("--lib", nargs="+", required=True)
    cells.add_argument("--lef", nargs="+", required=True)
    cells.add_argument("--cells", default=r"^(BUFx(2|3|4|5|6f)|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
    cells.add_argument("--wire", type=float, default=0.2, help="wire capacitance between cells, fF")
    links = commands.add_parser("links", help="scan links between clock gates")
    links.add_argument("--netlist", required=True)
    links.add_argument("--def", dest="def_file", required=True)
    links.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()
    try:
        if arguments.command == "groups":
            report_groups(arguments)
        elif arguments.command == "links":
            report_links(arguments)
        else:
            report_cells(arguments)
    except (AccountError, OSError) as error:
        sys.exit(f"hold account: {error}")


if __name__ == "__main__":
    main()
