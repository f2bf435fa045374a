#!/usr/bin/env python3
import argparse
import os
import re
import sys

import chain_sim
from chain_sim import Refusal, refuse

CHAIN_LINE = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) scan_out_inverted ([01])$")
FLOP_LINE = re.compile(r"^(\d+) ([01]) (\S+)$")
PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
GATED_INVERTER = re.compile(r"^(NOR2|NAND2)")
MERGE = re.compile(r"^OR2")
TILE_MODULE = "lrn_tile"


# LAYOUT CHAIN FILES

def parse_layout_chains(path):
    chains = []
    for number, raw in enumerate(chain_sim.read_text(path).splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            index, port_in, port_out, length, inverted = (int(group) for group in match.groups())
            if port_in != index or port_out != index:
                refuse(f"{path}:{number}: chain {index} names scan_in[{port_in}] and scan_out[{port_out}]")
            chains.append({"index": index, "length": length, "out_inverted": inverted, "flops": []})
            continue
        match = FLOP_LINE.match(line)
        if match and chains:
            position, inverted, instance = int(match.group(1)), int(match.group(2)), match.group(3)
            chain = chains[-1]
            if position != len(chain["flops"]):
                refuse(f"{path}:{number}: position {position} out of order in chain {chain['index']}")
            chain["flops"].append((inverted, instance))
            continue
        refuse(f"{path}:{number}: unparsed line: {raw}")
    if not chains:
        refuse(f"{path}: no chains")

    seen_chains = set()
    seen_flops = {}
    for chain in chains:
        if chain["index"] in seen_chains:
            refuse(f"{path}: chain {chain['index']} defined twice")
        seen_chains.add(chain["index"])
        if chain["length"] == 0:
            refuse(f"{path}: chain {chain['index']} is empty")
        if len(chain["flops"]) != chain["length"]:
            refuse(f"{path}: chain {chain['index']} has {len(chain['flops'])} positions, length says {chain['length']}")
        for position, (_, instance) in enumerate(chain["flops"]):
            if instance in seen_flops:
                refuse(f"{path}: {instance} is listed twice, in chain {seen_flops[instance][0]} position "
                       f"{seen_flops[instance][1]} and in chain {chain['index']} position {position}")
            seen_flops[instance] = (chain["index"], position)
    return sorted(chains, key=lambda chain: chain["index"])


# NETLIST CONNECTIONS

def connection_bits(text, width, what):
    # A bus pin is connected as a concatenation, most significant bit first.
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        bits = [chain_sim.strip_name(part) for part in text[1:-1].split(",")]
        bits.reverse()
    else:
        bits = [chain_sim.strip_name(text)]
    if len(bits) != width or not all(bits):
        refuse(f"{what}: cannot read {width} bits from the connection {text[:80]}")
    return bits


def pin_drivers(netlist, outputs):
    drivers = {}
    for name, (cell, pins) in netlist["instances"].items():
        base = chain_sim.cell_base(cell)
        if base == cell:
            continue
        for pin in outputs.get(base, ()):
            if pins.get(pin):
                drivers[pins[pin]] = (name, base, pin)
    return drivers


def add_tile_drivers(netlist, drivers, tiles, width):
    for name in tiles:
        pins = netlist["instances"][name][1]
        if "scan_out" not in pins:
            refuse(f"{name}: scan_out is not connected")
        for bit, net in enumerate(connection_bits(pins["scan_out"], width, f"{name}.scan_out")):
            drivers[net] = (name, TILE_MODULE, f"scan_out[{bit}]")


def walk_back(netlist, drivers, net):
    # Follows a scan path net back through buffers and inverters to the flop output, tile pin or input port that
    # feeds it.
    inversions = 0
    for _ in range(1000):
        while net in netlist["aliases"]:
            net = netlist["aliases"][net]
        port = PORT_BIT.match(net)
        if port and netlist["ports"].get(port.group(1), ("",))[0] == "input":
            return ("port", port.group(1), int(port.group(2))), inversions
        if net not in drivers:
            refuse(f"scan net {net} has no driver")
        name, base, pin = drivers[net]
        pins = netlist["instances"][name][1]
        if chain_sim.BUFFER.match(base):
            net = pins["A"]
        elif chain_sim.INVERTER.match(base):
            inversions += 1
            net = pins["A"]
        else:
            return ("pin", name, base, pin), inversions
    refuse(f"scan path through {net} does not end")


def is_scan_flop_output(source, netlist):
    if source[0] != "pin" or source[3] != "QN" or not chain_sim.SCAN_FLOP.match(source[2]):
        return False
    return all(pin in netlist["instances"][source[1]][1] for pin in chain_sim.SCAN_FLOP_PINS)


def trace_segment(netlist, drivers, source, inversions, level):
    # Walks a run of flops of one netlist from its last QN back to where it enters. Each hop through QN inverts.
    flops = []
    hops = []
    visited = set()
    while is_scan_flop_output(source, netlist):
        name = source[1]
        if name in visited:
            refuse(f"{level}: the scan path through {name} is a loop")
        visited.add(name)
        flops.append(name)
        hops.append(inversions + 1)
        source, inversions = walk_back(netlist, drivers, netlist["instances"][name][1]["SI"])
    flops.reverse()
    hops.reverse()
    return flops, hops, source, inversions


def stored_inversions(entry_inversions, hops):
    # hops[k] counts the inversions from flop k to the next flop, or to the end for the last one.
    inverted = []
    parity = entry_inversions % 2
    for position in range(len(hops)):
        inverted.append(parity)
        parity = (parity + hops[position]) % 2
    return inverted, parity


def trace_tile(netlist, drivers, width):
    traced = {}
    for bit in range(width):
        source, inversions = walk_back(netlist, drivers, f"scan_out[{bit}]")
        if not is_scan_flop_output(source, netlist):
            refuse(f"lrn_tile: scan_out[{bit}] is driven from {describe(source)}, not from a scan flop")
        flops, hops, source, entry = trace_segment(netlist, drivers, source, inversions, "lrn_tile")
        if source[:2] != ("port", "scan_in"):
            refuse(f"lrn_tile: chain ending at scan_out[{bit}] begins at {describe(source)}, not at scan_in")
        inverted, out_inverted = stored_inversions(entry, hops)
        traced[bit] = {"scan_in": source[2], "flops": flops, "inverted": inverted, "out_inverted": out_inverted}
    return traced


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}[{source[2]}]"
    return f"{source[1]}.{source[3]} ({source[2]})"


# CLOCK EDGES

def scan_phase(netlist, drivers, net):
    # Returns the parity of inversions from scan_clk to this net, or None where scan_clk does not reach it.
    root, _, inversions = chain_sim.trace_clock(netlist, drivers, net)
    if root == ("port", "scan_clk"):
        return inversions % 2
    if root[0] == "cell":
        cell, pins = netlist["instances"][root[1]]
        if GATED_INVERTER.match(chain_sim.cell_base(cell)):
            phases = [scan_phase(netlist, drivers, pins[pin]) for pin in ("A", "B") if pins.get(pin)]
            phases = [phase for phase in phases if phase is not None]
            if len(phases) == 1:
                return (inversions + 1 + phases[0]) % 2
    return None


def shift_edge(netlist, drivers, net, what, cache):
    # A clock selector ends in an OR of its functional and scan branches, and only one branch comes from scan_clk.
    root, _, inversions = chain_sim.trace_clock(netlist, drivers, net)
    if root in cache:
        phase = cache[root]
    else:
        phases = []
        if root == ("port", "scan_clk"):
            phases = [0]
        elif root[0] == "cell":
            cell, pins = netlist["instances"][root[1]]
            if MERGE.match(chain_sim.cell_base(cell)):
                phases = [scan_phase(netlist, drivers, pins[pin]) for pin in ("A", "B") if pins.get(pin)]
                phases = [phase for phase in phases if phase is not None]
        if len(phases) != 1:
            refuse(f"{what}: no single scan_clk branch found behind clock root {root[1]}")
        phase = cache[root] = phases[0]
    return "falling" if (phase + inversions) % 2 else "rising"


# COMPARISON

def compare(chain, traced, source_name):
    where = f"{source_name}: chain {chain['index']}"
    if len(traced["flops"]) != chain["length"]:
        refuse(f"{where} has length {chain['length']} in the file and {len(traced['flops'])} in the netlist")
    for position, ((inverted, instance), found, found_inverted) in enumerate(
            zip(chain["flops"], traced["flops"], traced["inverted"])):
        if instance != found:
            refuse(f"{where} position {position}: the file names {instance}, the netlist shifts {found} there")
        if inverted != found_inverted:
            refuse(f"{where} position {position}: inversion {inverted} in the file, {found_inverted} in the netlist")
    if chain["out_inverted"] != traced["out_inverted"]:
        refuse(f"{where}: scan_out_inverted {chain['out_inverted']} in the file, "
               f"{traced['out_inverted']} in the netlist")


def off_chain_flops(netlist, chains):
    listed = {instance for chain in chains for _, instance in chain["flops"]}
    return sorted(name for name, (cell, _) in netlist["instances"].items()
                  if chain_sim.SCAN_FLOP.match(chain_sim.cell_base(cell)) and name not in listed)


def check_coverage(netlist, chains, level):
    missing = off_chain_flops(netlist, chains)
    if missing:
        refuse(f"{level}: {len(missing)} scan flops of the netlist are on no chain, first {missing[0]}")


def port_width(netlist, name, level):
    if name not in netlist["ports"]:
        refuse(f"{level}: no port {name}")
    return netlist["ports"][name][1]


def tile_handoff(tile_chains, tile_netlist, tile_drivers):
    width = port_width(tile_netlist, "scan_out", TILE_MODULE)
    if port_width(tile_netlist, "scan_in", TILE_MODULE) != width:
        refuse("lrn_tile: scan_in and scan_out differ in width")
    if [chain["index"] for chain in tile_chains] != list(range(width)):
        refuse(f"lrn_tile: the chain file defines chains {[chain['index'] for chain in tile_chains]}, "
               f"the netlist has {width} scan_out bits")
    check_coverage(tile_netlist, tile_chains, TILE_MODULE)
    traced = trace_tile(tile_netlist, tile_drivers, width)
    for chain in tile_chains:
        if traced[chain["index"]]["scan_in"] != chain["index"]:
            refuse(f"lrn_tile: chain {chain['index']} enters at scan_in[{traced[chain['index']]['scan_in']}]")
        compare(chain, traced[chain["index"]], TILE_MODULE)
    return [{"index": chain["index"], "instance": TILE_MODULE, "edge": "parent", "length": chain["length"],
             "out_inverted": chain["out_inverted"], "flops": chain["flops"]} for chain in tile_chains], traced


def top_handoff(tile_chains, tile_netlist, tile_drivers, top_chains, top_netlist, top_drivers, clock_drivers):
    _, tile_traced = tile_handoff(tile_chains, tile_netlist, tile_drivers)
    tile_width = len(tile_traced)
    tiles = sorted(name for name, (cell, _) in top_netlist["instances"].items() if cell == TILE_MODULE)
    if not tiles:
        refuse("lrn_top: the netlist instantiates no lrn_tile")
    add_tile_drivers(top_netlist, top_drivers, tiles, tile_width)
    check_coverage(top_netlist, top_chains, "lrn_top")

    width = port_width(top_netlist, "scan_out", "lrn_top")
    if port_width(top_netlist, "scan_in", "lrn_top") != width:
        refuse("lrn_top: scan_in and scan_out differ in width")
    by_index = {chain["index"]: chain for chain in top_chains}
    edges = {}
    result = []
    used_tile_chains = set()
    for bit in range(width):
        source, out_inversions = walk_back(top_netlist, top_drivers, f"scan_out[{bit}]")

        # TILE CHAINS
        if source[0] == "pin" and source[2] == TILE_MODULE:
            tile = source[1]
            tile_bit = int(PORT_BIT.match(source[3]).group(2))
            if (tile, tile_bit) in used_tile_chains:
                refuse(f"lrn_top: {tile} chain {tile_bit} leaves at two scan_out bits")
            used_tile_chains.add((tile, tile_bit))
            tile_pins = top_netlist["instances"][tile][1]
            inputs = connection_bits(tile_pins.get("scan_in", ""), tile_width, f"{tile}.scan_in")
            entry, in_inversions = walk_back(top_netlist, top_drivers, inputs[tile_bit])
            if entry[:2] != ("port", "scan_in") or entry[2] != bit:
                refuse(f"lrn_top: scan_out[{bit}] leaves {tile} chain {tile_bit}, which enters from {describe(entry)}")
            if bit in by_index:
                refuse(f"lrn_top: chain {bit} is in the top's chain file but runs through {tile}")
            traced = tile_traced[tile_bit]
            inverted = [value ^ (in_inversions % 2) for value in traced["inverted"]]
            out_inverted = (traced["out_inverted"] + in_inversions + out_inversions) % 2
            edge = shift_edge(top_netlist, clock_drivers, tile_pins["clk"], f"{tile}.clk", edges)
            tile_chain = tile_chains[tile_bit]
            flops = [(value, f"{tile}/{name}") for value, (_, name) in zip(inverted, tile_chain["flops"])]
            result.append({"index": bit, "instance": tile, "edge": edge, "length": len(flops),
                           "out_inverted": out_inverted, "flops": flops})
            continue

        # TOP CHAINS
        if not is_scan_flop_output(source, top_netlist):
            refuse(f"lrn_top: scan_out[{bit}] is driven from {describe(source)}")
        flops, hops, entry, entry_inversions = trace_segment(top_netlist, top_drivers, source, out_inversions,
                                                             "lrn_top")
        if entry[:2] != ("port", "scan_in") or entry[2] != bit:
            refuse(f"lrn_top: chain leaving at scan_out[{bit}] enters from {describe(entry)}")
        if bit not in by_index:
            refuse(f"lrn_top: the netlist has a top chain at bit {bit}, the top's chain file has none")
        inverted, out_inverted = stored_inversions(entry_inversions, hops)
        chain = by_index.pop(bit)
        compare(chain, {"flops": flops, "inverted": inverted, "out_inverted": out_inverted}, "lrn_top")
        chain_edges = {shift_edge(top_netlist, clock_drivers, top_netlist["instances"][name][1]["CLK"], name, edges)
                       for name in flops}
        if len(chain_edges) != 1:
            refuse(f"lrn_top: chain {bit} shifts on both edges of scan_clk")
        result.append({"index": bit, "instance": "lrn_top", "edge": chain_edges.pop(), "length": chain["length"],
                       "out_inverted": chain["out_inverted"], "flops": chain["flops"]})

    if by_index:
        refuse(f"lrn_top: chains {sorted(by_index)} of the top's chain file reach no scan_out bit")
    if len(used_tile_chains) != len(tiles) * tile_width:
        refuse(f"lrn_top: {len(used_tile_chains)} tile chains reach scan_out, {len(tiles) * tile_width} expected")
    return result


# OUTPUT

def handoff_text(level, chains, sources):
    flops = sum(chain["length"] for chain in chains)
    lines = [f"# Scan chains of {level} as handed off, generated by scripts/chain_handoff.py from the layout's chain",
             "# files and checked against the final netlists. Do not edit.",
             "# Sources: " + " ".join(sources)]
    if level == TILE_MODULE:
        lines += ["# A path is the flop's name in the lrn_tile netlist. The shift edge is set by the parent, rising in",
                  "# odd tiles and falling in even ones."]
    else:
        lines += ["# A path starts at lrn_top. A tile flop's path is its tile instance, a slash and its name in the",
                  "# lrn_tile netlist. The top's own flops keep their flat netlist names, which contain slashes."]
    lines += ["# The inverted column is 1 where a flop stores the complement of the bit that entered at scan_in, and",
              "# scan_out_inverted 1 means that the bit leaves scan_out complemented."]
    lines += ["", f"design {level}", f"chains {len(chains)}", f"flops {flops}",
              f"longest {max(chain['length'] for chain in chains)}"]
    for chain in chains:
        lines += ["", f"chain {chain['index']} scan_in[{chain['index']}] scan_out[{chain['index']}] "
                      f"instance {chain['instance']} edge {chain['edge']} length {chain['length']} "
                      f"scan_out_inverted {chain['out_inverted']}",
                  "# position inverted path"]
        lines += [f"{position} {inverted} {name}" for position, (inverted, name) in enumerate(chain["flops"])]
    return "\n".join(lines) + "\n"


def write_if_changed(path, text):
    # The file keeps its time stamp when its content is unchanged, so that nothing behind it is redone.
    if os.path.isfile(path):
        with open(path) as handle:
            if handle.read() == text:
                return False
    folder = os.path.dirname(path)
    if folder:
        os.makedirs(folder, exist_ok=True)
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)
    return True


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off scan chain definitions of one level.")
    parser.add_argument("level", choices=("lrn_tile", "lrn_top"))
    parser.add_argument("--tile-chains", required=True, help="chain file that the tile's layout wrote")
    parser.add_argument("--tile-netlist", required=True, help="final netlist of the tile")
    parser.add_argument("--top-chains", help="chain file that the top's layout wrote (top only)")
    parser.add_argument("--top-netlist", help="final netlist of the top (top only)")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="hand-off chain file to write")
    arguments = parser.parse_args()

    try:
        if arguments.level == "lrn_top" and not (arguments.top_chains and arguments.top_netlist):
            refuse("the top needs --top-chains and --top-netlist")
        _, _, outputs = chain_sim.read_cell_models(arguments.cell_models)
        tile_chains = parse_layout_chains(arguments.tile_chains)
        tile_netlist = chain_sim.parse_netlist(arguments.tile_netlist, TILE_MODULE)
        tile_drivers = pin_drivers(tile_netlist, outputs)
        sources = [arguments.tile_chains, arguments.tile_netlist]
        if arguments.level == "lrn_tile":
            chains, _ = tile_handoff(tile_chains, tile_netlist, tile_drivers)
        else:
            top_chains = parse_layout_chains(arguments.top_chains)
            top_netlist = chain_sim.parse_netlist(arguments.top_netlist, "lrn_top")
            chains = top_handoff(tile_chains, tile_netlist, tile_drivers, top_chains, top_netlist,
                                 pin_drivers(top_netlist, outputs), chain_sim.driver_map(top_netlist, outputs))
            sources = [arguments.tile_chains, arguments.top_chains, arguments.tile_netlist, arguments.top_netlist]
        text = handoff_text(arguments.level, chains, sources)
        chain_sim.parse_handoff_text(text, arguments.out, arguments.level)
        changed = write_if_changed(arguments.out, text)
    except Refusal as refusal:
        print(f"chain_handoff: {refusal}", file=sys.stderr)
        return 1

    flops = sum(chain["length"] for chain in chains)
    longest = max(chain["length"] for chain in chains)
    state = "written" if changed else "unchanged"
    print(f"chain_handoff: {arguments.level}: {len(chains)} chains, {flops} flops, longest {longest}, "
          f"{arguments.out} {state}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
