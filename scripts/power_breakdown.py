#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import re
import sys
import tomllib

CLOCK_PORTS = ("clk_core", "clk_cfg")

# CELL KINDS
ASAP7_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL|SRAM)$")
SRAM_CELL = re.compile(r"^fakeram\w*$")
KINDS = [
    (re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL\w*)$"), "physical"),
    (re.compile(r"^ICGx[\dp]+\w*$"), "clock gate"),
    (re.compile(r"^(SDF[HL]|DFF[HL]QN?|ASYNC_DFFH|DFFASRHQN)x[\dp]+\w*$"), "flop"),
    (re.compile(r"^D[HL]Lx[\dp]+$"), "latch"),
    (re.compile(r"^(BUFx[\dp]+f?|HB\dxp67)$"), "buffer"),
    (re.compile(r"^(INVx[\dp]+|CKINVDCx\d+)$"), "inverter"),
    (re.compile(r"^(N?AND\d|N?OR\d|XN?OR2|AOI?\d+|OAI?\d+|A2O1A1O?I|O2A1O1I|MAJI?|FA|HA|TIEHI|TIELO)x[\dp]+\w*$"),
     "logic"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
REGISTERS = ("flop", "latch")

# NAMES OF INSERTED CELLS
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|split|wire|scan_enable_buffer_)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")

GROUPS = ["clock tree buffers", "clock gates", "register clock pins", "register data", "combinational logic",
          "repair buffers", "hold buffers", "port buffers", "SRAM (Liberty)", "SRAM estimates",
          "fill and tap cells"]
COMPONENTS = ("internal_w", "switching_w", "leakage_w")
TOLERANCE_MW = 0.01


class BreakdownError(Exception):
    pass


def cell_kind(cell):
    if SRAM_CELL.match(cell):
        return "sram"
    match = ASAP7_CELL.match(cell)
    if match:
        for pattern, kind in KINDS:
            if pattern.match(match.group(1)):
                return kind
    raise BreakdownError(f"unknown cell kind {cell}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: {text!r} is not a number") from None
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: {text!r} is not a finite number")
    return value


# INPUT TABLES
def read_table(path, columns):
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise BreakdownError(f"{path}: no column {', '.join(missing)}")
        rows = {}
        for line_number, row in enumerate(reader, 2):
            if None in row or None in row.values():
                raise BreakdownError(f"{path}:{line_number}: unparsed line, {len(row)} fields")
            key = row[columns[0]]
            if key in rows:
                raise BreakdownError(f"{path}:{line_number}: {key} listed twice")
            rows[key] = {column: row[column] if column in ("instance", "cell", "register")
                         else number(row[column], f"{path}:{line_number}") for column in columns}
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def read_instances(path):
    rows = read_table(path, ("instance", "cell") + COMPONENTS + ("total_w",))
    for name, row in rows.items():
        parts = sum(row[column] for column in COMPONENTS)
        if abs(parts - row["total_w"]) > 1e-6 * abs(row["total_w"]) + 1e-15:
            raise BreakdownError(f"{path}: {name} total {row['total_w']} W is not the sum of its parts")
    return rows


def read_registers(path):
    return read_table(path, ("register", "total_w", "clock_internal_w", "clock_switching_w", "clock_leakage_w"))


# Lines of the form: set "::so::activity(NAME)" {DENSITY DUTY}. The Tcl that
# applies them follows from the first foreach on.
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    applied = False
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            applied = applied or line.startswith("foreach")
            match = ACTIVITY.match(line)
            if applied:
                if match:
                    raise BreakdownError(f"{path}:{line_number}: activity of {match.group(1)} after it was applied")
                continue
            if not line.strip():
                continue
            if not match:
                raise BreakdownError(f"{path}:{line_number}: unparsed line: {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in activity:
                raise BreakdownError(f"{path}:{line_number}: {name} given twice")
            where = f"{path}:{line_number}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise BreakdownError(f"{path}: no activity lines")
    return activity


def read_estimates(path):
    with open(path, "rb") as stream:
        try:
            limits = tomllib.load(stream)
        except tomllib.TOMLDecodeError as error:
            raise BreakdownError(f"{path}: {error}") from None
    estimates = limits.get("power", {}).get("macro_mw")
    if not isinstance(estimates, dict) or not estimates:
        raise BreakdownError(f"{path}: no [power] macro_mw estimates")
    return {cell: number(value, f"{path}: macro_mw.{cell}") for cell, value in estimates.items()}


# NETLIST
TOKEN = re.compile(r"\s*(?:\\(\S+)|([A-Za-z_][\w$]*)|(\[[^\]]*\])|(\d+'[bBhHdDoO]\w+|\d+)|([(){},;.:]))")
DECLARATIONS = ("input", "output", "inout", "wire")


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise BreakdownError(f"{path}:{line}: unparsed text {text[position:position + 40].strip()!r}")
        position = match.end()
        escaped, word, index, constant, mark = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif word is not None:
            yield "name", word
        elif index is not None:
            yield "index", index
        elif constant is not None:
            yield "constant", constant
        else:
            yield "mark", mark


def statements(path):
    statement = []
    for kind, text in tokens(path):
        if kind == "name" and text == "endmodule" and not statement:
            yield [("mark", "endmodule")]
        elif (kind, text) == ("mark", ";"):
            yield statement
            statement = []
        else:
            statement.append((kind, text))
    if statement:
        raise BreakdownError(f"{path}: text after the last statement")


def connection(items, where):
    nets = []
    position = 0
    if items and items[0] == ("mark", "{"):
        if items[-1] != ("mark", "}"):
            raise BreakdownError(f"{where}: unclosed concatenation")
        items = items[1:-1]
    while position < len(items):
        kind, text = items[position]
        if kind == "name":
            if position + 1 < len(items) and items[position + 1][0] == "index":
                text += items[position + 1][1]
                position += 1
            nets.append(text)
        elif kind != "constant":
            raise BreakdownError(f"{where}: unparsed connection near {text!r}")
        position += 1
        if position < len(items):
            if items[position] != ("mark", ","):
                raise BreakdownError(f"{where}: unparsed connection near {items[position][1]!r}")
            position += 1
    return nets


def instance_pins(items, where):
    pins = {}
    position = 0
    while position < len(items):
        if items[position] != ("mark", ".") or items[position + 1][0] != "name" \
                or items[position + 2] != ("mark", "("):
            raise BreakdownError(f"{where}: unparsed pin list")
        pin = items[position + 1][1]
        depth = 1
        close = position + 3
        while depth:
            if close >= len(items):
                raise BreakdownError(f"{where}: unclosed pin {pin}")
            depth += {("mark", "("): 1, ("mark", ")"): -1}.get(items[close], 0)
            close += 1
        pins[pin] = connection(items[position + 3:close - 1], f"{where} pin {pin}")
        position = close
        if position < len(items):
            if items[position] != ("mark", ","):
                raise BreakdownError(f"{where}: unparsed pin list after {pin}")
            position += 1
    return pins


def read_netlist(path):
    top = None
    ports = {}
    instances = {}
    ended = False
    for statement in statements(path):
        if not statement:
            continue
        head = statement[0][1]
        if head == "endmodule":
            ended = True
        elif ended:
            raise BreakdownError(f"{path}: more than one module, a flat netlist is needed")
        elif head == "module":
            if top is not None:
                raise BreakdownError(f"{path}: module {statement[1][1]} inside {top}")
            top = statement[1][1]
        elif head in DECLARATIONS:
            bits = [None]
            names = statement[1:]
            if names and names[0][0] == "index":
                range_match = re.match(r"^\[(\d+):(\d+)\]$", names[0][1])
                if not range_match:
                    raise BreakdownError(f"{path}: unparsed range {names[0][1]} in {head}")
                high, low = int(range_match.group(1)), int(range_match.group(2))
                bits = range(min(high, low), max(high, low) + 1)
                names = names[1:]
            for kind, name in names:
                if kind == "mark" and name == ",":
                    continue
                if kind != "name":
                    raise BreakdownError(f"{path}: unparsed {head} declaration near {name!r}")
                if head != "wire":
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = head
        elif len(statement) >= 4 and statement[0][0] == "name" and statement[1][0] == "name" \
                and statement[2] == ("mark", "(") and statement[-1] == ("mark", ")"):
            cell, name = statement[0][1], statement[1][1]
            if name in instances:
                raise BreakdownError(f"{path}: instance {name} given twice")
            instances[name] = (cell, instance_pins(statement[3:-1], f"{path}: {name}"))
        else:
            raise BreakdownError(f"{path}: unparsed statement starting {' '.join(t for _, t in statement[:4])}")
    if top is None or not ended:
        raise BreakdownError(f"{path}: no complete module")
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return top, ports, instances


class Design:
    def __init__(self, ports, instances):
        self.ports = ports
        self.cells = {name: cell for name, (cell, _) in instances.items()}
        self.kinds = {name: cell_kind(cell) for name, cell in self.cells.items()}
        self.outputs = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for name, (_, pins) in instances.items():
            for pin, nets in pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))


# CLOCK TREE
# Buffers, inverters and clock gates reached from the clock ports. The tree
# stops at registers, macros and any other cell.
def trace_clocks(design):
    clock_cells = {}
    roots = {}
    below = collections.defaultdict(list)
    order = []
    queue = collections.deque()
    for port in CLOCK_PORTS:
        if design.ports.get(port) != "input":
            raise BreakdownError(f"clock port {port} is not an input of the netlist")
        queue.append((port, port, None))
    while queue:
        net, root, driver = queue.popleft()
        for name, pin in design.loads[net]:
            kind = design.kinds[name]
            through = kind in ("buffer", "inverter") or (kind == "clock gate" and pin == "CLK")
            sink = (kind in REGISTERS and pin == "CLK") or (kind == "sram" and pin == "clk")
            if not (through or sink):
                continue
            if name in roots:
                if roots[name] != root:
                    raise BreakdownError(f"{name} is reached from both {roots[name]} and {root}")
                continue
            roots[name] = root
            if driver is not None:
                below[driver].append(name)
            if through:
                clock_cells[name] = root
                order.append(name)
                for output in design.outputs[name]:
                    queue.append((output, root, name))
    return clock_cells, roots, below, order


# UNITS
def name_unit(name):
    if "." not in name:
        return None
    first = re.sub(r"\[\d+\]", "", name.split(".")[0])
    if first.startswith("g_"):
        return first[2:] + "s"
    if first.startswith("u_"):
        return first[2:]
    return first


def majority(counts):
    if not counts:
        return None
    return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]


def assign_units(design, clock_cells, below, order):
    units = {name: name_unit(name) for name in design.kinds}

    # Clock cells take the unit of the registers and macros below them
    def clock_units():
        counts = {}
        for name in reversed(order):
            count = collections.Counter()
            for child in below[name]:
                if child in counts:
                    count.update(counts[child])
                elif units[child]:
                    count[units[child]] += 1
            counts[name] = count
            if units[name] is None:
                units[name] = majority(count)

    # Other unnamed cells take the unit of the first registers, macros or
    # clock cells that they drive. A clock gate counts for its own registers.
    sinks = [name for name, kind in design.kinds.items()
             if kind in REGISTERS or kind == "sram" or name in clock_cells]
    bit = {name: 1 << index for index, name in enumerate(sinks)}
    through = {name for name, kind in design.kinds.items()
               if kind in ("logic", "buffer", "inverter") and name not in clock_cells}
    reach = {}

    def next_nets(net):
        return [output for name, _ in design.loads[net] if name in through for output in design.outputs[name]]

    def reached(net):
        stack = [(net, iter(next_nets(net)))]
        visiting = {net}
        while stack:
            current, children = stack[-1]
            for child in children:
                if child in reach:
                    continue
                if child in visiting:
                    raise BreakdownError(f"combinational loop through net {child}")
                visiting.add(child)
                stack.append((child, iter(next_nets(child))))
                break
            else:
                stack.pop()
                visiting.discard(current)
                bits = 0
                for name, _ in design.loads[current]:
                    if name in bit:
                        bits |= bit[name]
                for child in next_nets(current):
                    bits |= reach[child]
                reach[current] = bits
        return reach[net]

    def data_units(names):
        masks = collections.defaultdict(int)
        for name in sinks:
            if units[name]:
                masks[units[name]] |= bit[name]
        for name in names:
            bits = 0
            for output in design.outputs[name]:
                bits |= reach[output] if output in reach else reached(output)
            units[name] = majority({unit: (bits & mask).bit_count() for unit, mask in masks.items()
                                    if bits & mask})

    # Registers without a unit in their name take theirs from the data side
    # first, so that the clock cells above them can count them.
    clock_units()
    data_units([name for name, kind in design.kinds.items() if kind in REGISTERS and units[name] is None])
    clock_units()
    data_units([name for name, kind in design.kinds.items()
                if units[name] is None and name not in clock_cells and kind != "physical"])
    return {name: unit or "top" for name, unit in units.items()}


# GROUPS
def group_of(name, kind, clock_cells):
    if kind == "physical":
        return "fill and tap cells"
    if kind == "sram":
        return "SRAM (Liberty)"
    if kind == "clock gate":
        return "clock gates"
    if kind in ("buffer", "inverter"):
        if name in clock_cells:
            return "clock tree buffers"
        if HOLD.match(name):
            return "hold buffers"
        if REPAIR.match(name):
            return "repair buffers"
        if PORT_BUFFER.match(name):
            return "port buffers"
    return "combinational logic"


def breakdown(arguments):
    instances = read_instances(arguments.instances)
    registers = read_registers(arguments.registers)
    activity = read_activity(arguments.activity)
    estimates = read_estimates(arguments.limits)
    top, ports, netlist = read_netlist(arguments.netlist)
    design = Design(ports, netlist)

    # Table against netlist
    for name, row in instances.items():
        if name in design.cells:
            if design.cells[name] != row["cell"]:
                raise BreakdownError(f"{name} is a {row['cell']} in the power table and a "
                                     f"{design.cells[name]} in the netlist")
        elif cell_kind(row["cell"]) != "physical":
            raise BreakdownError(f"{name} ({row['cell']}) of the power table is not in the netlist")
        elif row["total_w"] != 0.0:
            raise BreakdownError(f"{name} ({row['cell']}) is not in the netlist and has {row['total_w']} W")
    for name in design.cells:
        if name not in instances:
            raise BreakdownError(f"{name} of the netlist is not in the power table")

    # Registers against the second analysis
    register_names = {name for name, kind in design.kinds.items() if kind in REGISTERS}
    for name in registers:
        if name not in register_names:
            raise BreakdownError(f"{name} of the register table is not a register of the netlist")
    for name in sorted(register_names):
        if name not in registers:
            raise BreakdownError(f"register {name} is not in the register table")
        signoff, own = instances[name]["total_w"], registers[name]["total_w"]
        if abs(signoff - own) > 1e-6 * abs(signoff) + 1e-15:
            raise BreakdownError(f"register {name}: {own} W in the register table, {signoff} W at sign-off")

    clock_cells, roots, below, order = trace_clocks(design)
    units = assign_units(design, clock_cells, below, order)

    groups = {group: collections.Counter() for group in GROUPS}
    by_unit = collections.defaultdict(collections.Counter)
    for name, row in instances.items():
        kind = cell_kind(row["cell"])
        unit = units.get(name, "top")
        parts = {column: row[column] * 1e3 for column in COMPONENTS}
        parts["total"] = row["total_w"] * 1e3
        if kind in REGISTERS:
            clock = {column: registers[name]["clock_" + column] * 1e3 for column in COMPONENTS}
            clock["total"] = sum(clock.values())
            data = {column: parts[column] - clock[column] for column in parts}
            groups["register clock pins"].update(clock)
            groups["register data"].update(data)
            groups["register clock pins"]["count"] += 1
            groups["register data"]["count"] += 1
        else:
            group = group_of(name, kind, clock_cells)
            groups[group].update(parts)
            groups[group]["count"] += 1
        if kind == "physical":
            continue
        by_unit[unit]["count"] += 1
        by_unit[unit]["dynamic"] += parts["total"] - parts["leakage_w"]
        by_unit[unit]["leakage"] += parts["leakage_w"]
        if kind == "sram":
            if row["cell"] not in estimates:
                raise BreakdownError(f"no power estimate for {row['cell']} ({name})")
            groups["SRAM estimates"]["count"] += 1
            groups["SRAM estimates"]["estimate"] += estimates[row["cell"]]
            groups["SRAM estimates"]["total"] += estimates[row["cell"]]
            by_unit[unit]["estimate"] += estimates[row["cell"]]

    # Clock edges blocked by the clock gates
    for unit in by_unit:
        by_unit[unit]["registers"] = 0
    for name in register_names:
        if name not in roots:
            raise BreakdownError(f"register {name} has no clock from {' or '.join(CLOCK_PORTS)}")
        pin = f"{name}.CLK"
        for needed in (pin, roots[name]):
            if needed not in activity:
                raise BreakdownError(f"no activity for {needed}")
        port_density = activity[roots[name]][0]
        if port_density <= 0:
            raise BreakdownError(f"clock port {roots[name]} has no transitions")
        by_unit[units[name]]["registers"] += 1
        by_unit[units[name]]["passed"] += activity[pin][0] / port_density

    signoff_mw = sum(row["total_w"] for row in instances.values()) * 1e3
    estimate_mw = groups["SRAM estimates"]["estimate"]
    return top, groups, by_unit, signoff_mw, estimate_mw


# REPORT
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [f"{row[0]:<{widths[0]}}"] + [f"{cell:>{width}}" for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def report(top, groups, by_unit, signoff_mw, estimate_mw, arguments):
    total = {group: values["total"] for group, values in groups.items()}
    grand = sum(total.values())
    expected = signoff_mw + estimate_mw
    unit_total = sum(values["dynamic"] + values["leakage"] + values["estimate"] for values in by_unit.values())

    group_rows = []
    for group in GROUPS:
        values = groups[group]
        parts = ["-"] * 3 if group == "SRAM estimates" else [f"{values[column]:.3f}" for column in COMPONENTS]
        group_rows.append([group, str(values["count"]), *parts, f"{total[group]:.3f}",
                           f"{100.0 * total[group] / grand:.1f}"])
    group_rows.append(["total", "", *(f"{sum(groups[g][c] for g in GROUPS):.3f}" for c in COMPONENTS),
                       f"{grand:.3f}", "100.0"])

    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: (unit == "top", unit)):
        values = by_unit[unit]
        unit_mw = values["dynamic"] + values["leakage"] + values["estimate"]
        blocked = "-" if not values["registers"] else \
            f"{100.0 * (1.0 - values['passed'] / values['registers']):.1f}"
        unit_rows.append([unit, str(values["count"]), str(values["registers"]), f"{values['dynamic']:.3f}",
                          f"{values['leakage']:.3f}", f"{values['estimate']:.3f}", f"{unit_mw:.3f}", blocked])

    title = f"Power of {top} on the workload"
    lines = [title, "=" * len(title), "",
             f"Typical corner, from {arguments.instances} with the SRAM estimates of {arguments.limits}, "
             f"and the clock pin part of every register from {arguments.registers}. Powers are in mW.", "",
             "By group", "--------", ""]
    lines += table(["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share (%)"], group_rows)
    lines += ["", f"Register clock pins and register data are the same {groups['register data']['count']} "
              "registers. The SRAM estimates are fixed figures on top of the SRAM Liberty power.", "",
              "By unit", "-------", ""]
    lines += table(["Unit", "Cells", "Registers", "Dynamic", "Leakage", "SRAM estimate", "Total",
                    "Clock edges blocked (%)"], unit_rows)
    lines += ["", "Reconciliation", "--------------", "",
              f"Groups {grand:.3f} mW, units {unit_total:.3f} mW, power table {signoff_mw:.3f} mW plus SRAM "
              f"estimates {estimate_mw:.3f} mW = {expected:.3f} mW."]
    return lines, [abs(grand - expected), abs(unit_total - expected)], expected


def main():
    parser = argparse.ArgumentParser(
        description="Break the sign-off power of a final layout on the workload down by group and by unit.")
    parser.add_argument("--instances", required=True, help="power table of sign-off, one row per leaf instance")
    parser.add_argument("--activity", required=True, help="activity file of sign-off")
    parser.add_argument("--netlist", required=True, help="final flat Verilog netlist")
    parser.add_argument("--registers", required=True,
                        help="register table of flow/register_power.tcl with the clock pin part")
    parser.add_argument("--limits", required=True, help="sign-off limits with [power] macro_mw estimates")
    parser.add_argument("--out", help="reStructuredText report to write")
    arguments = parser.parse_args()

    try:
        top, groups, by_unit, signoff_mw, estimate_mw = breakdown(arguments)
    except (OSError, BreakdownError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    lines, differences, expected = report(top, groups, by_unit, signoff_mw, estimate_mw, arguments)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write(text)
    if max(differences) > TOLERANCE_MW:
        print(f"FAIL power does not reconcile, off by {max(differences):.4f} mW")
        return 1
    print(f"PASS power reconciles to {expected:.3f} mW within {TOLERANCE_MW} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
