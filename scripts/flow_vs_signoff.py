#!/usr/bin/env python3
"""Routed slacks of the flow's own reports against those of a sign-off run.

Reads the lines 'routed timing: corner C mode M setup S hold H' (ps) that the
flow's routed reports write, and the slack figures of the sign-off report
(ns), and prints both with their difference. Every corner and mode of the
report must be in both, and each difference within the tolerance.
"""

import argparse
import json
import re
import sys

LINE = re.compile(r"^routed timing: corner (\w+) mode (\w+) setup (-?[\d.]+) hold (-?[\d.]+)$")
CORNERS = {"WC": "SS", "TC": "TT", "BC": "FF"}


def read_flow(path):
    figures = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            found = LINE.match(line)
            if not found:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            corner, mode, setup, hold = found.groups()
            if corner not in CORNERS:
                raise ValueError(f"{path}:{number}: unknown corner {corner}")
            figures[(mode, CORNERS[corner], "setup")] = float(setup)
            figures[(mode, CORNERS[corner], "hold")] = float(hold)
    if not figures:
        raise ValueError(f"{path}: no routed timing lines")
    return figures


def read_signoff(path):
    with open(path) as text:
        report = json.load(text)
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{path}: no figures")
    return figures


def compare(flow, signoff, tolerance, skipped=()):
    rows = []
    problems = []
    for (mode, corner, check), value in sorted(flow.items()):
        if (mode, check) in skipped:
            continue
        key = f"{check}_slack_{mode}_{corner}_ns"
        if key not in signoff:
            problems.append(f"{key} is not in the sign-off report")
            continue
        reference = float(signoff[key]) * 1000.0
        difference = value - reference
        rows.append((mode, corner, check, value, reference, difference))
        if abs(difference) > tolerance:
            problems.append(f"{mode} {corner} {check}: flow {value:.2f} ps, sign-off {reference:.2f} ps")
    return rows, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="routed timing lines of the flow")
    parser.add_argument("signoff", help="report.json of a sign-off run")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--skip", nargs=3, action="append", default=[], metavar=("MODE", "CHECK", "REASON"),
                        help="a mode's setup or hold left out of the comparison, with its reason")
    args = parser.parse_args()
    skipped = {(mode, check): reason for mode, check, reason in args.skip}
    try:
        flow = read_flow(args.flow)
        rows, problems = compare(flow, read_signoff(args.signoff), args.tolerance, skipped)
    except (OSError, ValueError) as error:
        print(f"flow against sign-off: FAIL: {error}")
        return 1
    for (mode, check), reason in sorted(skipped.items()):
        if not any(key[0] == mode and key[2] == check for key in flow):
            print(f"flow against sign-off: FAIL: nothing to skip for {mode} {check}")
            return 1
        print(f"flow against sign-off: {mode} {check} not compared: {reason}")
    print(f"{'mode':6} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>12} {'difference':>11}")
    for mode, corner, check, value, reference, difference in rows:
        print(f"{mode:6} {corner:6} {check:6} {value:9.2f} {reference:12.2f} {difference:11.2f}")
    for problem in problems:
        print(f"flow against sign-off: {problem}")
    if problems:
        print(f"flow against sign-off: FAIL, {len(problems)} beyond {args.tolerance} ps")
        return 1
    print(f"flow against sign-off: PASS, {len(rows)} figures within {args.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
