#!/usr/bin/env python3
import argparse
import pathlib

FLOP = "SDFHx1_ASAP7_75t_R"
SYNC = "u_reset_sync.first_stage$_DFF_P_"
RDATA = "u_cfg_regs.rdata\\[0\\]$_DFFE_PP_"


def data(chain, index):
    return f"u_unit.data\\[{chain}\\]\\[{index}\\]$_DFF_P_"


def flop(name, clock, x):
    return {"kind": "flop", "name": name, "clock": clock, "x": x}


def link(name, master, x, pins, net, clock=None):
    return {"kind": "link", "name": name, "master": master, "x": x, "pins": pins, "net": net, "clock": clock}


# CHAINS
# Chain 0 crosses from clk_cfg to clk_core through a lockup latch, chain 1
# runs behind a clock gate, chain 2 has a hold buffer, and the rest are two
# plain flops on clk_core.
def good_chains():
    chains = [[flop(RDATA, "clk_cfg", 10000),
               link("scan_lockup_0_0", "DLLx1_ASAP7_75t_R", 11000, ("D", "Q"), "scan_lockup_0_0_q", "clk_cfg"),
               flop(data(0, 1), "clk_core", 12000)],
              [flop(data(1, 0), "clk_core_gated", 10000), flop(data(1, 1), "clk_core_gated", 12000)],
              [flop(data(2, 0), "clk_core", 10000),
               link("hold_buffer_0", "HB1xp67_ASAP7_75t_R", 11000, ("A", "Y"), "hold_net_0"),
               flop(data(2, 1), "clk_core", 12000)]]
    for chain in range(3, 16):
        chains.append([flop(data(chain, 0), "clk_core", 10000), flop(data(chain, 1), "clk_core", 12000)])
    return chains


def net(name, connections):
    return f"    - {name} {' '.join(connections)} + USE SIGNAL ;"


def write_def(design, chains, separate_sync=True):
    components = ["    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 20000 0 ) N ;",
                  "    - clockgate_0 ICGx1_ASAP7_75t_R + PLACED ( 22000 0 ) N ;",
                  "    - enable_tie TIEHIx1_ASAP7_75t_R + PLACED ( 24000 0 ) N ;"]
    if separate_sync:
        components.append(f"    - {SYNC} DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2000 ) N ;")
    for chain, elements in enumerate(chains):
        y = 4000 + 1080 * chain
        for element in elements:
            if element["kind"] == "flop":
                components.append(f"    - {element['name']} {FLOP} + PLACED ( {element['x']} {y} ) N ;")
        for element in elements:
            if element["kind"] == "link":
                components.append(f"    - {element['name']} {element['master']} + PLACED ( {element['x']} {y} ) N ;")
        components.append(f"    - out_buffer_{chain} BUFx2_ASAP7_75t_R + PLACED ( 30000 {y} ) N ;")
    components.append("    - data_tie TIELOx1_ASAP7_75t_R + PLACED ( 26000 0 ) N ;")

    pins = ["    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;",
            "    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE CLOCK ;",
            "    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;",
            "    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;"]
    for chain in range(len(chains)):
        pins.append(f"    - scan_in[{chain}] + NET scan_in[{chain}] + DIRECTION INPUT + USE SIGNAL ;")
        pins.append(f"    - scan_out[{chain}] + NET scan_out[{chain}] + DIRECTION OUTPUT + USE SIGNAL ;")

    elements = [element for chain in chains for element in chain]
    flops = [element for element in elements if element["kind"] == "flop"]

    def clocked(clock):
        return [f"( {element['name']} CLK )" for element in elements if element["clock"] == clock]

    sync = [f"( {SYNC} CLK )"] if separate_sync else []
    nets = [net("clk_core", ["( PIN clk_core )", "( clkbuf_0 A )"] + sync + clocked("clk_core")),
            net("clk_cfg", ["( PIN clk_cfg )"] + clocked("clk_cfg")),
            net("scan_en", ["( PIN scan_en )", "( clockgate_0 SE )"] + [f"( {f['name']} SE )" for f in flops]),
            net("rst_n", ["( PIN rst_n )"] + ([f"( {SYNC} D )"] if separate_sync else [])),
            net("clk_core_buffered", ["( clkbuf_0 Y )", "( clockgate_0 CLK )"]),
            net("gate_enable", ["( clockgate_0 ENA )", "( enable_tie H )"]),
            net("clk_core_gated", ["( clockgate_0 GCLK )"] + clocked("clk_core_gated")),
            net("sync_middle", [f"( {SYNC} QN )"] if separate_sync else [])]

    for chain, elements in enumerate(chains):
        sink = f"( {elements[0]['name']} SI )"
        nets.append(net(f"scan_in[{chain}]", [f"( PIN scan_in[{chain}] )", sink]))
        index = 0
        pending = None
        for position, element in enumerate(elements):
            if element["kind"] == "link":
                continue
            nets.append(net(f"d_{chain}_{index}", [f"( {element['name']} D )", "( data_tie L )"]))
            if pending is not None:
                nets.append(pending)
                pending = None
            following = elements[position + 1] if position + 1 < len(elements) else None
            if following is None:
                target = f"( out_buffer_{chain} A )"
            elif following["kind"] == "link":
                target = f"( {following['name']} {following['pins'][0]} )"
                after = elements[position + 2]
                pending = net(following["net"], [f"( {following['name']} {following['pins'][1]} )",
                                                  f"( {after['name']} SI )"])
            else:
                target = f"( {following['name']} SI )"
            nets.append(net(f"q_{chain}_{index}", [f"( {element['name']} QN )", target]))
            index += 1
        nets.append(net(f"scan_out[{chain}]", [f"( out_buffer_{chain} Y )", f"( PIN scan_out[{chain}] )"]))

    lines = ["# Test case written by tests/gen_chain_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 40000 24000 ) ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"PINS {len(pins)} ;", *pins, "END PINS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# CASES
def cases():
    yield "chains_good", good_chains(), True

    chains = good_chains()
    del chains[0][1]
    yield "chains_no_lockup", chains, True

    chains = good_chains()
    chains[3].append(flop(data(3, 2), "clk_core", 14000))
    yield "chains_unbalanced", chains, True

    yield "chains_fifteen", good_chains()[:15], True

    # chain 5 ends on the reset synchronizer's first stage
    chains = good_chains()
    chains[5][1]["name"] = SYNC
    yield "chains_first_stage", chains, False


def main():
    parser = argparse.ArgumentParser(description="Write the small DEF cases of tests/test_check_chains.py.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent / "cases"))
    arguments = parser.parse_args()
    folder = pathlib.Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    for design, chains, separate_sync in cases():
        (folder / f"{design}.def").write_text(write_def(design, chains, separate_sync))


if __name__ == "__main__":
    main()
