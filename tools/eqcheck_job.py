#!/usr/bin/env python3
import argparse
import os
import re
import sys

MODULE_HEADER = r"^module\s+{}\s*\((.*?)\);"


class Refusal(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Refusal(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# CANDIDATE NETLIST
# The scan outputs are driven by the stitched chains and have no counterpart in the reference, so they become
# plain wires of the copy.

def remove_outputs(text, top, ports):
    header = re.search(MODULE_HEADER.format(re.escape(top)), text, re.M | re.S)
    if not header:
        raise Refusal(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    end = text.find("endmodule", header.end())
    if end < 0:
        raise Refusal(f"module {top} has no endmodule")
    body = text[header.end():end]
    for port in ports:
        if port not in names:
            raise Refusal(f"module {top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){};".format(re.escape(port)), re.M)
        body, count = declaration.subn(r"\1wire\2{};".format(port), body)
        if count != 1:
            raise Refusal(f"module {top}: {count} output declarations of {port}")
    new_header = "module {} ({});".format(top, ",\n    ".join(names))
    return text[:header.start()] + new_header + body + text[end:]


# JOB FILE

def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def job_text(args, candidate):
    lines = [
        "input_paths:",
        f"  - {quoted(['in/ref.v', 'in/ref.v.boxes'])}",
        f"  - {quoted([candidate, 'in/ref.v.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # The pulse guard is turned off with several clocks, so glitches and clock crossings go unchecked.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(f"{name}: {value}" for name, value in (item.split("=", 1) for item in args.constant))
        lines.append(f"constants: {{{pairs}}}")
    if args.hints:
        lines.append(f"hints: {quoted(['in/' + args.hints])}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Copies a netlist into an equivalence folder and writes its job.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True, help="the folder the checker runs in")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hints", help="folder of synthesis stages under in/")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    args = parser.parse_args()

    try:
        if not args.lib or not args.clock:
            raise Refusal("at least one --lib and one --clock are needed")
        for item in args.constant:
            if not re.fullmatch(r"\w+=[01]", item):
                raise Refusal(f"constant {item} is not NAME=0 or NAME=1")
        for path in args.lib:
            if not os.path.isfile(path):
                raise Refusal(f"missing library {path}")
        inputs = os.path.join(args.folder, "in")
        for name in ("ref.v", "ref.v.boxes") + ((args.hints,) if args.hints else ()):
            if not os.path.exists(os.path.join(inputs, name)):
                raise Refusal(f"missing {os.path.join(inputs, name)}")
        netlist = remove_outputs(read_text(args.netlist), args.top, args.remove_port)
    except Refusal as refusal:
        print(f"eqcheck_job: {refusal}", file=sys.stderr)
        return 1

    candidate = f"in/{args.top}.v"
    with open(os.path.join(args.folder, candidate), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(args.folder, "job.yaml"), "w") as handle:
        handle.write(job_text(args, candidate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
