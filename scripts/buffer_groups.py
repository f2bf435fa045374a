#!/usr/bin/env python3
"""Counts the buffer groups of a netlist by instance name, and traces each group's cells to where they end.

Groups, by the last part of an instance's name:
  repair   rebuffer<N>, split<N>: repeaters of setup repair
  design   load_slew<N>, max_length<N>, max_cap<N>: repeaters of slew, load and length repair
  hold     hold<N>: cells of hold repair
  port     input<N>, output<N>: the buffer on each port
  clock    clkbuf*, clkload*: cells of the clock trees
The rest are logic, counted apart. A cell of a group ends where its output, passed on through the cells of every
group but clock, reaches a pin of something else: a tile pin, a register pin, an output port or a gate. Ends are
named by kind and by the name of the register, port or tile pin with its bit indices taken out.

It fails on a netlist with no hold or no repair name, since the groups could not then be told from other cells, and
on a group cell that is no buffer, delay cell or inverter. With --placed, a netlist from before hold repair may
have no hold cell.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

GROUPS = {
    "repair": re.compile(r"^(rebuffer|split)\d+$"),
    "design": re.compile(r"^(load_slew|max_length|max_cap)\d+$"),
    "hold": re.compile(r"^hold\d+$"),
    "port": re.compile(r"^(input|output)\d+$"),
    "clock": re.compile(r"^(clkbuf|clkload)\w*$"),
}
ORDER = ["repair", "design", "hold", "port", "clock", "logic"]
REPAIRS = {"hold": "hold repair", "repair": "setup repair"}
REPEATERS = ("BUF", "HB", "INV", "CKINV")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|SDFH|ASYNC|ICG)")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def group_of(name):
    leaf = name.rsplit("/", 1)[-1]
    for group, pattern in GROUPS.items():
        if pattern.match(leaf):
            return group
    return "logic"


def strip_bits(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\d+$", "N", name)) if name else name


def read_block_pins(paths):
    """{macro: {pin: direction}} of the blocks' LEF files."""
    blocks = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for macro, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins = dict(re.findall(r"^\s*PIN\s+(\S+)\s*$.*?^\s*DIRECTION\s+(\w+)", body, re.M | re.S))
            if not pins:
                raise CheckError(f"{path}: macro {macro} has no pin with a direction")
            blocks[macro] = {pin.replace("\\", ""): direction.upper() for pin, direction in pins.items()}
    return blocks


def split_top(text, separator=","):
    """Splits at separators outside parentheses and braces."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^" + NAME + r"\s+" + NAME + r"\s*\((.*)\)$", re.S)
PORT = re.compile(r"^(input|output|inout)\s+(\[\d+:\d+\]\s*)?(.+)$", re.S)


def read_netlist(path, top):
    """Ports as {bit name: direction} and instances as [(name, master, {pin bit: net})] of the top module."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    module = re.search(r"^module\s+" + re.escape(top) + r"\b.*?;(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise CheckError(f"{path}: no module {top}")
    ports, instances = {}, []
    for statement in module.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("wire ", "assign ", "//")):
            continue
        port = PORT.match(statement)
        if port:
            direction, width, names = port.groups()
            for name in split_top(names):
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise CheckError(f"{path}: cannot read the statement '{statement[:100]}'")
        master, name, body = instance.groups()
        pins = {}
        for connection in split_top(body):
            pin = re.match(r"^\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin:
                raise CheckError(f"{path}: cannot read the connection '{connection[:80]}' of {name}")
            pin_name, expression = pin.group(1), pin.group(2).strip()
            if not expression:
                continue
            if expression.startswith("{"):
                bits = split_top(expression[1:-1])
                for offset, net in enumerate(bits):
                    pins[f"{pin_name}[{len(bits) - 1 - offset}]"] = net
            else:
                pins[pin_name] = expression
        instances.append((name.lstrip("\\"), master, pins))
    if not instances:
        raise CheckError(f"{path}: no instance in {top}")
    return ports, instances


def measure(path, top, blocks, placed=False):
    ports, instances = read_netlist(path, top)
    group = {}
    master_of = {}
    drivers = {}
    loads = defaultdict(list)
    for name, master, pins in instances:
        master_of[name] = master
        group[name] = group_of(name)
        block = blocks.get(master)
        for pin, net in pins.items():
            if block is not None:
                if pin not in block:
                    raise CheckError(f"{path}: {name} ({master}) has no pin {pin} in its LEF")
                output = block[pin] == "OUTPUT"
            else:
                output = pin in OUTPUT_PINS
            (drivers.__setitem__(net, (name, pin)) if output else loads[net].append((name, pin)))
    for port, direction in ports.items():
        if direction == "output":
            loads[port.replace("\\", "")].append(("", port))

    counts = Counter(group.values())
    tiles = sum(1 for master in master_of.values() if master in blocks)
    for kind in ("repair",) if placed else ("hold", "repair"):
        if not counts[kind]:
            raise CheckError(f"{path}: no cell carries the names that {REPAIRS[kind]} gives, so the groups cannot be"
                             " told from other cells (the repair has not run, or names its cells otherwise)")
    masters = defaultdict(Counter)
    for name, kind in group.items():
        if kind == "logic":
            continue
        if master_of[name] in blocks:
            raise CheckError(f"{path}: the block {name} has a {kind} name")
        base = KIT_CELL.match(master_of[name])
        if not base or not base.group(1).startswith(REPEATERS):
            raise CheckError(f"{path}: {name} is a {master_of[name]}, so its name does not mark a {kind} cell")
        masters[kind][master_of[name]] += 1

    outputs = {name: [net for pin, net in pins.items() if (pin in OUTPUT_PINS and master_of[name] not in blocks)]
               for name, master, pins in instances}
    ends_of_net = {}

    def net_ends(net, depth=0):
        if net in ends_of_net:
            return ends_of_net[net]
        found = Counter()
        for name, pin in loads.get(net, []):
            if not name:
                found[f"output port {strip_bits(pin)}"] += 1
            elif group[name] in ("repair", "design", "hold", "port") and depth < 200:
                for out in outputs[name]:
                    found.update(net_ends(out, depth + 1))
            elif master_of[name] in blocks:
                found[f"tile pin {strip_bits(pin)}"] += 1
            elif REGISTER.match(master_of[name]):
                register = re.sub(r"\$.*$", "", name)
                found[f"{strip_bits(register)} {pin}"] += 1
            else:
                hierarchy = name.rsplit("/", 1)[0] if "/" in name else "top"
                found[f"gate in {strip_bits(hierarchy)}"] += 1
        ends_of_net[net] = found
        return found

    sys.setrecursionlimit(10000)
    ends = defaultdict(Counter)
    for name, kind in group.items():
        if kind in ("logic", "clock"):
            continue
        reached = Counter()
        for out in outputs[name]:
            reached.update(net_ends(out))
        where = reached.most_common(1)[0][0] if reached else "nothing"
        ends[kind][where] += 1
    return counts, tiles, masters, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="Verilog netlist of one level")
    parser.add_argument("--top", required=True, help="module to count")
    parser.add_argument("--block-lef", nargs="*", default=[], help="LEF files of hardened blocks in the netlist")
    parser.add_argument("--ends", type=int, default=8, help="ends to list per group")
    parser.add_argument("--placed", action="store_true",
                        help="a netlist from before hold repair, which may hold no hold cell")
    parser.add_argument("--json", help="file for the counts as JSON")
    arguments = parser.parse_args()
    try:
        blocks = read_block_pins(arguments.block_lef)
        counts, tiles, masters, ends = measure(arguments.netlist, arguments.top, blocks, arguments.placed)
    except CheckError as error:
        print(f"buffer_groups FAIL {error}")
        return 1
    cells = sum(counts.values())
    print(f"{arguments.netlist}: {cells} cells of {arguments.top}, besides {tiles} block instances")
    print(f"{'group':<8} {'cells':>7} {'share':>6}  masters")
    for kind in ORDER:
        listed = ", ".join(f"{n} {m}" for m, n in masters[kind].most_common(6)) if kind in masters else ""
        print(f"{kind:<8} {counts[kind]:>7} {100.0 * counts[kind] / cells:>5.1f}%  {listed}")
    for kind in ORDER:
        if kind not in ends:
            continue
        print(f"{kind} cells by where they end:")
        for where, count in ends[kind].most_common(arguments.ends):
            print(f"  {count:>6}  {where}")
        rest = sum(ends[kind].values()) - sum(n for _, n in ends[kind].most_common(arguments.ends))
        if rest:
            print(f"  {rest:>6}  elsewhere")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"netlist": arguments.netlist, "cells": cells, "blocks": tiles, "groups": dict(counts),
                       "ends": {kind: dict(value) for kind, value in ends.items()}}, handle, indent=1)
    print(f"buffer_groups PASS " + ", ".join(f"{kind} {counts[kind]}" for kind in ORDER))
    return 0


if __name__ == "__main__":
    sys.exit(main())
