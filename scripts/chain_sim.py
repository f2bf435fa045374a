#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

CHAIN_LINE = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] instance (\S+) edge (rising|falling|parent) "
                        r"length (\d+) scan_out_inverted ([01])$")
SUMMARY_LINE = re.compile(r"^(design|chains|flops|longest) (\S+)$")
FLOP_LINE = re.compile(r"^(\d+) ([01]) (\S+)$")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP_PINS = ("CLK", "D", "SE", "SI", "QN")

# The bench drives these ports itself, and every other input with random values.
TILE_CONTROLS = ("clk", "rst_n", "test_mode", "scan_en", "test_rst_n", "scan_in")
TOP_CONTROLS = ("core_clk", "scan_clk", "apb_clk", "rst_n", "apb_rst_n", "test_mode", "scan_en", "test_rst_n",
                "scan_in")

FLUSH_EXTRA = 40
STATE_CHECKS = 32


class Refusal(Exception):
    pass


def refuse(message):
    raise Refusal(message)


def read_text(path):
    if not os.path.isfile(path):
        refuse(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# CHAIN DEFINITIONS
# The hand-off chain files, as scripts/chain_handoff.py writes them, so that the bench shifts exactly what is
# delivered.

def parse_handoff(path, level):
    return parse_handoff_text(read_text(path), path, level)


def parse_handoff_text(text, path, level):
    summary = {}
    chains = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        match = SUMMARY_LINE.match(line)
        if match and not chains:
            if match.group(1) in summary:
                refuse(f"{path}:{number}: {match.group(1)} given twice")
            summary[match.group(1)] = match.group(2)
            continue
        match = CHAIN_LINE.match(line)
        if match:
            index, port_in, port_out = int(match.group(1)), int(match.group(2)), int(match.group(3))
            if port_in != index or port_out != index:
                refuse(f"{path}:{number}: chain {index} names scan_in[{port_in}] and scan_out[{port_out}]")
            chains.append({"index": index, "instance": match.group(4), "edge": match.group(5),
                           "length": int(match.group(6)), "out_inverted": int(match.group(7)), "flops": []})
            continue
        match = FLOP_LINE.match(line)
        if match and chains:
            position, inverted, name = int(match.group(1)), int(match.group(2)), match.group(3)
            chain = chains[-1]
            if position != len(chain["flops"]):
                refuse(f"{path}:{number}: position {position} out of order in chain {chain['index']}")
            chain["flops"].append((inverted, name))
            continue
        refuse(f"{path}:{number}: unparsed line: {raw}")

    # SUMMARY
    for key in ("design", "chains", "flops", "longest"):
        if key not in summary:
            refuse(f"{path}: no {key} line")
    if summary["design"] != level:
        refuse(f"{path}: chains of {summary['design']}, not of {level}")
    if not chains:
        refuse(f"{path}: no chains")
    found = {"chains": len(chains), "flops": sum(len(chain["flops"]) for chain in chains),
             "longest": max(len(chain["flops"]) for chain in chains)}
    for key, value in found.items():
        if summary[key] != str(value):
            refuse(f"{path}: {key} {summary[key]} in the summary, {value} in the chains")

    # CHAINS
    seen = set()
    names = {}
    for chain in chains:
        if chain["index"] in seen:
            refuse(f"{path}: chain {chain['index']} defined twice")
        seen.add(chain["index"])
        if chain["length"] == 0:
            refuse(f"{path}: chain {chain['index']} is empty")
        if len(chain["flops"]) != chain["length"]:
            refuse(f"{path}: chain {chain['index']} has {len(chain['flops'])} positions, length says {chain['length']}")
        if level == "lrn_tile" and (chain["instance"] != level or chain["edge"] != "parent"):
            refuse(f"{path}: chain {chain['index']} of the tile must be held by lrn_tile, its edge set by the parent")
        if level == "lrn_top" and chain["edge"] == "parent":
            refuse(f"{path}: chain {chain['index']} has no shift edge")
        prefix = "" if chain["instance"] == level else chain["instance"] + "/"
        local = []
        for position, (inverted, name) in enumerate(chain["flops"]):
            if name in names:
                refuse(f"{path}: {name} is listed twice, in chains {names[name]} and {chain['index']}")
            names[name] = chain["index"]
            if not name.startswith(prefix):
                refuse(f"{path}: chain {chain['index']} position {position}: {name} is not in {chain['instance']}")
            local.append((inverted, name[len(prefix):]))
        chain["flops"] = local
    return chains


# CELL MODELS

def read_cell_models(folder):
    # empty.v holds the tap, filler and decap cells that a placed netlist lists.
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        refuse(f"no cell models in {folder}")
    files.append(os.path.join(folder, "empty.v"))
    texts = [read_text(path) for path in files]
    outputs = {}
    modules = []
    for text in texts:
        for block in re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            name = re.match(r"module (\w+)_ASAP7_75t_R", block).group(1)
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", block, re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[name] = pins
            modules.append(block)
    return texts, modules, outputs


def write_cell_models(path, texts, modules):
    # The kit models only the RVT cells. The LVT and SLVT cells of the netlists behave alike, so each RVT module is
    # written again under their names, into the build folder only.
    parts = list(texts)
    for threshold in ("L", "SL"):
        for block in modules:
            renamed = re.sub(r"^(module \w+_ASAP7_75t_)R\b", r"\g<1>" + threshold, block, flags=re.M)
            parts.append("`celldefine\n" + renamed + "\n`endcelldefine\n")
    with open(path, "w") as handle:
        handle.write("\n".join(parts))


# NETLIST

def strip_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def parse_netlist(path, module_name):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(module_name) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        refuse(f"{path}: no module {module_name}")
    body = match.group(1)
    header_end = body.find(";")
    ports = {}
    instances = {}
    aliases = {}
    for statement in body[header_end + 1:].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            declared = re.match(r"(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\])?\s*(.*)$",
                                statement, re.S)
            width = abs(int(declared.group(3)) - int(declared.group(4))) + 1 if declared.group(2) else 1
            for name in declared.group(5).split(","):
                ports[strip_name(name)] = (declared.group(1), width)
            continue
        if keyword in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[strip_name(left)] = strip_name(right)
            continue
        instance = re.match(r"(\S+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            refuse(f"{path}: unparsed statement: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", instance.group(3), re.S):
            pins[pin] = strip_name(net) if net else ""
        instances[strip_name(instance.group(2))] = (instance.group(1), pins)
    return {"ports": ports, "instances": instances, "aliases": aliases}


def cell_base(cell):
    return CELL_SUFFIX.sub("", cell)


def driver_map(netlist, outputs):
    drivers = {}
    for name, (cell, pins) in netlist["instances"].items():
        base = cell_base(cell)
        if base == cell or base not in outputs:
            continue
        for pin in outputs[base]:
            net = pins.get(pin)
            if net:
                drivers[net] = (name, base, pins)
    return drivers


def trace_clock(netlist, drivers, net):
    # Walks from a flop's clock pin back to its root through buffers, inverters and clock gates.
    gates = []
    inversions = 0
    for _ in range(1000):
        net = netlist["aliases"].get(net, net)
        if net in netlist["ports"]:
            return ("port", net), gates, inversions
        if net not in drivers:
            refuse(f"clock net {net} has no driver")
        name, base, pins = drivers[net]
        if BUFFER.match(base):
            net = pins["A"]
        elif INVERTER.match(base):
            inversions += 1
            net = pins["A"]
        elif CLOCK_GATE.match(base):
            gates.append(name)
            net = pins["CLK"]
        else:
            return ("cell", name), gates, inversions
    refuse(f"clock trace from {net} does not end")


def classify(netlist, drivers, chains, level):
    # Each flop gets its clock domain and the clock gates between it and the root.
    for chain in chains:
        domains = set()
        chain["domains"] = []
        chain["gates"] = []
        for _, instance in chain["flops"]:
            if instance not in netlist["instances"]:
                refuse(f"chain {chain['index']}: instance {instance} not in the {level} netlist")
            cell, pins = netlist["instances"][instance]
            if not SCAN_FLOP.match(cell_base(cell)) or any(pin not in pins for pin in SCAN_FLOP_PINS):
                refuse(f"chain {chain['index']}: {instance} is a {cell}, not a scan flop")
            root, gates, inversions = trace_clock(netlist, drivers, pins["CLK"])
            if inversions % 2:
                refuse(f"chain {chain['index']}: {instance} is clocked through an odd number of inverters")
            if level == "lrn_tile" and root == ("port", "clk"):
                domain = "core"
            elif level == "lrn_top" and root[0] == "cell" and root[1].startswith("u_core_clk."):
                domain = "core"
            elif level == "lrn_top" and root[0] == "cell" and root[1].startswith("u_apb_clk."):
                domain = "apb"
            else:
                refuse(f"chain {chain['index']}: {instance} has clock root {root[1]}")
            domains.add(domain)
            chain["domains"].append(domain)
            chain["gates"].append(gates)
        # The bench gives a chain one shift edge, which holds only within one clock branch.
        if len(domains) > 1:
            refuse(f"chain {chain['index']} mixes the core and APB clock branches")


def scan_flop_count(netlist):
    return sum(1 for cell, _ in netlist["instances"].values() if SCAN_FLOP.match(cell_base(cell)))


# BENCH

def reference(path_parts):
    text = "dut"
    for part in path_parts:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part):
            text += "." + part
        else:
            text += ".\\" + part + " "
    return text


def hex_vector(bits, width):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return f"{width}'h{value:x}"


def port_declarations(ports, controls):
    lines = []
    drives = []
    for name, (direction, width) in ports.items():
        if direction != "input" or name in controls:
            continue
        lines.append(f"  logic [{width - 1}:0] {name};" if width > 1 else f"  logic {name};")
        if width > 1:
            drives.append(f"    for (int b = 0; b < {width}; b++) {name}[b] = $urandom_range(1, 0);")
        else:
            drives.append(f"    {name} = $urandom_range(1, 0);")
    return lines, drives


def connections(ports, overrides):
    lines = []
    for name, (direction, width) in ports.items():
        if direction == "output":
            net = overrides.get(name, "")
        else:
            net = overrides.get(name, name)
        lines.append(f"    .{name}({net})")
    return ",\n".join(lines)


def bench_text(level, chains, ports, patterns, max_length):
    count = len(chains)
    gate_index = {}
    for chain in chains:
        for gates in chain["gates"]:
            for gate in gates:
                gate_index.setdefault(gate, len(gate_index))

    body = []
    body.append("`timescale 1ns/1ps")
    body.append("module chain_sim_tb;")
    body.append(f"  localparam int CHAINS = {count};")
    body.append(f"  localparam int MAX_LENGTH = {max_length};")
    body.append(f"  localparam int FLUSH = MAX_LENGTH + {FLUSH_EXTRA};")
    body.append(f"  localparam int SHIFT_MAX = FLUSH;")
    body.append(f"  localparam int PATTERNS = {patterns};")
    body.append(f"  localparam int STATE_CHECKS = {STATE_CHECKS};")
    body.append(f"  localparam int PORTS = {ports['scan_in'][1]};")
    body.append("")
    body.append("  // CONTROLS")
    body.append("  logic core_clk = 0;")
    body.append("  logic scan_clk = 0;")
    body.append("  logic test_mode = 0;")
    body.append("  logic scan_en = 0;")
    body.append("  logic test_rst_n = 1;")
    body.append("  logic rst_n = 0;")
    body.append("  logic [PORTS-1:0] scan_in = '0;")
    body.append("  wire [PORTS-1:0] scan_out;")
    controls = TILE_CONTROLS if level == "lrn_tile" else TOP_CONTROLS
    declarations, drives = port_declarations(ports, controls)
    body.append("")
    body.append("  // FUNCTIONAL INPUTS")
    body.extend(declarations)
    body.append("")

    if level == "lrn_tile":
        body.append("  // TILE CLOCK")
        body.append("  // The top's selector is rebuilt here from the same wrappers. +phase=even clocks the tile as an")
        body.append("  // even tile, and +selector=mux replaces the selector by a plain multiplexer, which must fail")
        body.append("  // there with an extra edge as scan_en rises.")
        body.append("  bit even_phase = 0;")
        body.append("  bit plain_mux = 0;")
        body.append("  wire scan_clk_n;")
        body.append("  wire selected_clk;")
        body.append("  wire shift_active = test_mode & scan_en;")
        body.append("  wire shift_clk = even_phase ? scan_clk_n : scan_clk;")
        body.append("  wire tile_clk = plain_mux ? (shift_active ? shift_clk : core_clk) : selected_clk;")
        body.append("")
        body.append("  clk_inv u_scan_clk_inv (.clk_i(scan_clk), .enable_i(test_mode), .clk_o(scan_clk_n));")
        body.append("")
        body.append("  clk_sel u_tile_clk (")
        body.append("    .func_clk_i(core_clk),")
        body.append("    .func_en_i(~shift_active),")
        body.append("    .scan_clk_i(shift_clk),")
        body.append("    .scan_en_i(shift_active),")
        body.append("    .clk_o(selected_clk)")
        body.append("  );")
        body.append("")
        body.append("  lrn_tile dut (")
        body.append(connections(ports, {"clk": "tile_clk", "scan_out": "scan_out"}))
        body.append("  );")
    else:
        body.append("  logic apb_clk = 0;")
        body.append("  logic apb_rst_n = 0;")
        body.append("")
        body.append("  lrn_top dut (")
        body.append(connections(ports, {"scan_out": "scan_out"}))
        body.append("  );")
    body.append("")

    body.append("  // CHAIN TABLE")
    body.append("  int port_of [CHAINS];")
    body.append("  int length_of [CHAINS];")
    body.append("  bit out_inverted [CHAINS];")
    body.append("  bit rising [CHAINS];")
    body.append("  logic [MAX_LENGTH-1:0] inverted [CHAINS];")
    body.append("")
    body.append("  task automatic fill_table();")
    for slot, chain in enumerate(chains):
        inverted = [bit for bit, _ in chain["flops"]]
        body.append(f"    port_of[{slot}] = {chain['index']};")
        body.append(f"    length_of[{slot}] = {chain['length']};")
        body.append(f"    out_inverted[{slot}] = {chain['out_inverted']};")
        if level == "lrn_tile":
            body.append(f"    rising[{slot}] = !even_phase;")
        else:
            body.append(f"    rising[{slot}] = {1 if chain['edge'] == 'rising' else 0};")
        body.append(f"    inverted[{slot}] = {hex_vector(inverted, max_length)};")
    body.append("  endtask")
    body.append("")

    body.append("  // CLOCK GATE ENABLES")
    body.append(f"  localparam int GATES = {max(len(gate_index), 1)};")
    body.append("  wire [GATES-1:0] gate_open;")
    if not gate_index:
        body.append("  assign gate_open = '0;")
    for gate, index in gate_index.items():
        pin_base = reference(list(gate))
        body.append(f"  assign gate_open[{index}] = {pin_base}.ENA | {pin_base}.SE;")
    body.append("")

    body.append("  // CHAIN FLOPS")
    body.append("  wire [MAX_LENGTH-1:0] flop_qn [CHAINS];")
    body.append("  wire [MAX_LENGTH-1:0] flop_d [CHAINS];")
    body.append("  wire [MAX_LENGTH-1:0] flop_clocked [CHAINS];")
    for slot, chain in enumerate(chains):
        for position, (_, instance) in enumerate(chain["flops"]):
            base = reference(chain["path"](instance))
            domain = chain["domains"][position]
            gates = chain["gates"][position]
            if domain == "apb":
                clocked = "1'b0"
            elif gates:
                clocked = " & ".join(f"gate_open[{gate_index[gate]}]" for gate in gates)
            else:
                clocked = "1'b1"
            body.append(f"  assign flop_qn[{slot}][{position}] = {base}.QN;")
            body.append(f"  assign flop_d[{slot}][{position}] = {base}.D;")
            body.append(f"  assign flop_clocked[{slot}][{position}] = {clocked};")
    body.append("")
    if level == "lrn_tile":
        options = ['    if ($test$plusargs("phase=even"))', "      even_phase = 1;",
                   '    if ($test$plusargs("selector=mux"))', "      plain_mux = 1;"]
        release = []
    else:
        options = []
        release = ["    apb_rst_n = 1;"]
    procedure = BENCH_PROCEDURE.replace("@LEVEL@", level).replace("@DRIVES@", "\n".join(drives))
    procedure = procedure.replace("@OPTIONS@\n", "".join(line + "\n" for line in options))
    procedure = procedure.replace("@RELEASE@\n", "".join(line + "\n" for line in release))
    body.append(procedure)
    body.append("endmodule")
    return "\n".join(body) + "\n"


BENCH_PROCEDURE = r"""
  // SCORE
  int checked [CHAINS];
  int mismatched [CHAINS];
  int reported [CHAINS];
  bit stream [CHAINS][SHIFT_MAX];
  logic [MAX_LENGTH-1:0] expect_q [CHAINS];
  bit [MAX_LENGTH-1:0] ever_changed [CHAINS];
  bit state_known = 0;
  string phase_name;

  function automatic void score(int slot, logic observed, logic expected, string what, int position);
    checked[slot]++;
    if ((expected !== 1'b0 && expected !== 1'b1) || observed !== expected) begin
      mismatched[slot]++;
      if (reported[slot] < 5) begin
        reported[slot]++;
        $display("MISMATCH chain %0d %s %s position %0d: got %b, expected %b at %t", port_of[slot], phase_name,
                 what, position, observed, expected, $time);
      end
    end
  endfunction

  // SHIFT
  task automatic strobe(int slot, int shift);
    int length = length_of[slot];
    logic observed = scan_out[port_of[slot]];
    if (shift < length) begin
      if (state_known)
        score(slot, observed, expect_q[slot][length-1-shift] ^ inverted[slot][length-1-shift] ^ out_inverted[slot],
              "unload", length - 1 - shift);
    end else begin
      score(slot, observed, stream[slot][shift-length] ^ out_inverted[slot], "stream", shift - length);
    end
  endtask

  task automatic check_shifted_state(int edges);
    for (int slot = 0; slot < CHAINS; slot++)
      for (int position = 0; position < length_of[slot] && position < edges; position++)
        score(slot, ~flop_qn[slot][position], stream[slot][edges-1-position] ^ inverted[slot][position], "state",
              position);
  endtask

  task automatic check_loaded_state(string when);
    phase_name = when;
    for (int slot = 0; slot < CHAINS; slot++)
      for (int position = 0; position < length_of[slot]; position++)
        score(slot, ~flop_qn[slot][position], expect_q[slot][position], "state", position);
  endtask

  // Each shift takes one scan_clk period. A rising chain is strobed 1 ns before the rising edge and driven 1 ns
  // after it, and a falling chain likewise around the falling edge.
  task automatic shift_sequence(int count, int state_checks, string name);
    phase_name = name;
    for (int slot = 0; slot < CHAINS; slot++) begin
      for (int shift = 0; shift < count; shift++)
        stream[slot][shift] = $urandom_range(1, 0);
      scan_in[port_of[slot]] = stream[slot][0];
    end
    for (int shift = 0; shift < count; shift++) begin
      #1;
      for (int slot = 0; slot < CHAINS; slot++)
        if (!rising[slot] && shift > 0)
          scan_in[port_of[slot]] = stream[slot][shift];
      if (shift >= count - state_checks)
        check_shifted_state(shift);
      #3;
      for (int slot = 0; slot < CHAINS; slot++)
        if (rising[slot])
          strobe(slot, shift);
      #1 scan_clk = 1;
      #1;
      for (int slot = 0; slot < CHAINS; slot++)
        if (rising[slot] && shift + 1 < count)
          scan_in[port_of[slot]] = stream[slot][shift+1];
      #3;
      for (int slot = 0; slot < CHAINS; slot++)
        if (!rising[slot])
          strobe(slot, shift);
      #1 scan_clk = 0;
    end
    #1;
    check_shifted_state(count);
    for (int slot = 0; slot < CHAINS; slot++)
      for (int position = 0; position < length_of[slot]; position++)
        expect_q[slot][position] = stream[slot][count-1-position] ^ inverted[slot][position];
    state_known = 1;
  endtask

  // CAPTURE
  // Both clocks are parked low while scan_en changes. The closing scan_clk pulse comes with scan_en low, and then
  // the capture pulse on core_clk. A flop is expected to take its D pin only where the clock gates on its path are
  // open, and the APB flops are expected to hold.
  task automatic capture(int pattern);
    int unknown = 0;
    int clocked = 0;
    int changed = 0;
    int open = 0;
    #4 scan_en = 0;
    #5 scan_clk = 1;
    #5 scan_clk = 0;
    #4;
    check_loaded_state($sformatf("pattern %0d before capture", pattern));
    for (int slot = 0; slot < CHAINS; slot++)
      for (int position = 0; position < length_of[slot]; position++)
        if (flop_clocked[slot][position] === 1'b1) begin
          clocked++;
          if (flop_d[slot][position] !== expect_q[slot][position]) begin
            changed++;
            ever_changed[slot][position] = 1;
          end
          expect_q[slot][position] = flop_d[slot][position];
        end else if (flop_clocked[slot][position] !== 1'b0) begin
          expect_q[slot][position] = 1'bx;
          unknown++;
        end
    for (int gate = 0; gate < GATES; gate++)
      open += gate_open[gate];
    $display("pattern %0d: %0d of %0d clock gates open, %0d flops clocked at capture, %0d of them change, %0d with an unknown clock gate enable",
             pattern, open, GATES, clocked, changed, unknown);
    #1 core_clk = 1;
    #1 core_clk = 0;
    #4 scan_en = 1;
    #5;
  endtask

  // The functional inputs are drawn again for each pattern, so that the clock gates open in some and not in others.
  task automatic draw_inputs();
@DRIVES@
  endtask

  // RUN
  int seed = 1;
  int passed = 0;
  int failed = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      ;
    void'($urandom(seed));
    $timeformat(-9, 0, " ns", 0);
@OPTIONS@
    fill_table();
    draw_inputs();
    for (int slot = 0; slot < CHAINS; slot++) begin
      checked[slot] = 0;
      mismatched[slot] = 0;
      reported[slot] = 0;
      ever_changed[slot] = '0;
    end

    // Protocol step 1: test_mode changes with both clocks low and scan_en low.
    #20 rst_n = 1;
@RELEASE@
    #20 test_mode = 1;
    #20 scan_en = 1;
    #5;

    shift_sequence(FLUSH, STATE_CHECKS, "flush");
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      draw_inputs();
      if (pattern == 0)
        shift_sequence(MAX_LENGTH, 0, "pattern 0 load after flush");
      else
        shift_sequence(MAX_LENGTH, 0, $sformatf("pattern %0d unload and pattern %0d load", pattern - 1, pattern));
      capture(pattern);
    end
    shift_sequence(MAX_LENGTH, 0, $sformatf("pattern %0d unload", PATTERNS - 1));

    begin
      int flops = 0;
      int covered = 0;
      for (int slot = 0; slot < CHAINS; slot++)
        for (int position = 0; position < length_of[slot]; position++) begin
          flops++;
          covered += ever_changed[slot][position];
        end
      $display("capture: %0d of %0d flops took a new value in at least one pattern", covered, flops);
    end
    for (int slot = 0; slot < CHAINS; slot++) begin
      $display("chain %0d length %0d %s edge: %0d bits checked, %0d mismatches", port_of[slot], length_of[slot],
               rising[slot] ? "rising" : "falling", checked[slot], mismatched[slot]);
      if (mismatched[slot] == 0 && checked[slot] > 0)
        passed++;
      else
        failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("CHAIN SIM @LEVEL@ PASS");
      $finish;
    end
    $display("CHAIN SIM @LEVEL@ FAIL");
    $fatal(1, "chain simulation failed");
  end

  initial begin
    #((FLUSH + (PATTERNS + 1) * (MAX_LENGTH + 4)) * 10 + 10000);
    $display("CHAIN SIM @LEVEL@ FAIL: time-out");
    $fatal(1, "time-out");
  end
"""


# LEVELS

def off_chains(netlist, chains):
    return scan_flop_count(netlist) - sum(chain["length"] for chain in chains)


def tile_level(arguments, outputs):
    chains = parse_handoff(arguments.chains, "lrn_tile")
    netlist = parse_netlist(arguments.netlist, "lrn_tile")
    classify(netlist, driver_map(netlist, outputs), chains, "lrn_tile")
    for chain in chains:
        chain["gates"] = [[(gate,) for gate in gates] for gates in chain["gates"]]
        chain["path"] = lambda instance: [instance]
    print(f"chain_sim: lrn_tile: {off_chains(netlist, chains)} scan flops on no chain")
    return chains, netlist


def top_level(arguments, outputs):
    if not arguments.tile_netlist:
        refuse("the top needs --tile-netlist")
    chains = parse_handoff(arguments.chains, "lrn_top")
    netlist = parse_netlist(arguments.netlist, "lrn_top")
    tile_netlist = parse_netlist(arguments.tile_netlist, "lrn_tile")
    top_chains = [chain for chain in chains if chain["instance"] == "lrn_top"]
    tile_chains = [chain for chain in chains if chain["instance"] != "lrn_top"]
    classify(tile_netlist, driver_map(tile_netlist, outputs), tile_chains, "lrn_tile")
    classify(netlist, driver_map(netlist, outputs), top_chains, "lrn_top")
    print(f"chain_sim: lrn_top: {off_chains(netlist, top_chains)} scan flops on no chain outside the tiles")

    # TILE CHAINS
    drivers = driver_map(netlist, outputs)
    tiles = {}
    for chain in tile_chains:
        name = chain["instance"]
        tiles.setdefault(name, []).append(chain)
        chain["gates"] = [[(name, gate) for gate in gates] for gates in chain["gates"]]
        chain["path"] = lambda instance, name=name: [name, instance]
    for name, held in sorted(tiles.items()):
        number = re.fullmatch(r"u_tile(\d+)", name)
        if not number or name not in netlist["instances"] or netlist["instances"][name][0] != "lrn_tile":
            refuse(f"{arguments.netlist}: no lrn_tile instance {name}")
        root, _, inversions = trace_clock(netlist, drivers, netlist["instances"][name][1]["clk"])
        if root[0] != "cell" or not root[1].startswith(f"u_tile_clk{number.group(1)}.") or inversions % 2:
            refuse(f"{name}: clock pin is driven from {root[1]}")
        print(f"chain_sim: {name}: chains {', '.join(str(chain['index']) for chain in held)}, "
              f"{held[0]['edge']} edge")

    # TOP CHAINS
    for chain in top_chains:
        chain["gates"] = [[(gate,) for gate in gates] for gates in chain["gates"]]
        chain["path"] = lambda instance: [instance]
    return chains, netlist


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain simulation bench of one level.")
    parser.add_argument("level", choices=("lrn_tile", "lrn_top"))
    parser.add_argument("--chains", required=True, help="hand-off chain file of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--tile-netlist", help="the tile's final netlist (top only)")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True, help="folder for the bench, its cell models and file list")
    parser.add_argument("--patterns", type=int, default=8)
    arguments = parser.parse_args()

    try:
        texts, modules, outputs = read_cell_models(arguments.cell_models)
        if arguments.level == "lrn_tile":
            chains, netlist = tile_level(arguments, outputs)
        else:
            chains, netlist = top_level(arguments, outputs)
        ports = netlist["ports"]
        if "scan_in" not in ports or "scan_out" not in ports:
            refuse(f"{arguments.netlist}: no scan ports")
        for chain in chains:
            if chain["index"] >= ports["scan_in"][1]:
                refuse(f"chain {chain['index']} has no scan_in port")
        if len(chains) != ports["scan_out"][1]:
            refuse(f"{arguments.chains}: {len(chains)} chains for {ports['scan_out'][1]} scan_out bits")
        max_length = max(chain["length"] for chain in chains)
        flops = sum(chain["length"] for chain in chains)

        os.makedirs(arguments.out, exist_ok=True)
        write_cell_models(os.path.join(arguments.out, "cells.v"), texts, modules)
        with open(os.path.join(arguments.out, "chain_sim_tb.sv"), "w") as handle:
            handle.write(bench_text(arguments.level, chains, ports, arguments.patterns, max_length))
        files = [os.path.join(arguments.out, "cells.v")]
        if arguments.level == "lrn_top":
            files.append(os.path.abspath(arguments.tile_netlist))
        files.append(os.path.abspath(arguments.netlist))
        with open(os.path.join(arguments.out, "files.f"), "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    except Refusal as refusal:
        print(f"chain_sim: {refusal}", file=sys.stderr)
        return 1

    print(f"chain_sim: {arguments.level}: {len(chains)} chains, {flops} flops, longest {max_length}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
