#!/usr/bin/env python3
"""Feature origin setting as a metal-only patch on release 1.2's routed DEF.

Writes the patched DEF, in which every net whose connections change has lost
its wiring, the list of those nets for the router, and the list of spare
cells taken.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import def_reader

# NEW LOGIC BY SPARE GROUP
# Each entry connects one pin of a spare cell: (instance, pin, net). A net
# named eco_* is new. Every other net is one of 1.2's, named as in its DEF.
# Spare inputs leave their group's tie net, spare outputs had no net. The
# nets of 1.2 that gain a load are rerouted whole, so the sources are taken
# from nets wired on M4 and below where there is a choice, to keep the
# change off the upper masks.
SPARE_PINS = [
    # r4c00, beside cfg_regs: FEATURE_ORIGIN on clk_cfg, its read-back and the ID version
    ("spare_r4c00_14", "D", "eco_origin_cfg_next"),       # SDFHx1 on clk_cfg
    ("spare_r4c00_14", "QN", "eco_origin_cfg_n"),
    ("spare_r4c00_0", "A", "eco_origin_cfg_n"),           # INVx2
    ("spare_r4c00_0", "Y", "eco_origin_cfg"),
    ("spare_r4c00_13", "A1", "_017634_"),                 # AO22x2: write of word 0x08, strobe 0
    ("spare_r4c00_13", "A2", "_017599_"),                 # write data bit 5
    ("spare_r4c00_13", "B1", "net3333"),                  # no write
    ("spare_r4c00_13", "B2", "eco_origin_cfg"),
    ("spare_r4c00_13", "Y", "eco_origin_cfg_write"),
    ("spare_r4c00_5", "A", "eco_origin_cfg_write"),       # AND2x2: synchronous reset
    ("spare_r4c00_5", "B", "_002839_"),                   # cfg_regs reset_local, inverted
    ("spare_r4c00_5", "Y", "eco_origin_cfg_next"),
    ("spare_r4c00_4", "A", "_017469_"),                   # NOR2x2: read of word 0x08, inverted
    ("spare_r4c00_4", "B", "eco_origin_cfg_n"),
    ("spare_r4c00_4", "Y", "eco_origin_read"),
    ("spare_r4c00_7", "A", "_017501_"),                   # OR2x2: read data bit 5
    ("spare_r4c00_7", "B", "eco_origin_read"),
    ("spare_r4c00_7", "Y", "eco_read_bit5"),
    ("spare_r4c00_6", "A", "_017512_"),                   # AND2x2: read data bit 8 low for the ID
    ("spare_r4c00_6", "B", "_017496_"),                   # read of word 0x00, inverted
    ("spare_r4c00_6", "Y", "eco_read_bit8"),
    ("spare_r4c00_1", "A", "_017496_"),                   # INVx2: read of word 0x00
    ("spare_r4c00_1", "Y", "eco_read_word0"),
    ("spare_r4c00_11", "A1", "net11364"),                 # AO21x2: read data bit 9 high for the ID
    ("spare_r4c00_11", "A2", "eco_read_word0"),
    ("spare_r4c00_11", "B", "_017516_"),
    ("spare_r4c00_11", "Y", "eco_read_bit9"),

    # r3c03: the plain clk_core copy. Its leaf is among the earliest of
    # clk_core at FF, and the 140 um from r4c00 and a buffer add the rest of
    # the hold delay that the crossing's 28 ps of uncertainty and pin skew
    # need. The buffer also sharpens the slew at D, which lowers the flop's
    # hold time.
    ("spare_r3c03_2", "A", "eco_origin_cfg"),             # BUFx4
    ("spare_r3c03_2", "Y", "eco_origin_crossing"),
    ("spare_r3c03_14", "D", "eco_origin_crossing"),       # SDFHx1 on clk_core
    ("spare_r3c03_14", "QN", "eco_origin_core_n"),
    ("spare_r3c03_0", "A", "eco_origin_core_n"),          # INVx2
    ("spare_r3c03_0", "Y", "eco_origin_core"),

    # r4c03, beside pass_active: the register that the sampler reads
    ("spare_r4c03_14", "D", "eco_origin_active_next"),    # SDFHx1 on clk_core
    ("spare_r4c03_14", "QN", "eco_origin_active_n"),
    ("spare_r4c03_0", "A", "eco_origin_active_n"),        # INVx2
    ("spare_r4c03_0", "Y", "eco_origin_active"),
    ("spare_r4c03_1", "A", "_003052_"),                   # INVx2: pass_active
    ("spare_r4c03_1", "Y", "eco_pass_active"),
    ("spare_r4c03_13", "A1", "eco_pass_active"),          # AO22x2: hold during a pass
    ("spare_r4c03_13", "A2", "eco_origin_active"),
    ("spare_r4c03_13", "B1", "_003052_"),                 # pass_active, inverted
    ("spare_r4c03_13", "B2", "eco_origin_core"),
    ("spare_r4c03_13", "Y", "eco_origin_active_load"),
    ("spare_r4c03_5", "A", "eco_origin_active_load"),     # AND2x2: synchronous reset
    ("spare_r4c03_5", "B", "_002840_"),                   # scheduler reset_local, inverted
    ("spare_r4c03_5", "Y", "eco_origin_active_next"),
    ("spare_r4c03_2", "A", "eco_origin_active_n"),        # BUFx4: select to both offsets
    ("spare_r4c03_2", "Y", "eco_centre"),

    # r3c04, below the x offset: borrow into bit 8 and bit 7 of wait_x_offset
    ("spare_r3c04_5", "A", "_011160_"),                   # AND2x2, request_x[7] inverted
    ("spare_r3c04_5", "B", "eco_centre"),
    ("spare_r3c04_5", "Y", "eco_borrow_x"),
    ("spare_r3c04_10", "A", "_011160_"),                  # XNOR2x2
    ("spare_r3c04_10", "B", "eco_centre"),
    ("spare_r3c04_10", "Y", "eco_wait_x7"),

    # r4c04, above the y offset: the same for wait_y_offset
    ("spare_r4c04_5", "A", "_011174_"),                   # AND2x2, request_y[7] inverted
    ("spare_r4c04_5", "B", "eco_centre"),
    ("spare_r4c04_5", "Y", "eco_borrow_y"),
    ("spare_r4c04_10", "A", "_011174_"),                  # XNOR2x2
    ("spare_r4c04_10", "B", "eco_centre"),
    ("spare_r4c04_10", "Y", "eco_wait_y7"),
]

# REGISTERS
# The spare flops that hold the setting, and the RTL registers they are.
# The equivalence check of the patched netlist pairs them by this list.
SPARE_REGISTERS = [
    ("spare_r4c00_14", r"u_cfg_regs.feature_origin$_SDFFE_PP0P_"),
    ("spare_r3c03_14", r"u_scheduler.feature_origin_core$_DFF_P_"),
    ("spare_r4c03_14", r"u_scheduler.feature_origin_active$_SDFFE_PP0P_"),
]

# MOVED LOADS
# (instance, pin, net in 1.2, new net): inputs of 1.2's cells that move to a
# new net. Synthesis folded the 128 into a decrement of offset bits 14:7, in
# which request bit 7 (inverted) enters bits 8 to 14 only as the borrow, so
# gating it with the select takes the borrow out.
MOVED_LOADS = [
    (r"_076674_", "A", "_011160_", "eco_borrow_x"),
    (r"_076672_", "A1", "_011160_", "eco_borrow_x"),
    (r"_076671_", "A", "_011160_", "eco_borrow_x"),
    (r"u_roi_sampler.wait_x_offset\[7\]$_DFFE_PP_", "D", "_011160_", "eco_wait_x7"),
    (r"_076696_", "A2", "_011174_", "eco_borrow_y"),
    (r"_076694_", "B", "_011174_", "eco_borrow_y"),
    (r"_076693_", "A", "_011174_", "eco_borrow_y"),
    (r"u_roi_sampler.wait_y_offset\[7\]$_DFFE_PP_", "D", "_011174_", "eco_wait_y7"),
    (r"_051019_", "A2", "_017501_", "eco_read_bit5"),
    (r"_051019_", "A3", "_017501_", "eco_read_bit5"),
    (r"_051030_", "A2", "_017512_", "eco_read_bit8"),
    (r"_051030_", "A3", "_017512_", "eco_read_bit8"),
    (r"u_cfg_regs.rdata\[9\]$_DFFE_PP_", "D", "_017516_", "eco_read_bit9"),
]

def net_text(name, pins, use):
    """A net without wiring, wrapped as the DEF writer wraps it."""
    items = [f"( {instance} {pin} )" for instance, pin in pins]
    rows = [items[i:i + 7] for i in range(0, len(items), 7)] or [[]]
    text = [f"    - {name} " + " ".join(rows[0])]
    text += ["      " + " ".join(row) for row in rows[1:]]
    text[-1] += f" + USE {use} ;"
    return [line + "\n" for line in text]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="release 1.2's final DEF")
    parser.add_argument("--def", dest="out_def", required=True, help="patched DEF to write")
    parser.add_argument("--nets", required=True, help="list of changed nets to write")
    parser.add_argument("--spares", required=True, help="list of spare cells taken, to write")
    parser.add_argument("--registers", required=True, help="spare flops and their RTL registers, to write")
    args = parser.parse_args()

    with open(args.base) as handle:
        lines = handle.readlines()
    try:
        base = def_reader.DefFile(lines, args.base)
        section = base.section("NETS")
        nets = base.entries("NETS")
        components = set(base.components())
        pins = {name: [connection[:2] for connection in def_reader.net_head(statement.text)[1]]
                for name, statement in nets.items()}
    except def_reader.DefError as error:
        sys.exit(f"patch: {error}")

    owner = {}
    for name, connection_list in pins.items():
        for connection in connection_list:
            owner[connection] = name
    original = {name: list(connection_list) for name, connection_list in pins.items()}

    # Check and apply every change against 1.2's connections
    def move(instance, pin, old, new):
        if instance not in components:
            sys.exit(f"patch: no cell {instance}")
        if owner.get((instance, pin)) != old:
            sys.exit(f"patch: {instance} {pin} is on {owner.get((instance, pin))}, not {old}")
        if old is not None:
            pins[old].remove((instance, pin))
        if new not in pins:
            if not new.startswith("eco_"):
                sys.exit(f"patch: no net {new}")
            pins[new] = []
        pins[new].append((instance, pin))
        owner[(instance, pin)] = new

    used = []
    for instance, pin, net in SPARE_PINS:
        group = re.match(r"spare_(\w+?)_\d+$", instance)
        if not group:
            sys.exit(f"patch: {instance} is not a spare cell")
        old = owner.get((instance, pin))
        if pin in ("Y", "QN"):
            if old is not None:
                sys.exit(f"patch: output {instance} {pin} is already on {old}")
        elif old not in (f"spare_{group.group(1)}_low", f"spare_{group.group(1)}_high"):
            sys.exit(f"patch: {instance} {pin} is on {old}, not on its group's tie net")
        move(instance, pin, old, net)
        if instance not in used:
            used.append(instance)
    for instance, pin, old, new in MOVED_LOADS:
        move(instance, pin, old, new)

    # Every new net has one driver and a load
    for name in pins:
        if name.startswith("eco_"):
            drivers = [c for c in pins[name] if c[1] in ("Y", "QN")]
            if len(drivers) != 1 or len(pins[name]) < 2:
                sys.exit(f"patch: {name} has {len(drivers)} drivers and {len(pins[name])} pins")

    changed = [name for name in pins if name not in original or sorted(pins[name]) != sorted(original[name])]

    # PATCHED DEF
    # Unchanged nets keep their text. A changed net keeps its place and loses
    # its wiring; new nets follow the last net.
    uses = {name: def_reader.clause(nets[name].text.split(), "USE") or "SIGNAL" for name in changed if name in nets}
    out = lines[:section.header]
    out.append(f"NETS {len(pins)} ;\n")
    for name, statement in nets.items():
        if name in changed:
            out += net_text(name, pins[name], uses[name])
        else:
            out += lines[statement.first:statement.last + 1]
    for name in pins:
        if name not in original:
            out += net_text(name, pins[name], "SIGNAL")
    out += lines[section.end:]
    with open(args.out_def, "w") as handle:
        handle.writelines(out)
    with open(args.nets, "w") as handle:
        handle.writelines(name + "\n" for name in changed)
    with open(args.spares, "w") as handle:
        handle.writelines(name + "\n" for name in used)
    with open(args.registers, "w") as handle:
        for spare, register in SPARE_REGISTERS:
            if spare not in used:
                sys.exit(f"patch: {spare} holds {register} but is not taken")
            handle.write(f"{spare} {register}\n")
    print(f"patch: {len(used)} spare cells taken, {len(MOVED_LOADS)} loads moved, "
          f"{sum(1 for name in pins if name not in original)} new nets, {len(changed)} nets to route")


if __name__ == "__main__":
    main()
