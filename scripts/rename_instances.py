#!/usr/bin/env python3
"""Give instances of a Verilog netlist new names from a list.

Each line of the list holds an instance name and its new name. Every
instance on the list must appear exactly once, and no new name may already
be taken.
"""
import argparse
import re
import sys


def escaped(name):
    """A name as a netlist writes it: plain, or escaped and ended by a space."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("names", help="lines of: instance new_name")
    parser.add_argument("output")
    args = parser.parse_args()

    renames = []
    with open(args.names) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"rename: {args.names}:{number}: expected two names, read {line.strip()!r}")
            renames.append(tuple(fields))
    if not renames:
        sys.exit(f"rename: {args.names} lists no instance")

    with open(args.netlist) as handle:
        text = handle.read()
    for old, new in renames:
        declaration = re.compile(r"^(\s*\S+\s+)" + re.escape(escaped(old)) + r"\s*\(", re.M)
        found = declaration.findall(text)
        if len(found) != 1:
            sys.exit(f"rename: instance {old} declared {len(found)} times in {args.netlist}")
        if re.search(r"^\s*\S+\s+" + re.escape(escaped(new)) + r"\s*\(", text, re.M):
            sys.exit(f"rename: {new} is already an instance of {args.netlist}")
        text = declaration.sub(lambda match: match.group(1) + escaped(new) + " (", text)
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"rename: {len(renames)} instances renamed")


if __name__ == "__main__":
    main()
