#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TCL = ROOT / "flow" / "views_compare.tcl"
GROUPS = ["mv_", "det_", "feat_", "roi_", "infer_req", "cfg_", "scan_"]
CHECKS = {
    "setup": "setup",
    "hold": "hold",
    "output_max": "clk-to-out max",
    "output_min": "clk-to-out min",
}

# Commands of the block's written constraints, by what they time. A shared
# command that names cells, pins or nets inside the block times the block
# alone.
PORT_COMMANDS = {"create_clock", "create_generated_clock", "set_input_delay", "set_output_delay",
                 "set_driving_cell", "set_load", "set_input_transition", "set_case_analysis"}
SHARED_COMMANDS = {"set_timing_derate", "set_max_delay", "set_min_delay", "set_false_path",
                   "set_multicycle_path", "set_disable_timing", "set_clock_groups", "set_sense",
                   "set_clock_latency", "set_clock_transition"}
BLOCK_COMMANDS = {"set_max_transition", "set_max_capacitance", "set_max_fanout"}
DROPPED_COMMANDS = {"current_design", "set_clock_uncertainty", "set_propagated_clock"}
INTERNAL = re.compile(r"\[get_(pins|cells|nets|lib_cells)\b")
PORT_TARGET = re.compile(r"\[get_ports \{([^}]+)\}\]\s*$")
REFERENCE_PIN = re.compile(r"\s-reference_pin \[get_pins \{[^}]*\}\]")

NUMBER = r"(-?\d+(?:\.\d+)?)"
EDGE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+clock \S+ \((rise|fall) edge\)\s*$")
INPUT_DELAY = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+[v^]?\s*input external delay\s*$")
ARRIVAL = re.compile(rf"^\s*{NUMBER}\s+data arrival time\s*$")
REQUIRED = re.compile(rf"^\s*{NUMBER}\s+data required time\s*$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)\s*$")
PATH_TYPE = re.compile(r"^Path Type: (max|min)\s*$")
SECTION = re.compile(r"^=== (\S+) (\S+) (\d+) ports$")
MESSAGE = re.compile(r"^(Warning \d+: |\[WARNING [A-Z]+-\d+\] )")


class CompareError(Exception):
    pass


# NETLIST PORTS AND WRAPPER
def read_ports(netlist, top):
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.MULTILINE)
    if not start:
        raise CompareError(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", text[start.end():end],
                       re.MULTILINE)
    if not ports:
        raise CompareError(f"{netlist}: module {top} declares no ports")
    return [(direction, (width or "").strip(), name) for direction, width, name in ports]


def write_wrapper(ports, top, path):
    names = ", ".join(name for _, _, name in ports)
    lines = [f"module {top}_model ({names});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {top} u_model (\n    {connections});", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))


# CONSTRAINTS
# The ports keep their budgets, drivers and loads, with every clock ideal at
# its port. Uncertainty goes, so that the figures are the block's own. The
# design-wide derates time the wrapper too, because the model holds them in its
# checks but leaves its clock-to-output arcs to be derated as any cell's delay.
def split_constraints(sdc):
    commands = []
    pending = ""
    for line in pathlib.Path(sdc).read_text().splitlines():
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line, pending = pending + line, ""
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append(line.strip())

    clock_ports = set()
    for command in commands:
        if command.split()[0] in ("create_clock", "create_generated_clock"):
            target = PORT_TARGET.search(command)
            if target:
                clock_ports.add(target.group(1))
    if not clock_ports:
        raise CompareError(f"{sdc}: no clock on a port")

    ports, block = [], []
    for command in commands:
        name = command.split()[0]
        if name in DROPPED_COMMANDS:
            continue
        if name in PORT_COMMANDS:
            target = PORT_TARGET.search(command)
            if name == "set_driving_cell" and target and target.group(1) in clock_ports:
                continue
            ports.append(REFERENCE_PIN.sub("", command))
        elif name in SHARED_COMMANDS:
            (block if INTERNAL.search(command) else ports).append(command)
        elif name in BLOCK_COMMANDS:
            block.append(command)
        else:
            raise CompareError(f"{sdc}: unknown command {name!r}")
    if not any(command.startswith("set_input_delay") for command in ports):
        raise CompareError(f"{sdc}: no input delay")
    return ports, block


# REPORTS
def parse_path(lines):
    path = {"input_delay": 0.0}
    edges = []
    for line in lines:
        if match := PATH_TYPE.match(line):
            path["type"] = match.group(1)
        elif match := EDGE.match(line):
            edges.append(float(match.group(2)))
        elif (match := INPUT_DELAY.match(line)) and "arrival" not in path:
            path["input_delay"] = float(match.group(1))
        elif (match := ARRIVAL.match(line)) and "arrival" not in path:
            path["arrival"] = float(match.group(1))
            path["launch"] = edges[0] if edges else None
            edges = []
        elif (match := REQUIRED.match(line)) and "required" not in path:
            path["required"] = float(match.group(1))
            path["capture"] = edges[0] if edges else None
        elif match := SLACK.match(line):
            path["slack"] = float(match.group(1))
    missing = [key for key in ("type", "launch", "arrival", "capture", "required", "slack")
               if path.get(key) is None]
    if missing:
        raise CompareError(f"path without {', '.join(missing)}")
    expected = path["required"] - path["arrival"] if path["type"] == "max" else path["arrival"] - path["required"]
    if abs(expected - path["slack"]) > 0.01:
        raise CompareError(f"slack {path['slack']} does not follow from its arrival and required times")
    return path


def figure(check, path):
    data = path["arrival"] - path["launch"] - path["input_delay"]
    capture = path["required"] - path["capture"]
    if check == "setup":
        return data - capture
    if check == "hold":
        return capture - data
    return data


def read_report(path, groups):
    if not os.path.exists(path):
        raise CompareError(f"{path}: missing")
    sections = {}
    current = None
    ended = False
    for line in pathlib.Path(path).read_text().splitlines():
        if line == "=== end":
            ended = True
            current = None
        elif match := SECTION.match(line):
            current = (match.group(1), match.group(2))
            sections[current] = {"ports": int(match.group(3)), "lines": []}
        elif MESSAGE.match(line):
            continue
        elif current:
            sections[current]["lines"].append(line)
        elif line.strip():
            raise CompareError(f"{path}: unparsed line {line!r}")
    if not ended:
        raise CompareError(f"{path}: cut short")

    results = {}
    for group in groups:
        for check in CHECKS:
            section = sections.get((group, check))
            if section is None:
                raise CompareError(f"{path}: no section for {group} {check}")
            if not section["ports"]:
                results[(group, check)] = None
                continue
            blocks, block = [], None
            for line in section["lines"]:
                if line.startswith("Startpoint:"):
                    block = [line]
                    blocks.append(block)
                elif block is not None:
                    block.append(line)
                elif line.strip() and line.strip() != "No paths found.":
                    raise CompareError(f"{path}: {group} {check}: unparsed line {line!r}")
            paths = []
            for lines in blocks:
                try:
                    paths.append(parse_path(lines))
                except CompareError as error:
                    raise CompareError(f"{path}: {group} {check}: {error}")
            worst = min(paths, key=lambda item: item["slack"]) if paths else {}
            results[(group, check)] = {"ports": section["ports"], "worst": worst}
    return results


# TIMER RUNS
def run_timer(timer, side, corner, model, spef, libs, netlist, top, sdc_files, groups, work, threads):
    report = work / f"{corner}_{side}.rpt"
    if report.exists():
        report.unlink()
    environment = dict(os.environ, COMPARE_LIBS=str(libs), COMPARE_MODEL=str(model or ""),
                       COMPARE_NETLIST=str(netlist), COMPARE_TOP=top, COMPARE_SPEF=str(spef or ""),
                       COMPARE_SDC=" ".join(str(path) for path in sdc_files),
                       COMPARE_GROUPS=" ".join(groups), COMPARE_REPORT=str(report))
    log = work / f"{corner}_{side}.log"
    with open(log, "w") as stream:
        result = subprocess.run([timer, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(TCL)],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        raise CompareError(f"{corner} {side}: timer ended with status {result.returncode}, see {log}")
    text = log.read_text()
    if re.search(r"^(Error|\[ERROR)", text, re.MULTILINE):
        raise CompareError(f"{corner} {side}: timer errors, see {log}")
    return report


def run_corner(arguments, corner, model, spef, libs, work):
    for path in (model, spef, libs, arguments.netlist, arguments.sdc):
        if not os.path.exists(path):
            raise CompareError(f"{path}: missing")
    ports = read_ports(arguments.netlist, arguments.top)
    wrapper = work / f"{arguments.top}_model.v"
    write_wrapper(ports, arguments.top, wrapper)
    port_commands, block_commands = split_constraints(arguments.sdc)
    port_sdc = work / "ports.sdc"
    port_sdc.write_text("\n".join(port_commands) + "\n")
    block_sdc = work / "block.sdc"
    block_sdc.write_text("\n".join(block_commands) + "\n")

    run_timer(arguments.timer, "block", corner, None, spef, libs, arguments.netlist, arguments.top, [port_sdc, block_sdc],
              arguments.groups, work, arguments.threads)
    run_timer(arguments.timer, "model", corner, model, None, libs, wrapper, f"{arguments.top}_model", [port_sdc],
              arguments.groups, work, arguments.threads)


# COMPARISON
def compare(corner, work, groups, tolerance_ps, tolerance_pct):
    block = read_report(work / f"{corner}_block.rpt", groups)
    model = read_report(work / f"{corner}_model.rpt", groups)
    rows, failures = [], []
    for group in groups:
        if all(block[(group, check)] is None for check in CHECKS):
            failures.append(f"{group} {corner}: no ports")
            continue
        for check, label in CHECKS.items():
            ours, theirs = model[(group, check)], block[(group, check)]
            if theirs is None and ours is None:
                continue
            if theirs is None or ours is None or ours["ports"] != theirs["ports"]:
                failures.append(f"{group} {corner} {label}: the model and the block have different ports")
                continue
            if not theirs["worst"] or not ours["worst"]:
                side = "block" if not theirs["worst"] else "model"
                failures.append(f"{group} {corner} {label}: no paths in the {side}")
                continue
            model_figure = figure(check, ours["worst"])
            block_figure = figure(check, theirs["worst"])
            difference = model_figure - block_figure
            limit = max(tolerance_ps, tolerance_pct / 100 * abs(block_figure))
            within = abs(difference) <= limit
            rows.append((group, corner, label, model_figure, block_figure, difference,
                         ours["worst"]["slack"], theirs["worst"]["slack"], within))
            if not within:
                failures.append(f"{group} {corner} {label}: model {model_figure:.2f} ps, block "
                                f"{block_figure:.2f} ps, {difference:+.2f} ps apart (limit {limit:.2f})")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(
        description="Compare the block's Liberty models with the routed netlist and its parasitics: worst "
                    "setup, hold and clock-to-output of each port group, under the same port constraints.")
    parser.add_argument("--netlist", help="routed netlist of the block")
    parser.add_argument("--top", default="kingklip_roi")
    parser.add_argument("--sdc", help="the block's written functional constraints")
    parser.add_argument("--work", required=True, help="folder for the wrapper, constraints and reports")
    parser.add_argument("--corner", nargs=4, action="append", default=[],
                        metavar=("NAME", "MODEL", "SPEF", "LIBS"),
                        help="a corner: its model, parasitics and a file listing its libraries")
    parser.add_argument("--reports", nargs="+", default=[], metavar="NAME",
                        help="compare the reports already in the work folder for these corners")
    parser.add_argument("--groups", nargs="+", default=GROUPS)
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--timer", default="sta", help="static timer that runs flow/views_compare.tcl")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work)
    corners = [corner[0] for corner in arguments.corner] + arguments.reports
    if not corners:
        parser.error("give --corner or --reports")
    if arguments.corner and not (arguments.netlist and arguments.sdc):
        parser.error("--corner needs --netlist and --sdc")

    rows, failures = [], []
    try:
        for name, model, spef, libs in arguments.corner:
            work.mkdir(parents=True, exist_ok=True)
            run_corner(arguments, name, model, spef, libs, work)
        for name in corners:
            corner_rows, corner_failures = compare(name, work, arguments.groups,
                                                   arguments.tolerance_ps, arguments.tolerance_pct)
            rows += corner_rows
            failures += corner_failures
    except (OSError, CompareError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'group':10s} {'corner':6s} {'check':15s} {'model':>9s} {'block':>9s} {'difference':>10s} "
          f"{'model slack':>11s} {'block slack':>11s}")
    for group, corner, label, model_figure, block_figure, difference, model_slack, block_slack, within in rows:
        print(f"{group:10s} {corner:6s} {label:15s} {model_figure:9.2f} {block_figure:9.2f} {difference:+10.2f} "
              f"{model_slack:11.2f} {block_slack:11.2f}{'' if within else '  FAIL'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not rows:
        beyond = sum(1 for row in rows if not row[-1])
        print(f"COMPARE MODELS FAIL {beyond} of {len(rows)} figures beyond {arguments.tolerance_ps:g} ps "
              f"and {arguments.tolerance_pct:g}%, {len(failures) - beyond} other faults")
        return 1
    print(f"COMPARE MODELS PASS {len(rows)} figures within {arguments.tolerance_ps:g} ps or "
          f"{arguments.tolerance_pct:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
