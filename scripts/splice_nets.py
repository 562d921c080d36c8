#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


class SpliceError(Exception):
    pass


# DEF READING
def read_lines(path):
    try:
        with open(path, newline="") as stream:
            return stream.read().splitlines(keepends=True)
    except OSError as error:
        raise SpliceError(str(error))


def section(lines, name, path):
    """First and last line index of a DEF section, its header and END line included."""
    start = next((index for index, line in enumerate(lines) if line.split()[:1] == [name]), None)
    if start is None:
        raise SpliceError(f"{path}: no {name} section")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].split()[:2] == ["END", name]), None)
    if end is None:
        raise SpliceError(f"{path}: {name} section has no END")
    return start, end


def net_entries(lines, path):
    """Net name to the first and last line of its entry in the NETS section."""
    start, end = section(lines, "NETS", path)
    entries = {}
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise SpliceError(f"{path}:{index + 1}: expected a net entry, found {lines[index].strip()!r}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"{path}:{first + 1}: net {words[1]} has no closing ';'")
        if words[1] in entries:
            raise SpliceError(f"{path}:{first + 1}: net {words[1]} is given twice")
        entries[words[1]] = (first, index)
        index += 1
    declared = lines[start].split()
    if len(declared) < 2 or not declared[1].isdigit() or int(declared[1]) != len(entries):
        raise SpliceError(f"{path}: NETS declares {' '.join(declared[1:2])} nets and holds {len(entries)}")
    return entries


def wiring_start(entry):
    """Index of the line that begins the wiring of an entry, or None."""
    for offset, line in enumerate(entry):
        if line.lstrip().startswith(WIRING):
            return offset
        if any(word in line for word in WIRING):
            raise SpliceError(f"wiring does not begin a line: {line.strip()!r}")
    return None


def connections(entry):
    text = " ".join(line.strip() for line in entry)
    head = text.split(" + ")[0]
    return collections.Counter(CONNECTION.findall(head))


# WIRE LENGTH AND LAYERS
def measure(wiring, length, vias):
    """Adds the wire length by layer (DEF units) and the vias by name of an entry's wiring."""
    text = " ".join(line.strip() for line in wiring).rstrip(";")
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ NOSHIELD\b", text):
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        statement = re.sub(r"\bRECT\s*\([^)]*\)", " ", statement)
        statement = re.sub(r"\bVIRTUAL\s*\([^)]*\)", " ", statement)
        points = []
        for x, y in POINT.findall(statement):
            previous = points[-1] if points else (None, None)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length[layer] += abs(x1 - x0) + abs(y1 - y0)
        after = statement.rsplit(")", 1)[-1].split()
        if after and after[0] not in ("MASK", ";"):
            vias[after[0]] += 1


# SPLICE
def read_changed(path):
    names = []
    for line in read_lines(path):
        name = line.strip()
        if name and not name.startswith("#"):
            names.append(name)
    if not names:
        raise SpliceError(f"{path}: no net names")
    repeated = [name for name, count in collections.Counter(names).items() if count > 1]
    if repeated:
        raise SpliceError(f"{path}: nets given twice: {' '.join(repeated)}")
    return names


def splice(patched, patched_path, routed, routed_path, changed):
    """The patched DEF's lines with the routed DEF's wiring added to each changed net."""
    patched_entries = net_entries(patched, patched_path)
    routed_entries = net_entries(routed, routed_path)
    replacements = {}
    summary = {}
    for name in changed:
        if name not in patched_entries:
            raise SpliceError(f"{patched_path}: changed net {name} is missing")
        if name not in routed_entries:
            raise SpliceError(f"{routed_path}: changed net {name} is missing")
        first, last = patched_entries[name]
        entry = patched[first:last + 1]
        if wiring_start(entry) is not None:
            raise SpliceError(f"{patched_path}:{first + 1}: changed net {name} still has wiring")
        routed_first, routed_last = routed_entries[name]
        routed_entry = routed[routed_first:routed_last + 1]
        if connections(routed_entry) != connections(entry):
            raise SpliceError(f"{routed_path}:{routed_first + 1}: net {name} connects other pins than in "
                              f"{patched_path}")
        start = wiring_start(routed_entry)
        pins = sum(connections(entry).values())
        if start is None:
            if pins > 1:
                raise SpliceError(f"{routed_path}:{routed_first + 1}: changed net {name} with {pins} pins "
                                  f"is not routed")
            summary[name] = (collections.Counter(), collections.Counter())
            continue
        wiring = routed_entry[start:]
        later = [line.strip() for line in wiring[1:] if " + " in f" {line.strip()}"]
        if later:
            raise SpliceError(f"{routed_path}: net {name} has properties after its wiring: {later[0]!r}")
        closing = entry[-1].rstrip("\r\n")
        newline = entry[-1][len(closing):] or "\n"
        opened = closing.rstrip()[:-1].rstrip()
        head = entry[:-1] + ([opened + newline] if opened else [])
        body = [line.rstrip("\r\n") + newline for line in wiring]
        replacements[first] = (last, head + body)
        length, vias = collections.Counter(), collections.Counter()
        measure(wiring, length, vias)
        summary[name] = (length, vias)

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, lines = replacements[index]
            output.extend(lines)
            index = last + 1
        else:
            output.append(patched[index])
            index += 1
    return output, summary


# CHECKS
def held_lines_equal(patched, output, changed, path):
    """Every line outside the changed nets' entries must be the patched DEF's own."""
    def outside(lines, entries):
        inside = set()
        for name in changed:
            first, last = entries[name]
            inside.update(range(first, last + 1))
        return [line for index, line in enumerate(lines) if index not in inside]

    if outside(patched, net_entries(patched, path)) != outside(output, net_entries(output, "spliced DEF")):
        raise SpliceError("the splice changed lines outside the changed nets")


def compare_base(base, base_path, output, changed):
    """Lines outside NETS, and every net not in the list, equal to the base layout's."""
    problems = []
    base_start, base_end = section(base, "NETS", base_path)
    start, end = section(output, "NETS", "spliced DEF")
    outside_base = [line for line in base[:base_start] + base[base_end:] if not line.startswith("#")]
    outside = [line for line in output[:start] + output[end:] if not line.startswith("#")]
    if outside_base != outside:
        problems.append(f"lines outside NETS differ from {base_path}")
    base_entries = net_entries(base, base_path)
    entries = net_entries(output, "spliced DEF")
    listed = set(changed)
    for name, (first, last) in entries.items():
        if name in listed:
            continue
        if name not in base_entries:
            problems.append(f"net {name} is not in {base_path} and not in the list")
            continue
        base_first, base_last = base_entries[name]
        if output[first:last + 1] != base[base_first:base_last + 1]:
            problems.append(f"net {name} differs from {base_path}")
    gone = sorted(set(base_entries) - set(entries) - listed)
    problems.extend(f"net {name} of {base_path} is missing" for name in gone)
    base_length, base_vias = collections.Counter(), collections.Counter()
    for name in changed:
        if name in base_entries:
            base_first, base_last = base_entries[name]
            entry = base[base_first:base_last + 1]
            wiring = wiring_start(entry)
            if wiring is not None:
                measure(entry[wiring:], base_length, base_vias)
    return problems, base_length, base_vias


def main():
    parser = argparse.ArgumentParser(
        description="Add the routed DEF's wiring of the changed nets to the patched DEF, keeping every other "
                    "line of the patched DEF as it is.")
    parser.add_argument("patched", help="patched DEF, the changed nets without wiring")
    parser.add_argument("changed", help="changed nets, one name a line")
    parser.add_argument("routed", help="DEF written by the router after routing the changed nets")
    parser.add_argument("output", help="spliced DEF")
    parser.add_argument("--base", metavar="DEF",
                        help="layout before the patch: every line outside NETS and every net not in the list "
                             "must equal its own")
    arguments = parser.parse_args()

    try:
        changed = read_changed(arguments.changed)
        patched = read_lines(arguments.patched)
        routed = read_lines(arguments.routed)
        output, summary = splice(patched, arguments.patched, routed, arguments.routed, changed)
        held_lines_equal(patched, output, changed, arguments.patched)
        problems, base_length, base_vias = [], collections.Counter(), collections.Counter()
        if arguments.base:
            problems, base_length, base_vias = compare_base(read_lines(arguments.base), arguments.base, output,
                                                            changed)
    except SpliceError as error:
        print(f"FAIL {error}")
        return 1

    units = next((int(line.split()[3]) for line in patched if line.split()[:3] == ["UNITS", "DISTANCE", "MICRONS"]),
                 1000)
    length, vias = collections.Counter(), collections.Counter()
    for name in changed:
        length.update(summary[name][0])
        vias.update(summary[name][1])
        print(f"net {name}: {sum(summary[name][0].values()) / units:.3f} um, "
              f"{sum(summary[name][1].values())} vias")
    layers = " ".join(f"{layer} {value / units:.3f}" for layer, value in sorted(length.items()))
    print(f"new wiring: {sum(length.values()) / units:.3f} um ({layers or 'none'}), "
          f"vias {' '.join(f'{name} {count}' for name, count in sorted(vias.items())) or 'none'}")
    if arguments.base:
        print(f"base wiring of the same nets: {sum(base_length.values()) / units:.3f} um, "
              f"{sum(base_vias.values())} vias")
        for problem in problems[:20]:
            print(f"FAIL {problem}")
        if problems:
            print(f"FAIL {len(problems)} differences from the base outside the changed nets")
            return 1
        print(f"base: every line outside NETS and every net not in the list equal to {arguments.base}")

    temporary = arguments.output + ".new"
    with open(temporary, "w", newline="") as stream:
        stream.writelines(output)
    os.replace(temporary, arguments.output)
    print(f"PASS {len(changed)} nets spliced into {arguments.output}, "
          f"{len(output) - len(patched)} lines added, all other lines as in {arguments.patched}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
