#!/usr/bin/env python3
import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

SUPPLY_V = 0.70
POWER_SCALE = 1.25   # the IR limit is stated at 1.25 times each workload's power
BLOCK_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
RUN_NAME = re.compile(r"^(\w+)-(\w+)$")
ROUNDING_V = 2e-6    # the solver writes voltages to 1 uV


class MapError(Exception):
    pass


# RUN FOLDER

def run_file(run, relative):
    path = run / relative
    if not path.is_file():
        raise MapError(f"{path}: missing, so {run} is not a finished sign-off run")
    return path


def read_def(path, macro_sizes):
    """Die box and the placed boxes of the macros, in um."""
    units = None
    die = None
    macros = []
    in_components = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if not points or units is None:
                    raise MapError(f"{path}:{number}: cannot read the die area")
                xs = [int(x) / units for x, _ in points]
                ys = [int(y) / units for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
                if not macro_sizes:
                    break
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-" and len(words) > 2 and words[2] in macro_sizes:
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not match:
                    raise MapError(f"{path}:{number}: cannot read the placement of {words[1]}")
                width, height = macro_sizes[words[2]]
                if match.group(3) not in ("N", "S", "FN", "FS"):
                    width, height = height, width
                x, y = int(match.group(1)) / units, int(match.group(2)) / units
                macros.append((words[1], (x, y, x + width, y + height)))
    if die is None:
        raise MapError(f"{path}: no DIEAREA")
    return die, macros


def read_macro_sizes(run):
    """Outline of each hardened block, from the abstract that the run wrote into a folder named after it."""
    sizes = {}
    for lef in sorted(run.glob("macros/*/signoff_view.lef")):
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M)
        if not match:
            raise MapError(f"{lef}: no SIZE")
        sizes[lef.parent.name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_nodes(path, rail, die, macro_names):
    """Drop at every instance node at the run's own power, in V, with the worst node and the macros' nodes."""
    nodes = []
    macro_nodes = []
    worst = None
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\r\n")
        if header != HEADER:
            raise MapError(f"{path}:1: header '{header[:80]}' is not the solver's voltage file header")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise MapError(f"{path}:{number}: the last line has no end, so the file is cut short")
            fields = line.rstrip("\r\n").rsplit(",", 5)
            try:
                name, _, _, x, y, volts = fields
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise MapError(f"{path}:{number}: cannot parse '{line.strip()[:80]}' as instance, terminal, "
                               "layer, x, y, voltage")
            drop = SUPPLY_V - volts if rail == "VDD" else volts
            if not -ROUNDING_V <= drop <= SUPPLY_V:
                raise MapError(f"{path}:{number}: {volts} V on {rail} is outside 0 to {SUPPLY_V} V")
            if not (die[0] - 1e-3 <= x <= die[2] + 1e-3 and die[1] - 1e-3 <= y <= die[3] + 1e-3):
                raise MapError(f"{path}:{number}: node ({x}, {y}) lies outside the die")
            drop = max(drop, 0.0)
            nodes.append((x, y, drop))
            if name in macro_names:
                macro_nodes.append((x, y, drop))
            if worst is None or drop > worst[3]:
                worst = (name, x, y, drop)
    if not nodes:
        raise MapError(f"{path}: no nodes")
    return nodes, worst, macro_nodes


# GRID

def bin_nodes(nodes, die, bin_um):
    columns = max(1, math.ceil((die[2] - die[0]) / bin_um - 1e-9))
    rows = max(1, math.ceil((die[3] - die[1]) / bin_um - 1e-9))
    count = [0] * (columns * rows)
    total = [0.0] * (columns * rows)
    worst = [0.0] * (columns * rows)
    for x, y, drop in nodes:
        column = min(columns - 1, int((x - die[0]) / bin_um))
        row = min(rows - 1, int((y - die[1]) / bin_um))
        index = row * columns + column
        count[index] += 1
        total[index] += drop
        if drop > worst[index]:
            worst[index] = drop
    return columns, rows, count, total, worst


def write_grid(path, title, die, bin_um, grid):
    columns, rows, count, total, worst = grid
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("x_um,y_um,nodes,worst_drop_mv,mean_drop_mv\n")
        for row in range(rows):
            for column in range(columns):
                index = row * columns + column
                if count[index]:
                    x = die[0] + (column + 0.5) * bin_um
                    y = die[1] + (row + 0.5) * bin_um
                    handle.write(f"{x:.3f},{y:.3f},{count[index]},{worst[index] * POWER_SCALE * 1e3:.4f},"
                                 f"{total[index] / count[index] * POWER_SCALE * 1e3:.4f}\n")


# PICTURE

# Glyphs of 5 x 7 pixels, top row first, and two rows more below the line for descenders.
GLYPHS = {
    " ": ".....|.....|.....|.....|.....|.....|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####",
    "3": "####.|....#|....#|.###.|....#|....#|####.",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.",
    "5": "#####|#....|####.|....#|....#|#...#|.###.",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..",
    ".": ".....|.....|.....|.....|.....|.##..|.##..",
    ",": ".....|.....|.....|.....|.##..|..#..|.#...",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...",
    "%": "##...|##..#|...#.|..#..|.#...|#..##|...##",
    "-": ".....|.....|.....|#####|.....|.....|.....",
    "_": ".....|.....|.....|.....|.....|.....|#####",
    ":": ".....|.##..|.##..|.....|.##..|.##..|.....",
    "/": ".....|....#|...#.|..#..|.#...|#....|.....",
    "=": ".....|.....|#####|.....|#####|.....|.....",
    "+": ".....|..#..|..#..|#####|..#..|..#..|.....",
    "A": ".###.|#...#|#...#|#####|#...#|#...#|#...#",
    "B": "####.|#...#|#...#|####.|#...#|#...#|####.",
    "C": ".###.|#...#|#....|#....|#....|#...#|.###.",
    "D": "###..|#..#.|#...#|#...#|#...#|#..#.|###..",
    "E": "#####|#....|#....|####.|#....|#....|#####",
    "F": "#####|#....|#....|####.|#....|#....|#....",
    "G": ".###.|#...#|#....|#.###|#...#|#...#|.####",
    "H": "#...#|#...#|#...#|#####|#...#|#...#|#...#",
    "I": ".###.|..#..|..#..|..#..|..#..|..#..|.###.",
    "J": "..###|...#.|...#.|...#.|...#.|#..#.|.##..",
    "K": "#...#|#..#.|#.#..|##...|#.#..|#..#.|#...#",
    "L": "#....|#....|#....|#....|#....|#....|#####",
    "M": "#...#|##.##|#.#.#|#.#.#|#...#|#...#|#...#",
    "N": "#...#|#...#|##..#|#.#.#|#..##|#...#|#...#",
    "O": ".###.|#...#|#...#|#...#|#...#|#...#|.###.",
    "P": "####.|#...#|#...#|####.|#....|#....|#....",
    "Q": ".###.|#...#|#...#|#...#|#.#.#|#..#.|.##.#",
    "R": "####.|#...#|#...#|####.|#.#..|#..#.|#...#",
    "S": ".####|#....|#....|.###.|....#|....#|####.",
    "T": "#####|..#..|..#..|..#..|..#..|..#..|..#..",
    "U": "#...#|#...#|#...#|#...#|#...#|#...#|.###.",
    "V": "#...#|#...#|#...#|#...#|#...#|.#.#.|..#..",
    "W": "#...#|#...#|#...#|#.#.#|#.#.#|#.#.#|.#.#.",
    "X": "#...#|#...#|.#.#.|..#..|.#.#.|#...#|#...#",
    "Y": "#...#|#...#|.#.#.|..#..|..#..|..#..|..#..",
    "Z": "#####|....#|...#.|..#..|.#...|#....|#####",
    "a": ".....|.....|.###.|....#|.####|#...#|.####",
    "b": "#....|#....|#.##.|##..#|#...#|#...#|####.",
    "c": ".....|.....|.###.|#....|#....|#...#|.###.",
    "d": "....#|....#|.##.#|#..##|#...#|#...#|.####",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.",
    "f": "..##.|.#..#|.#...|###..|.#...|.#...|.#...",
    "g": ".....|.....|.####|#...#|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|#.##.|##..#|#...#|#...#|#...#",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#...#|#...#",
    "n": ".....|.....|#.##.|##..#|#...#|#...#|#...#",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.",
    "p": ".....|.....|####.|#...#|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....",
    "s": ".....|.....|.###.|#....|.###.|....#|####.",
    "t": ".#...|.#...|###..|.#...|.#...|.#..#|..##.",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..",
    "w": ".....|.....|#...#|#...#|#.#.#|#.#.#|.#.#.",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#",
    "y": ".....|.....|#...#|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####",
}

COLOURS = 128
WHITE, BLACK, GREY = COLOURS, COLOURS + 1, COLOURS + 2
# Low drop is dark blue, the worst red.
RAMP = ((0.00, (46, 20, 116)), (0.25, (38, 98, 196)), (0.50, (32, 172, 158)), (0.75, (206, 206, 56)),
        (1.00, (212, 48, 32)))


def palette():
    entries = []
    for step in range(COLOURS):
        level = step / (COLOURS - 1)
        for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
            if level <= high:
                part = (level - low) / (high - low)
                entries.append(tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb)))
                break
    entries += [(255, 255, 255), (0, 0, 0), (208, 208, 208)]
    return entries


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray([WHITE]) * (width * height)

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def box(self, left, top, right, bottom, colour):
        for x in range(left, right + 1):
            self.set(x, top, colour)
            self.set(x, bottom, colour)
        for y in range(top, bottom + 1):
            self.set(left, y, colour)
            self.set(right, y, colour)

    def text(self, x, y, string, scale=2, colour=BLACK):
        for character in string:
            rows = GLYPHS[character].split("|")
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        for dy in range(scale):
                            for dx in range(scale):
                                self.set(x + column * scale + dx, y + row * scale + dy, colour)
            x += 6 * scale

    @staticmethod
    def text_width(string, scale=2):
        return len(string) * 6 * scale - scale

    def write_png(self, path, notes):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width:(y + 1) * self.width])
                        for y in range(self.height))
        plte = b"".join(bytes(rgb) for rgb in palette())
        text = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in notes)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            handle.write(chunk(b"PLTE", plte))
            handle.write(text)
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def nice_step(span):
    """Smallest of 1, 2, 2.5 and 5 times a power of ten that is at least span."""
    if span <= 0:
        return 1.0
    power = 10 ** math.floor(math.log10(span))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= span * (1 - 1e-9):
            return factor * power


def label(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def draw_map(path, title, die, macros, macro_nodes, grid, bin_um, worst, mean_mv, run_name):
    width = 600
    margin = 12
    map_width = width - 2 * margin
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    map_height = round(map_width * die_height / die_width)
    map_top = 36
    mv_text_top = map_top + map_height + 14
    bar_top = mv_text_top + 20
    pct_text_top = bar_top + 22
    figures_top = pct_text_top + 30
    canvas = Canvas(width, figures_top + 44)
    canvas.text(margin, 10, title)

    # COLOUR SCALE
    worst_mv = worst[3] * POWER_SCALE * 1e3
    step_mv = nice_step(worst_mv / 5)
    top_mv = max(step_mv, math.ceil(worst_mv / step_mv - 1e-9) * step_mv)
    columns, rows, count, _, worst_bins = grid
    for py in range(map_height):
        y = die[3] - (py + 0.5) / map_height * die_height
        row = min(rows - 1, int((y - die[1]) / bin_um))
        for px in range(map_width):
            x = die[0] + (px + 0.5) / map_width * die_width
            index = row * columns + min(columns - 1, int((x - die[0]) / bin_um))
            if count[index]:
                level = worst_bins[index] * POWER_SCALE * 1e3 / top_mv
                colour = min(COLOURS - 1, int(level * COLOURS))
            else:
                colour = GREY
            canvas.pixels[(map_top + py) * width + margin + px] = colour

    def to_pixel(x, y):
        return (margin + round((x - die[0]) / die_width * (map_width - 1)),
                map_top + round((die[3] - y) / die_height * (map_height - 1)))

    # OUTLINES AND WORST NODE
    for _, (left, bottom, right, top) in macros:
        x0, y0 = to_pixel(left, top)
        x1, y1 = to_pixel(right, bottom)
        canvas.box(x0, y0, x1, y1, BLACK)
    canvas.box(margin - 1, map_top - 1, margin + map_width, map_top + map_height, BLACK)

    # A macro's current enters the grid at one node, which is drawn large.
    for x, y, drop in macro_nodes:
        mx, my = to_pixel(x, y)
        colour = min(COLOURS - 1, int(drop * POWER_SCALE * 1e3 / top_mv * COLOURS))
        for dy in range(-5, 6):
            for dx in range(-5, 6):
                if dx * dx + dy * dy <= 30:
                    canvas.set(mx + dx, my + dy, colour if dx * dx + dy * dy <= 16 else BLACK)

    cx, cy = to_pixel(worst[1], worst[2])
    for angle in range(360):
        for radius, colour in ((7, BLACK), (6, WHITE), (8, WHITE)):
            canvas.set(cx + round(radius * math.cos(math.radians(angle))),
                       cy + round(radius * math.sin(math.radians(angle))), colour)
    for arm in range(9, 14):
        for dx, dy in ((arm, 0), (-arm, 0), (0, arm), (0, -arm)):
            canvas.set(cx + dx, cy + dy, BLACK)

    # SCALE BAR
    # Millivolts are marked above the bar and the share of the supply below it.
    bar_left, bar_right = margin, width - margin - 40
    bar_width = bar_right - bar_left
    for px in range(bar_width):
        colour = min(COLOURS - 1, int(px / bar_width * COLOURS))
        for py in range(16):
            canvas.set(bar_left + px, bar_top + py, colour)
    canvas.box(bar_left - 1, bar_top - 1, bar_right, bar_top + 16, BLACK)
    top_pct = top_mv / (SUPPLY_V * 1e3) * 100
    step_pct = nice_step(top_pct / 5)
    axes = ((mv_text_top, bar_top - 5, "mV", step_mv, top_mv), (pct_text_top, bar_top + 17, "%", step_pct, top_pct))
    for text_top, tick_top, unit, step, end in axes:
        for tick in range(int(end / step + 1e-9) + 1):
            value = tick * step
            x = bar_left + round(value / end * bar_width)
            for dy in range(4):
                canvas.set(x, tick_top + dy, BLACK)
            string = label(value)
            left = min(max(x - canvas.text_width(string) // 2, 0), bar_right - canvas.text_width(string))
            canvas.text(left, text_top, string)
        canvas.text(bar_right + 8, text_top, unit)

    # FIGURES
    worst_pct = worst_mv / (SUPPLY_V * 1e3) * 100
    mean_pct = mean_mv / (SUPPLY_V * 1e3) * 100
    lines = (f"worst {worst_mv:.2f} mV {worst_pct:.3f}% ({worst[1]:.1f}, {worst[2]:.1f})",
             f"mean {mean_mv:.2f} mV {mean_pct:.3f}%, run {run_name}")
    for number, line in enumerate(lines):
        canvas.text(margin, figures_top + number * 20, line)
    canvas.write_png(path, (("Title", title), ("Software", "scripts/ir_maps.py"),
                            ("Source", f"build/signoff/{run_name}")))


# MAPS

def make_maps(run, out):
    match = RUN_NAME.match(run.name)
    if not run.is_dir():
        raise MapError(f"{run}: missing; run the sign-off of that level and workload first")
    if not match:
        raise MapError(f"{run}: the folder name is not LEVEL-WORKLOAD")
    level, workload = match.groups()
    run_file(run, "report.json")
    macro_sizes = read_macro_sizes(run)
    die, macros = read_def(run_file(run, "layout/final.def"), macro_sizes)
    die_width = die[2] - die[0]
    bin_um = 1.0 if die_width < 200 else 2.0   # about 90 columns on the tile and 220 on the top
    results = []
    for rail in RAILS:
        source = run_file(run, f"ir/{rail}.voltage.csv")
        nodes, worst, macro_nodes = read_nodes(source, rail, die, {name for name, _ in macros})
        mean_mv = sum(drop for _, _, drop in nodes) / len(nodes) * POWER_SCALE * 1e3
        stem = f"{level}_{workload}_{rail}"
        title = f"{level} {workload} {rail} static drop, {POWER_SCALE}x power"
        grid = bin_nodes(nodes, die, bin_um)
        write_grid(out / f"{stem}.csv", f"{level} {workload} {rail}: static drop in each {bin_um:g} um bin at "
                   f"{POWER_SCALE} times the power of {source}", die, bin_um, grid)
        draw_map(out / f"{stem}.png", title, die, macros, macro_nodes, grid, bin_um, worst, mean_mv, run.name)
        worst_mv = worst[3] * POWER_SCALE * 1e3
        result = {"level": level, "workload": workload, "rail": rail, "run": run.name,
                  "worst_mv": worst_mv, "worst_pct": worst_mv / (SUPPLY_V * 1e3) * 100,
                  "x": worst[1], "y": worst[2], "instance": worst[0], "mean_mv": mean_mv,
                  "mean_pct": mean_mv / (SUPPLY_V * 1e3) * 100, "own_mv": worst[3] * 1e3}
        summary = (f"map      {level} {workload} {rail}\n"
                   f"run      {run}\n"
                   f"power    {POWER_SCALE} times the run's, drop scaled from its static solution\n"
                   f"nodes    {len(nodes)} instance nodes, bins of {bin_um:g} um, supply {SUPPLY_V:.2f} V\n"
                   f"worst    {worst_mv:.3f} mV ({result['worst_pct']:.3f} %) at x {worst[1]:.3f} um, "
                   f"y {worst[2]:.3f} um ({worst[0]})\n"
                   f"mean     {mean_mv:.3f} mV ({result['mean_pct']:.3f} %)\n"
                   f"own      {worst[3] * 1e3:.3f} mV worst at the run's own power\n")
        (out / f"{stem}.txt").write_text(summary)
        print(f"ir_maps: {stem} worst {worst_mv:.3f} mV ({result['worst_pct']:.3f} %) "
              f"at ({worst[1]:.3f}, {worst[2]:.3f}) um, mean {mean_mv:.3f} mV")
        results.append(result)
    return results


def write_summary(path, results):
    lines = [f"Static drop at {POWER_SCALE} times each workload's power, supply {SUPPLY_V:.2f} V",
             "",
             f"{'map':<22}{'worst mV':>10}{'worst %':>9}{'x um':>10}{'y um':>10}{'mean mV':>9}  run"]
    for result in results:
        name = f"{result['level']} {result['workload']} {result['rail']}"
        lines.append(f"{name:<22}{result['worst_mv']:>10.3f}{result['worst_pct']:>9.3f}{result['x']:>10.3f}"
                     f"{result['y']:>10.3f}{result['mean_mv']:>9.3f}  {result['run']}")
    by_key = {(r["level"], r["workload"], r["rail"]): r for r in results}
    stacks = []
    for workload in sorted({r["workload"] for r in results}):
        for rail in RAILS:
            tile = by_key.get(("lrn_tile", workload, rail))
            top = by_key.get(("lrn_top", workload, rail))
            if tile and top:
                total = tile["worst_pct"] + top["worst_pct"]
                stacks.append(f"{workload:<6}{rail:<5}{tile['worst_pct']:.3f} + {top['worst_pct']:.3f} = "
                              f"{total:.3f} % of {BLOCK_LIMIT_PCT:g} %")
    if stacks:
        lines += ["", "Tile and top worst drops added, against the block's limit"] + stacks
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop maps from sign-off run folders")
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off run folders named LEVEL-WORKLOAD")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    results = []
    try:
        for run in args.runs:
            results += make_maps(run, args.out)
    except (MapError, OSError) as error:
        print(f"ir_maps: {error}", file=sys.stderr)
        return 1
    write_summary(args.out / "summary.txt", results)
    print((args.out / "summary.txt").read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
