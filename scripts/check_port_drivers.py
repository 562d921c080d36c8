#!/usr/bin/env python3
"""Output port drivers of a synthesized gate netlist.

Every output port bit must be driven by one cell output of its own: no port is
joined to another by an assign, none hangs on a tie cell, and no cell drives
two ports. Ports named by --own-buffer must each have a buffer that drives the
port alone, so that the scan stitch has one to keep in front of the port.
"""

import argparse
import re
import sys
from collections import defaultdict

MODULE = re.compile(r"^\s*module\s+(\w+)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*(\);)?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;")


def read_lef_directions(paths):
    """{cell: {pin: direction}} from the MACRO sections of LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                elif words[0] == "DIRECTION" and cell and pin:
                    directions[cell][pin] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not directions:
        raise ValueError("no cell pins in the LEF files")
    return directions


def read_netlist(path, top):
    """Output port bits, and each instance as (cell, name, {pin: net})."""
    outputs = []
    instances = []
    assigns = []
    module = None
    in_header = False
    current = None
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            found = MODULE.match(line)
            if found:
                module = found.group(1)
                in_header = not line.rstrip().endswith(";")
                continue
            if in_header:
                in_header = not line.rstrip().endswith(";")
                continue
            if module != top:
                continue
            if line.strip().startswith("endmodule"):
                module = None
                continue
            found = PORT.match(line)
            if found and current is None:
                kind, high, low, names = found.groups()
                if kind == "output":
                    for name in (word.strip() for word in names.split(",")):
                        if high is None:
                            outputs.append(name)
                        else:
                            step = 1 if int(low) <= int(high) else -1
                            for bit in range(int(low), int(high) + step, step):
                                outputs.append(f"{name}[{bit}]")
                continue
            found = ASSIGN.match(line)
            if found:
                assigns.append((number, found.group(1), found.group(2)))
                continue
            found = INSTANCE.match(line)
            if found and current is None:
                current = (found.group(1), found.group(2), {})
                continue
            if current is not None:
                if line.strip() == ");":
                    instances.append(current)
                    current = None
                    continue
                found = CONNECTION.match(line)
                if not found:
                    raise ValueError(f"{path}:{number}: unparsed connection: {line.strip()}")
                pin, net, closing = found.groups()
                net = net.strip()
                if net.startswith("{"):
                    # A bus pin of a macro, most significant bit first
                    bits = [word.strip() for word in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        current[2][f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    current[2][pin] = net
                if closing:
                    instances.append(current)
                    current = None
                continue
            if line.strip() and not line.strip().startswith(("wire", "input", "//", "/*", "reg")):
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not outputs:
        raise ValueError(f"{path}: no output ports in module {top}")
    if current is not None:
        raise ValueError(f"{path}: instance {current[1]} is not closed")
    return outputs, instances, assigns


def check(netlist, top, lefs, own_buffer):
    directions = read_lef_directions(lefs)
    outputs, instances, assigns = read_netlist(netlist, top)
    problems = []

    port_bits = set(outputs)
    for number, left, right in assigns:
        if left in port_bits or right in port_bits:
            problems.append(f"line {number}: assign {left} = {right} joins a port to another net")

    drivers = defaultdict(list)
    loads = defaultdict(int)
    for cell, name, pins in instances:
        if cell not in directions:
            raise ValueError(f"cell {cell} of {name} is in no LEF")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise ValueError(f"pin {pin} of cell {cell} ({name}) is in no LEF")
            if direction == "OUTPUT":
                drivers[net].append((cell, name, pin))
            else:
                loads[net] += 1

    ports_of_instance = defaultdict(list)
    for port in outputs:
        found = drivers.get(port, [])
        if len(found) != 1:
            problems.append(f"{port}: {len(found)} drivers")
            continue
        cell, name, _ = found[0]
        ports_of_instance[name].append(port)
        if cell.startswith("TIE"):
            problems.append(f"{port}: driven by the tie cell {name}")
        if any(re.fullmatch(pattern, port) for pattern in own_buffer):
            if not cell.startswith("BUF"):
                problems.append(f"{port}: driven by {cell} {name}, not a buffer of its own")
            elif loads[port]:
                problems.append(f"{port}: its buffer {name} also drives {loads[port]} cell pins")

    for name, ports in sorted(ports_of_instance.items()):
        if len(ports) > 1:
            problems.append(f"{name} drives {len(ports)} ports: {' '.join(ports)}")

    return len(outputs), problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--own-buffer", nargs="*", default=[],
                        help="regular expressions of ports that need a buffer of their own")
    args = parser.parse_args()
    try:
        count, problems = check(args.netlist, args.top, args.lef, args.own_buffer)
    except (OSError, ValueError) as error:
        print(f"port drivers: FAIL: {error}")
        return 1
    for problem in problems:
        print(f"port drivers: {problem}")
    if problems:
        print(f"port drivers: FAIL, {len(problems)} problems in {count} output port bits")
        return 1
    print(f"port drivers: PASS, {count} output port bits, each with a driver of its own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
