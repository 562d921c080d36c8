#!/usr/bin/env python3
"""Fail on a negative slack in routed timing summaries.

Reads the lines that the routed reports write ('routed timing:', 'new
path:' and 'spare gate:'), checks that each corner and mode of the list is
there, and fails on any negative setup or hold slack or on a line it cannot
read. A path that shift mode does not time may read 'none' in shift mode
only.
"""
import argparse
import re
import sys

LINE = re.compile(r"^(routed timing|new path|spare gate):\s+(?:(\S+)\s+)?corner (\S+) mode (\S+) "
                  r"(?:setup (\S+) hold (\S+)|none)$")


def slack(text):
    if text == "none":
        return None
    return float(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="files of summary lines")
    parser.add_argument("--corners", nargs="+", default=["WC", "TC", "BC"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    args = parser.parse_args()

    failures = []
    sessions = set()
    worst = {}
    count = 0
    for path in args.reports:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"FAIL {path}: {error.strerror}")
            return 2
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            match = LINE.match(line.strip())
            if not match:
                print(f"FAIL {path}:{number}: cannot read {line.strip()!r}")
                return 2
            kind, name, corner, mode, setup, hold = match.groups()
            if (kind == "routed timing") != (name is None):
                print(f"FAIL {path}:{number}: cannot read {line.strip()!r}")
                return 2
            try:
                values = [slack(setup) if setup else None, slack(hold) if hold else None]
            except ValueError:
                print(f"FAIL {path}:{number}: cannot read {line.strip()!r}")
                return 2
            if None in values and (mode != "shift" or kind == "routed timing"):
                failures.append(f"{path}:{number}: {kind} {name or ''} has no timed path in {mode} mode at {corner}")
            if kind == "routed timing":
                sessions.add((corner, mode))
            count += 1
            for check, value in zip(("setup", "hold"), values):
                if value is None:
                    continue
                key = (check, corner, mode)
                worst[key] = min(worst.get(key, value), value)
                if value < 0:
                    failures.append(f"{path}:{number}: {kind} {name or ''} {check} {value:+.2f} ps "
                                    f"at {corner} in {mode} mode")
    missing = [(corner, mode) for corner in args.corners for mode in args.modes if (corner, mode) not in sessions]
    for corner, mode in missing:
        failures.append(f"no routed timing at {corner} in {mode} mode")
    for key in sorted(worst):
        print(f"{key[0]:5s} {key[1]}  {key[2]:5s} worst {worst[key]:+.2f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {count} slacks read, none negative")
    return 0


if __name__ == "__main__":
    sys.exit(main())
