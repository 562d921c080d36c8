#!/usr/bin/env python3
import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name


def main():
    parser = argparse.ArgumentParser(description="Copy of a flat netlist with one pin of one instance tied to 0 or 1")
    parser.add_argument("netlist", help="flat gate-level netlist")
    parser.add_argument("--instance", required=True, help="instance name as the layout gives it, without the backslash")
    parser.add_argument("--pin", required=True, help="input pin to tie, such as D")
    parser.add_argument("--value", choices=("0", "1"), required=True)
    parser.add_argument("--out", required=True, help="faulty copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as stream:
        text = stream.read()

    # An escaped name ends at white space, so the name is followed by one here
    head = re.compile(r"^\s*[A-Za-z_][\w$]*\s+" + re.escape(escaped(arguments.instance)) + r"\s+\(", re.M)
    found = list(head.finditer(text))
    if len(found) != 1:
        print(f"netlist fault: {len(found)} instances named {arguments.instance}, one expected", file=sys.stderr)
        return 1
    start = found[0].end()
    end = text.find(");", start)
    body = text[start:end]
    pin = re.compile(r"\.(" + re.escape(arguments.pin) + r")\(([^()]*)\)")
    connections = list(pin.finditer(body))
    if len(connections) != 1:
        print(f"netlist fault: {arguments.instance} has {len(connections)} pins {arguments.pin}", file=sys.stderr)
        return 1
    net = connections[0].group(2).strip()
    body = pin.sub(lambda match: f".{match.group(1)}(1'b{arguments.value})", body)

    with open(arguments.out, "w") as stream:
        stream.write(text[:start] + body + text[end:])
    print(f"netlist fault: {arguments.instance} pin {arguments.pin} tied to {arguments.value}, net {net} left "
          f"without this load, in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
