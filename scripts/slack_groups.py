#!/usr/bin/env python3
"""Worst slack by endpoint group, from the flow's endpoint summary.

flow/report_groups.tcl writes one line for the worst setup (or hold) path to each
endpoint (report_checks -format summary): startpoint, endpoint and slack in
ps. This script sorts the endpoints into groups by the unit and kind of
their endpoint (a register of a unit, a lane stage, an SRAM's inputs, an
SRAM clock gate's enable, an output port) and prints each group's worst
slack, its number of endpoints and of failing ones, and its worst path's
startpoint. The timer's own messages are passed on as notes. A second table splits each group by the startpoint's group, so
that port paths (startpoint an input port) show on their own. Any line that
is not a header, a rule, a timer message or an endpoint line stops the script.
"""
import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?\d+(?:\.\d+)?)$")
HEADER = re.compile(r"^Startpoint\s+Endpoint\s+Slack$")
RULE = re.compile(r"^-+$")
MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\] ")
LANE = re.compile(r"^g_lane\[\d+\]\.u_lane\.([A-Za-z]+)")


def port_group(name, direction):
    """Ports by their prefix: mv_, det_, feat_, roi_, cfg_, scan_in, scan_out."""
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("scan_"):
        return f"port {base}"
    if "_" in base and base not in ("rst_n", "infer_req"):
        return f"port {direction} {base.split('_')[0]}_*"
    return f"port {direction} {base}"


def unit_of(instance):
    """The group of a cell from its flat name."""
    lane = LANE.match(instance)
    if lane:
        return f"lane {lane.group(1)}"
    sram = re.match(r"^(.*)\.u_sram\.u_(macro|gate)\b", instance)
    if sram:
        where = re.sub(r"\.g_half\[\d+\]", "", sram.group(1))
        return f"{where} SRAM" if sram.group(2) == "macro" else f"{where} SRAM gate"
    if instance.startswith("clockgate$"):
        return "clock gate"
    if instance.startswith("scan_lockup_"):
        return "scan lockup"
    return instance.split(".")[0].split("$")[0]


def start_group(point, kind):
    if kind == "input":
        return port_group(point, "in")
    return unit_of(point.rsplit("/", 1)[0])


def end_group(point, kind):
    if kind == "output":
        return port_group(point, "out")
    instance, pin = point.rsplit("/", 1)
    group = unit_of(instance)
    if pin == "SI":
        return f"{group} scan input"
    if group.endswith("SRAM"):
        return f"{group} inputs"
    if group.endswith("gate"):
        return f"{group} enable"
    return group


def read(path):
    ends = []
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or HEADER.match(line) or RULE.match(line):
                continue
            if MESSAGE.match(line):
                print(f"note: the timer said: {line}")
                continue
            match = LINE.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            start, start_kind, end, end_kind, slack = match.groups()
            ends.append((start, start_kind, end, end_kind, float(slack)))
    if not ends:
        sys.exit(f"{path}: no endpoint")
    return ends


def table(title, rows):
    print(f"\n{title}")
    print(f"{'group':58s} {'worst':>9s} {'ends':>6s} {'fail':>6s}  worst endpoint (startpoint)")
    for group, (worst, count, failing, end, start) in sorted(rows.items(), key=lambda item: item[1][0]):
        print(f"{group:58s} {worst:9.2f} {count:6d} {failing:6d}  {end} ({start})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("endpoints", help="endpoint summary from flow/report_groups.tcl")
    args = parser.parse_args()
    ends = read(args.endpoints)
    by_end = {}
    by_pair = {}
    for start, start_kind, end, end_kind, slack in ends:
        keys = ((by_end, end_group(end, end_kind)),
                (by_pair, f"{start_group(start, start_kind)} -> {end_group(end, end_kind)}"))
        for rows, key in keys:
            worst, count, failing, worst_end, worst_start = rows.get(key, (float("inf"), 0, 0, "", ""))
            if slack < worst:
                worst, worst_end, worst_start = slack, end, start
            rows[key] = (worst, count + 1, failing + (slack < 0), worst_end, worst_start)
    worst = min(slack for *_, slack in ends)
    failing = sum(1 for *_, slack in ends if slack < 0)
    print(f"groups: {len(ends)} endpoints, worst {worst:.2f} ps, {failing} failing")
    table("BY ENDPOINT GROUP", by_end)
    table("BY STARTPOINT AND ENDPOINT GROUP", by_pair)


if __name__ == "__main__":
    main()
