#!/usr/bin/env python3
import argparse
import re
import sys

TITLE = "=== SRAM clock ahead of the launching registers (ps)"
HEADER = re.compile(r"^macro\s+SS sram\s+SS regs\s+SS ahead\s+FF sram\s+FF regs\s+FF ahead\s*$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
WINDOW_TITLE = "=== SRAM clock windows (ps)"
WINDOW_HEADER = re.compile(r"^macro\s+FF ahead\s+SS in\s+SS read\s*$")


class CheckError(Exception):
    pass


def read_table(path, title=TITLE, header=HEADER, columns=7, name="SRAM clock"):
    with open(path) as stream:
        lines = stream.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == title]
    if len(starts) != 1:
        raise CheckError(f"{path}: {len(starts)} {name} tables, expected one")
    start = starts[0] + 1
    if start >= len(lines) or not header.match(lines[start]):
        raise CheckError(f"{path}: {name} table has no column header")

    rows = {}
    for line in lines[start + 1:]:
        fields = line.split()
        if len(fields) != columns or fields[0].startswith(("Design", "===")):
            break
        macro = fields[0].replace("\\", "")
        if macro in rows:
            raise CheckError(f"{path}: {macro} listed twice")
        values = []
        for field in fields[1:]:
            if field == "-":
                values.append(None)
            elif NUMBER.match(field):
                values.append(float(field))
            else:
                raise CheckError(f"{path}: unreadable value {field!r} for {macro}")
        rows[macro] = values
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Check that every SRAM clock pin comes ahead of its launching registers by the "
                    "designed margin at the fast corner, and with --windows that the advance leaves its "
                    "inputs and read path their setup at SS, from the flow's corner report.")
    parser.add_argument("report", help="log of the flow's corner report after the clock tree or routing")
    parser.add_argument("--macros", type=int, default=14, help="number of SRAMs expected (default 14)")
    parser.add_argument("--min-ahead", type=float, default=45.0,
                        help="least advance at the fast corner in ps (default 45)")
    parser.add_argument("--windows", action="store_true",
                        help="also check that each SRAM's inputs and read path meet setup at SS")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.report)
        windows = read_table(arguments.report, WINDOW_TITLE, WINDOW_HEADER, 4, "SRAM clock window") if arguments.windows else {}
    except (OSError, CheckError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    if len(rows) != arguments.macros:
        failures.append(f"{len(rows)} SRAMs in the table, expected {arguments.macros}")

    print(f"{'macro':52s} {'SS ahead':>9s} {'FF ahead':>9s}")
    for macro, values in sorted(rows.items()):
        slow, fast = values[2], values[5]
        print(f"{macro:52s} {'-' if slow is None else f'{slow:9.1f}':>9s} {'-' if fast is None else f'{fast:9.1f}':>9s}")
        if None in values:
            failures.append(f"{macro} has no arrival at some corner")
        elif fast < arguments.min_ahead:
            failures.append(f"{macro} {fast:.1f} ps ahead at FF, less than {arguments.min_ahead:g}")

    if arguments.windows:
        if set(windows) != set(rows):
            failures.append("the window table lists other SRAMs than the arrival table")
        print(f"\n{'macro':52s} {'FF ahead':>9s} {'SS in':>9s} {'SS read':>9s}")
        for macro, values in sorted(windows.items()):
            print(f"{macro:52s} " + " ".join("        -" if value is None else f"{value:9.1f}" for value in values))
            if None in values:
                failures.append(f"{macro} has no path for its window")
                continue
            ahead, inputs, read = values
            if inputs < 0:
                failures.append(f"{macro} inputs miss setup at SS by {-inputs:.1f} ps, past its window")
            if read < 0:
                failures.append(f"{macro} read path misses setup at SS by {-read:.1f} ps, short of its window")

    fast_values = [values[5] for values in rows.values() if values[5] is not None]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not fast_values:
        print(f"FAIL SRAM clock arrival: {len(failures)} problems")
        return 1
    print(f"PASS SRAM clock arrival: {len(rows)} SRAMs {min(fast_values):.1f} to {max(fast_values):.1f} ps "
          f"ahead at FF (at least {arguments.min_ahead:g})")
    if arguments.windows:
        print(f"PASS SRAM clock windows: inputs at least {min(v[1] for v in windows.values()):.1f} ps and read paths "
              f"at least {min(v[2] for v in windows.values()):.1f} ps of setup at SS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
