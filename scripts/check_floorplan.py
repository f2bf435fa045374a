#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# TARGETS
# The tile is a 1.6:1 rectangle that started at 54% utilization; scan, taps and repair may take it to 70%. At the
# top the tiles stand in two mirrored rows around the spine, which is bound by wires, so its cells stay sparse.
TARGETS = {
    "lrn_tile": {
        "aspect": (1.45, 1.75),
        "utilization_pct": (50.0, 70.0),
        "pin_sides": [
            ("S", ["bank_*"]),
            ("N", ["vec_*", "clk"]),
            ("W", ["rst_n", "cfg_enable", "evt_*", "test_mode", "scan_en", "test_rst_n", "scan_in*", "scan_out*"]),
        ],
        "clock_pin": ("clk", "N", 0.05),
        "chains": {"scan": [(0, 3, "*")]},
        "off_chains": ["u_rst.*"],
        "first_stages": [],
        "flow_layers": ["flow/tile/read.tcl"],
    },
    "lrn_top": {
        "die_um": ((420.0, 460.0), (165.0, 185.0)),
        "utilization_pct": (5.0, 25.0),
        "tiles": {"master": "lrn_tile", "count": 8, "channel_um": 10.0, "halo_um": 1.0,
                  "spine_um": (50.0, 60.0), "west_um": 18.0, "east_um": 28.0, "band_um": 4.0},
        "pin_sides": [
            ("E", ["ld_*", "lane_*", "ret_*"]),
            ("W", ["apb_*", "irq", "test_mode", "scan_en", "test_rst_n", "scan_clk", "scan_in*", "scan_out*",
                   "core_clk", "rst_n"]),
        ],
        "spine_pins": ["core_clk", "scan_clk", "rst_n"],
        "chains": {"scan": [(32, 38, "u_core_clk.*"), (39, 39, "u_apb_clk.*")]},
        "off_chains": ["u_core_rst.*", "u_apb_rst.*"],
        "first_stages": ["*_sync.stage1*"],
        "flow_layers": ["flow/top/place.tcl"],
    },
}

ORIENT_OF_ROW = {"south": "N", "north": "FS"}


class Miss(Exception):
    pass


def fail(message):
    raise Miss(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# LEF
def read_lefs(paths):
    masters = {"": {"sites": {}}}
    for path in paths:
        name = None
        pin = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and name is None:
                site = words[1]
            elif words[0] == "SIZE" and name is None and "site" in locals() and site:
                masters[""]["sites"][site] = (float(words[1]), float(words[3]))
                site = None
            elif words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"size": None, "class": None, "outputs": set()}
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
            elif name and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
    for name, master in masters.items():
        if name and master["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return masters


# DEF
def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"DEF has no {section} section")
    body = match.group(1).strip()
    if not body:
        return []
    parts = [" ".join(part.split()) for part in body.split(";")]
    if parts[-1]:
        fail(f"DEF {section}: unparsed text after the last statement: {parts[-1][:80]}")
    for part in parts[:-1]:
        if not part.startswith("- "):
            fail(f"DEF {section}: unparsed statement: {part[:80]}")
    return [part[2:] for part in parts[:-1]]


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    design = {}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        fail(f"{path}: no UNITS line")
    dbu = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not match:
        fail(f"{path}: no rectangular DIEAREA")
    design["die"] = [int(value) / dbu for value in match.groups()]
    design["rows"] = []
    for line in text.splitlines():
        if line.startswith("ROW "):
            words = line.split()
            if len(words) != 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                fail(f"{path}: unparsed ROW line: {line}")
            design["rows"].append((words[2], int(words[7]), int(words[11]) / dbu))

    design["components"] = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"(\S+) (\S+)(?:\s|$)", statement)
        if not match:
            fail(f"{path}: unparsed component: {statement[:80]}")
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            fail(f"{path}: component {clean(name)} is not placed")
        status, x, y, orient = place.groups()
        design["components"][clean(name)] = (master, int(x) / dbu, int(y) / dbu, orient, status)

    design["pins"] = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"(\S+) \+ NET (\S+)", statement)
        if not match:
            fail(f"{path}: unparsed pin: {statement[:80]}")
        name = clean(match.group(1))
        if "+ SPECIAL" in statement:
            layers = re.findall(r"\+ LAYER (\S+)", statement)
            design.setdefault("supply_pin_layers", set()).update(layers)
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not layer or not place:
            fail(f"{path}: pin {name} has no layer or place")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        design["pins"][name] = (layer.group(1), (px + (x0 + x1) / 2) / dbu, (py + (y0 + y1) / 2) / dbu)

    design["nets"] = {}
    for statement in statements(text, "NETS"):
        match = re.match(r"(\S+)((?: \( \S+ \S+ \))*)", statement)
        if not match:
            fail(f"{path}: unparsed net: {statement[:80]}")
        terms = [(clean(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        design["nets"][clean(match.group(1))] = terms

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", section_text(text, "SPECIALNETS")))
    design["signal_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+) ", section_text(text, "NETS")))
    return design


def section_text(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    return match.group(1) if match else ""


# CHAIN FILE
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 8 and words[4] == "length":
            current = int(words[1])
            chains[current] = {"length": int(words[5]), "flops": []}
        elif current is not None and len(words) == 3 and words[0].isdigit() and words[1] in "01":
            if int(words[0]) != len(chains[current]["flops"]):
                fail(f"{path}:{number}: position {words[0]} out of order")
            chains[current]["flops"].append(words[2])
        else:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {index} says length {chain['length']} but lists {len(chain['flops'])}")
    return chains


# CHECKS
def edge_of(design, x, y):
    lx, ly, ux, uy = design["die"]
    distances = {"W": abs(x - lx), "E": abs(ux - x), "S": abs(y - ly), "N": abs(uy - y)}
    side = min(distances, key=distances.get)
    return side if distances[side] < 0.5 else None


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def size_of(masters, master):
    if master not in masters:
        fail(f"no LEF for master {master}")
    return masters[master]["size"]


def check_utilization(design, masters, target, blocks, misses):
    lx, ly, ux, uy = design["die"]
    row_area = 0.0
    for site, sites, step in design["rows"]:
        if site not in masters[""]["sites"]:
            fail(f"no LEF for site {site}")
        row_area += sites * step * masters[""]["sites"][site][1]
    cell_area = 0.0
    for name, (master, *_rest) in design["components"].items():
        if master in blocks:
            continue
        width, height = size_of(masters, master)
        cell_area += width * height
    if row_area <= 0:
        misses.append("no placement rows")
        return
    utilization = 100.0 * cell_area / row_area
    low, high = target
    print(f"utilization {utilization:.1f}% of the rows")
    if not low <= utilization <= high:
        misses.append(f"utilization {utilization:.1f}% outside {low}..{high}%")


def check_pin_sides(design, sides, misses):
    placed = 0
    for side, patterns in sides:
        for name, (layer, x, y) in design["pins"].items():
            if not matches(name, patterns):
                continue
            placed += 1
            found = edge_of(design, x, y)
            if found != side:
                misses.append(f"pin {name} on edge {found}, not {side}")
    if not placed:
        misses.append("no pin matched the pin side targets")


def check_tiles(design, masters, tiles, misses):
    found = sorted((int(re.search(r"(\d+)$", name).group(1)), name, data)
                   for name, data in design["components"].items() if data[0] == tiles["master"])
    if len(found) != tiles["count"]:
        misses.append(f"{len(found)} tiles, not {tiles['count']}")
        return None
    width, height = size_of(masters, tiles["master"])
    lx, ly, ux, uy = design["die"]
    boxes = {}
    for index, name, (master, x, y, orient, status) in found:
        row = "south" if index < tiles["count"] // 2 else "north"
        if orient != ORIENT_OF_ROW[row]:
            misses.append(f"{name} is {orient}, not {ORIENT_OF_ROW[row]} in the {row} row")
        if status not in ("FIXED", "FIRM"):
            misses.append(f"{name} is {status}, not fixed")
        if abs(x * 1000 - round(x * 1000)) > 1e-6 or abs(y * 1000 - round(y * 1000)) > 1e-6:
            misses.append(f"{name} is off the manufacturing grid")
        boxes[index] = (x, y, x + width, y + height)
    half = tiles["count"] // 2
    for row in (range(half), range(half, tiles["count"])):
        row = list(row)
        for left, right in zip(row, row[1:]):
            channel = boxes[right][0] - boxes[left][2]
            if boxes[right][0] <= boxes[left][0]:
                misses.append(f"u_tile{right} is not east of u_tile{left}")
            elif channel > tiles["channel_um"] + 1e-6:
                misses.append(f"channel between u_tile{left} and u_tile{right} is {channel:.2f} um")
    for index in range(half):
        if abs(boxes[index][0] - boxes[index + half][0]) > 1e-6:
            misses.append(f"u_tile{index} and u_tile{index + half} are not in one column")
    spine = min(box[1] for index, box in boxes.items() if index >= half) - \
        max(box[3] for index, box in boxes.items() if index < half)
    west = min(box[0] for box in boxes.values()) - lx
    east = ux - max(box[2] for box in boxes.values())
    south = min(box[1] for box in boxes.values()) - ly
    north = uy - max(box[3] for box in boxes.values())
    print(f"spine {spine:.2f} um, west {west:.2f} um, east {east:.2f} um, bands {south:.2f} and {north:.2f} um")
    low, high = tiles["spine_um"]
    if not low <= spine <= high:
        misses.append(f"spine {spine:.2f} um outside {low}..{high}")
    if west < tiles["west_um"]:
        misses.append(f"west region {west:.2f} um under {tiles['west_um']}")
    if east < tiles["east_um"]:
        misses.append(f"east region {east:.2f} um under {tiles['east_um']}")
    if min(south, north) < tiles["band_um"]:
        misses.append(f"port buffer band {min(south, north):.2f} um under {tiles['band_um']}")

    # Keep-outs: no cell but the row ends' caps within the halo of a tile.
    halo = tiles["halo_um"]
    for name, (master, x, y, orient, status) in design["components"].items():
        if master == tiles["master"]:
            continue
        cell_width, cell_height = size_of(masters, master)
        for index, (bx0, by0, bx1, by1) in boxes.items():
            if x < bx1 + halo - 1e-6 and x + cell_width > bx0 - halo + 1e-6 and \
                    y < by1 + halo - 1e-6 and y + cell_height > by0 - halo + 1e-6:
                misses.append(f"{name} lies within the keep-out of u_tile{index}")
                break

    # Bank pins over their tiles.
    for name, (layer, x, y) in design["pins"].items():
        match = re.match(r"bank(\d+)_", name)
        if not match:
            continue
        index = int(match.group(1))
        side = "S" if index < half else "N"
        if edge_of(design, x, y) != side or not boxes[index][0] <= x <= boxes[index][2]:
            misses.append(f"pin {name} is not on the {side} edge over u_tile{index}")
    return boxes


def source_of(design, drivers, net):
    # The first cell up the net that is no buffer: repair may have put buffers on a long hop.
    for _ in range(64):
        if net is None or net not in drivers:
            return None
        inst, pin = drivers[net]
        if not re.match(r"BUF|HB", design["components"][inst][0]):
            return inst
        net = design["input_net"].get((inst, "A"))
    return None


def clock_branch(design, flop, drivers):
    net = design["flop_clock"].get(flop)
    for _ in range(64):
        if net is None:
            return None
        driver = drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        master = design["components"][inst][0]
        if master.startswith("ICG"):
            net = design["pin_net"].get((inst, "CLK"))
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = design["input_net"].get((inst, "A"))
        else:
            return inst
    return None


def check_chains(design, masters, chains, targets, misses):
    drivers = {}
    design["flop_clock"] = {}
    design["input_net"] = {}
    design["pin_net"] = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            design["pin_net"][(inst, pin)] = net
            master = design["components"].get(inst, (None,))[0]
            if master and pin in masters.get(master, {}).get("outputs", ()):
                drivers[net] = (inst, pin)
            if pin == "CLK":
                design["flop_clock"][inst] = net
            if pin == "A":
                design["input_net"][(inst, "A")] = net
    scan_flops = {name for name, data in design["components"].items() if data[0].startswith("SDFH")}
    seen = {}
    for first, last, branch in targets["chains"]["scan"]:
        lengths = []
        for index in range(first, last + 1):
            if index not in chains:
                misses.append(f"chain {index} missing")
                continue
            flops = chains[index]["flops"]
            lengths.append(len(flops))
            for position, flop in enumerate(flops):
                if flop in seen:
                    misses.append(f"{flop} on chains {seen[flop]} and {index}")
                seen[flop] = index
                if flop not in scan_flops:
                    misses.append(f"chain {index} holds {flop}, which is no placed scan flop")
                    continue
                if branch != "*":
                    driver = clock_branch(design, flop, drivers)
                    if driver is None or not fnmatch.fnmatchcase(driver, branch):
                        misses.append(f"chain {index} holds {flop}, clocked from {driver}, not {branch}")
                if position and source_of(design, drivers, design["pin_net"].get((flop, "SI"))) != flops[position - 1]:
                    misses.append(f"chain {index}: {flop}/SI is not driven by {flops[position - 1]}/QN")
            if flops and matches(flops[-1], targets["first_stages"]):
                misses.append(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 100):
            misses.append(f"chains {first}..{last} are unbalanced: {lengths}")
        print(f"chains {first}..{last}: lengths {lengths}")
    for flop in sorted(scan_flops - set(seen)):
        misses.append(f"scan flop {flop} is on no chain")
    for name in seen:
        if matches(name, targets["off_chains"]):
            misses.append(f"{name} must stay off the chains")


def routing_layer_limits(level):
    with open(f"signoff/{level}.limits.toml", "rb") as handle:
        limits = tomllib.load(handle)
    routing = limits.get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        fail(f"signoff/{level}.limits.toml has no [routing] layers")
    return routing["top_layer"], routing["top_supply_layer"]


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        fail(f"unknown layer {layer}")
    return int(match.group(1))


def check_layers(level, design, targets, misses):
    top_layer, top_supply = routing_layer_limits(level)
    for script in targets["flow_layers"]:
        settings = re.findall(r"^\s*set_routing_layers\b(.*)$", read_text(script), re.M)
        if not settings:
            misses.append(f"{script} sets no routing layers")
        for setting in settings:
            for kind, low, high in re.findall(r"-(signal|clock) (M\d+)-(M\d+)", setting):
                if layer_number(high) != layer_number(top_layer):
                    misses.append(f"{script}: {kind} layers end at {high}, not {top_layer}")
    for name, (layer, x, y) in design["pins"].items():
        if layer_number(layer) > layer_number(top_layer):
            misses.append(f"pin {name} on {layer}, above {top_layer}")
    for layer in design["signal_layers"]:
        if layer_number(layer) > layer_number(top_layer):
            misses.append(f"signal wires on {layer}, above {top_layer}")
    for layer in design["supply_layers"] | design.get("supply_pin_layers", set()):
        if layer_number(layer) > layer_number(top_supply):
            misses.append(f"supply shapes on {layer}, above {top_supply}")


def check_level(level, def_path, chain_path, lef_paths):
    targets = TARGETS[level]
    masters = read_lefs(lef_paths)
    design = read_def(def_path)
    chains = read_chains(chain_path)
    misses = []
    lx, ly, ux, uy = design["die"]
    print(f"{level}: die {ux - lx:.3f} x {uy - ly:.3f} um")

    blocks = {name for name, master in masters.items() if name and master["class"] == "BLOCK"}
    if "aspect" in targets:
        aspect = (ux - lx) / (uy - ly)
        low, high = targets["aspect"]
        if not low <= aspect <= high:
            misses.append(f"aspect {aspect:.2f} outside {low}..{high}")
    if "die_um" in targets:
        (wl, wh), (hl, hh) = targets["die_um"]
        if not (wl <= ux - lx <= wh and hl <= uy - ly <= hh):
            misses.append(f"die {ux - lx:.1f} x {uy - ly:.1f} um outside {wl}..{wh} x {hl}..{hh}")
    check_utilization(design, masters, targets["utilization_pct"], blocks, misses)
    check_pin_sides(design, targets["pin_sides"], misses)

    if "clock_pin" in targets:
        name, side, share = targets["clock_pin"]
        if name not in design["pins"]:
            misses.append(f"no clock pin {name}")
        else:
            layer, x, y = design["pins"][name]
            if abs(x - (lx + ux) / 2) > share * (ux - lx):
                misses.append(f"clock pin {name} at x {x:.2f} um is not at the middle of its edge")
    if "tiles" in targets:
        boxes = check_tiles(design, masters, targets["tiles"], misses)
        if boxes:
            half = targets["tiles"]["count"] // 2
            spine_low = max(box[3] for index, box in boxes.items() if index < half)
            spine_high = min(box[1] for index, box in boxes.items() if index >= half)
            for name in targets["spine_pins"]:
                if name not in design["pins"] or not spine_low <= design["pins"][name][2] <= spine_high:
                    misses.append(f"pin {name} does not enter level with the spine")
    check_chains(design, masters, chains, targets, misses)
    check_layers(level, design, targets, misses)
    return misses


def main():
    parser = argparse.ArgumentParser(description="Checks placed levels against their floorplan and scan targets.")
    parser.add_argument("levels", nargs="+", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", help="placed DEF (one level only)")
    parser.add_argument("--chains", help="chain file (one level only)")
    parser.add_argument("--lef", action="append", help="LEF file; replaces the kit's cells and the tile's abstract")
    args = parser.parse_args()
    if (args.def_path or args.chains) and len(args.levels) != 1:
        parser.error("--def and --chains name the files of one level")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    default_lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    default_lefs = [path for path in default_lefs if "_SRAM_" not in path] + ["build/lrn_tile/lrn_tile.lef"]

    failed = False
    for level in args.levels:
        def_path = args.def_path or f"build/{level}/place.def"
        chain_path = args.chains or f"build/{level}/scan_chains.txt"
        try:
            misses = check_level(level, def_path, chain_path, args.lef or default_lefs)
        except Miss as error:
            misses = [str(error)]
        except (OSError, ValueError, KeyError, IndexError) as error:
            misses = [f"check stopped: {type(error).__name__}: {error}"]
        for miss in misses[:50]:
            print(f"MISS {level}: {miss}")
        if len(misses) > 50:
            print(f"MISS {level}: and {len(misses) - 50} more")
        print(f"{level}: {'FAIL' if misses else 'PASS'}")
        failed = failed or bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
