#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import DefError, open_text

# ASAP7 cell names end in the threshold: _ASAP7_75t_SL, _L, _R or _SRAM
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Fill, decap and tap cells carry no logic and are not counted
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")

VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def verilog_cells(lines):
    for line in lines:
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            yield match.group(1)


def count(path):
    with open_text(path) as stream:
        lines = stream.readlines()
    if any(line.startswith("COMPONENTS") for line in lines):
        cells = (component.master for component in def_reader.DefFile(lines, path).components().values())
    else:
        cells = verilog_cells(lines)
    counts = collections.Counter()
    for cell in cells:
        match = CELL_NAME.match(cell)
        if not match or PHYSICAL_ONLY.match(match.group(1)):
            continue
        counts[THRESHOLDS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Count the SLVT standard cells of a netlist or DEF and fail above the allowed share.")
    parser.add_argument("design", help="gate-level Verilog or DEF, plain or gzipped")
    parser.add_argument("--max-percent", type=float, default=25.0,
                        help="largest allowed SLVT share of the standard cells (default 25)")
    arguments = parser.parse_args()

    try:
        counts = count(arguments.design)
    except DefError as error:
        print(f"cannot count: {error}", file=sys.stderr)
        return 2
    total = sum(counts.values())
    if total == 0:
        print(f"{arguments.design}: no ASAP7 standard cells found", file=sys.stderr)
        return 2

    share = 100.0 * counts["SLVT"] / total
    for threshold in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{threshold:5} {counts[threshold]:8d} {100.0 * counts[threshold] / total:6.2f}%")
    print(f"total {total:8d}")
    if share > arguments.max_percent:
        print(f"FAIL SLVT share {share:.2f}% is above {arguments.max_percent:g}%")
        return 1
    print(f"PASS SLVT share {share:.2f}% is within {arguments.max_percent:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
