#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")


class TraceError(Exception):
    pass


def top_outputs(path):
    ports = {}
    with open(path) as source:
        for line in source:
            match = OUTPUT.match(line)
            if match:
                high, low, name = match.groups()
                ports[name] = abs(int(high) - int(low)) + 1 if high is not None else 1
    if not ports:
        raise TraceError(f"{path}: no output ports found")
    return ports


def read_trace(path):
    ports = {}
    changes = []
    end = None
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            words = line.split()
            if end is not None:
                raise TraceError(f"{path}:{number}: text after the end line")
            if len(words) == 3 and words[0] == "port":
                ports[words[1]] = int(words[2])
            elif len(words) == 3 and words[0] == "end":
                end = (int(words[1]), int(words[2]))
            elif len(words) == 3 and words[0].isdigit():
                if words[1] not in ports:
                    raise TraceError(f"{path}:{number}: port {words[1]} was not declared")
                place = int(words[0]), list(ports).index(words[1])
                if changes and place <= last:
                    raise TraceError(f"{path}:{number}: change out of edge and port order")
                last = place
                changes.append((place[0], words[1], words[2]))
            else:
                raise TraceError(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if end is None:
        raise TraceError(f"{path}: no end line, so the run did not finish")
    if end[1] != len(changes):
        raise TraceError(f"{path}: {len(changes)} changes listed, the end line counts {end[1]}")
    if end[0] == 0 or not changes:
        raise TraceError(f"{path}: no clk_core edge sampled")
    return ports, changes, end[0]


def compare(original, copy):
    ports, original_changes, original_edges = original
    copy_ports, copy_changes, copy_edges = copy
    if ports != copy_ports:
        raise TraceError("the traces list different ports")
    order = {name: index for index, name in enumerate(ports)}

    # Both traces list changes by edge and then by port, so a walk in step
    # finds the first (edge, port) at which either has a change the other lacks.
    def key(change):
        return change[0], order[change[1]]

    original_values = {}
    copy_values = {}
    compared = 0
    for index in range(min(len(original_changes), len(copy_changes))):
        first = original_changes[index]
        second = copy_changes[index]
        if first == second:
            original_values[first[1]] = first[2]
            copy_values[first[1]] = first[2]
            compared += 1
            continue
        if key(first) == key(second):
            return (first[0], first[1], first[2], second[2]), compared
        if key(first) < key(second):
            return (first[0], first[1], first[2], copy_values.get(first[1], "none")), compared
        return (second[0], second[1], original_values.get(second[1], "none"), second[2]), compared

    if len(original_changes) > len(copy_changes):
        edge, port, value = original_changes[len(copy_changes)]
        if edge <= copy_edges:
            return (edge, port, value, copy_values.get(port, "none")), compared
    elif len(copy_changes) > len(original_changes):
        edge, port, value = copy_changes[len(original_changes)]
        if edge <= original_edges:
            return (edge, port, original_values.get(port, "none"), value), compared
    if original_edges != copy_edges:
        edge = min(original_edges, copy_edges) + 1
        return (edge, "end", f"{original_edges} edges", f"{copy_edges} edges"), compared
    return None, compared


def main():
    parser = argparse.ArgumentParser(description="Compare two port traces of one bench run",
                                     epilog="exit 0: equal, 1: they differ, 2: a trace is unreadable or holds other ports")
    parser.add_argument("original")
    parser.add_argument("copy")
    parser.add_argument("--top", help="RTL of the top, whose every output the traces must hold")
    args = parser.parse_args()

    try:
        original = read_trace(args.original)
        copy = read_trace(args.copy)
        if args.top:
            outputs = top_outputs(args.top)
            if original[0] != outputs:
                raise TraceError(f"{args.original}: ports {original[0]} are not the outputs of {args.top}: {outputs}")
        difference, compared = compare(original, copy)
    except (OSError, ValueError, TraceError) as error:
        print(f"error: {error}")
        return 2

    if difference is None:
        print(f"equal, {compared} output changes compared over {original[2]} edges")
        return 0
    edge, port, first, second = difference
    print(f"differ at edge {edge} port {port} (original {first}, copy {second}), "
          f"{compared} output changes equal before it")
    return 1


if __name__ == "__main__":
    sys.exit(main())
