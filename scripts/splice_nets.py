#!/usr/bin/env python3
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_reader
from def_reader import DefError


class SpliceError(Exception):
    pass


# DEF READING
def read_lines(path):
    try:
        with open(path, newline="") as stream:
            return stream.read().splitlines(keepends=True)
    except OSError as error:
        raise SpliceError(str(error))


# The same lines are read more than once, so each parse is kept
PARSED = []


def net_entries(lines, path):
    """The DEF of the lines, and its NETS by name, whose count must be the declared one."""
    for source, entries in PARSED:
        if source.lines is lines:
            return source, entries
    source = def_reader.DefFile(lines, path)
    entries = source.entries("NETS")
    source.section("NETS").check_count()
    PARSED.append((source, entries))
    return source, entries


def connections(statement):
    return collections.Counter(connection[:2] for connection in def_reader.net_head(statement.text)[1])


# WIRE LENGTH AND LAYERS
def measure(statement, length, vias):
    """Adds the wire length by layer (DEF units) and the vias by name of a net's wiring."""
    for path in def_reader.read_net(statement.text).paths:
        current = None
        for step in path.steps:
            if step[0] == "point":
                if current is not None:
                    length[path.layer] += abs(step[1] - current[0]) + abs(step[2] - current[1])
                current = step[1:3]
            elif step[0] == "virtual":
                current = step[1:3]
            elif step[0] == "via":
                vias[step[1]] += 1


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
    patched_source, patched_entries = net_entries(patched, patched_path)
    routed_source, routed_entries = net_entries(routed, routed_path)
    replacements = {}
    summary = {}
    for name in changed:
        if name not in patched_entries:
            raise SpliceError(f"{patched_path}: changed net {name} is missing")
        if name not in routed_entries:
            raise SpliceError(f"{routed_path}: changed net {name} is missing")
        statement = patched_entries[name]
        first, last = statement.first, statement.last
        entry = patched[first:last + 1]
        if patched_source.wiring_line(statement) is not None:
            raise SpliceError(f"{patched_path}:{first + 1}: changed net {name} still has wiring")
        routed_statement = routed_entries[name]
        routed_first = routed_statement.first
        if connections(routed_statement) != connections(statement):
            raise SpliceError(f"{routed_path}:{routed_first + 1}: net {name} connects other pins than in "
                              f"{patched_path}")
        start = routed_source.wiring_line(routed_statement)
        pins = sum(connections(statement).values())
        if start is None:
            if pins > 1:
                raise SpliceError(f"{routed_path}:{routed_first + 1}: changed net {name} with {pins} pins "
                                  f"is not routed")
            summary[name] = (collections.Counter(), collections.Counter())
            continue
        wiring = routed[start:routed_statement.last + 1]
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
        measure(routed_statement, length, vias)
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
            inside.update(range(entries[name].first, entries[name].last + 1))
        return [line for index, line in enumerate(lines) if index not in inside]

    if outside(patched, net_entries(patched, path)[1]) != outside(output, net_entries(output, "spliced DEF")[1]):
        raise SpliceError("the splice changed lines outside the changed nets")


def compare_base(base, base_path, output, changed):
    """Lines outside NETS, and every net not in the list, equal to the base layout's."""
    problems = []
    base_source, base_entries = net_entries(base, base_path)
    source, entries = net_entries(output, "spliced DEF")
    base_nets = base_source.section("NETS")
    nets = source.section("NETS")
    outside_base = [line for line in base[:base_nets.header] + base[base_nets.end:] if not line.startswith("#")]
    outside = [line for line in output[:nets.header] + output[nets.end:] if not line.startswith("#")]
    if outside_base != outside:
        problems.append(f"lines outside NETS differ from {base_path}")
    listed = set(changed)
    for name, statement in entries.items():
        if name in listed:
            continue
        if name not in base_entries:
            problems.append(f"net {name} is not in {base_path} and not in the list")
            continue
        base_statement = base_entries[name]
        if output[statement.first:statement.last + 1] != base[base_statement.first:base_statement.last + 1]:
            problems.append(f"net {name} differs from {base_path}")
    gone = sorted(set(base_entries) - set(entries) - listed)
    problems.extend(f"net {name} of {base_path} is missing" for name in gone)
    base_length, base_vias = collections.Counter(), collections.Counter()
    for name in changed:
        if name in base_entries and base_source.wiring_line(base_entries[name]) is not None:
            measure(base_entries[name], base_length, base_vias)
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
        units = net_entries(patched, arguments.patched)[0].units(default=1000)
    except (SpliceError, DefError) as error:
        print(f"FAIL {error}")
        return 1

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
