#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from vt_share import TILE_COPIES, CheckError, finish, percent, standard_cells

# The router's hold repair names each buffer it inserts hold<N>.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFERS = ("BUF", "HB")


def read_sizes(paths):
    """Area in square microns of every macro of the cell LEFs."""
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: macro {name} has no SIZE")
            sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise CheckError(f"no macro in {' '.join(paths)}")
    return sizes


def measure(path, level, sizes):
    """Cell area, hold buffer area and hold buffer masters of one level."""
    cells, _ = standard_cells(path, level)
    area = 0.0
    hold_area = 0.0
    masters = Counter()
    for name, base, flavour in cells:
        master = f"{base}_ASAP7_75t_{flavour}"
        if master not in sizes:
            raise CheckError(f"{path}: {master} of {name} is in no cell LEF")
        area += sizes[master]
        if HOLD_NAME.match(name):
            if not base.startswith(BUFFERS):
                raise CheckError(f"{path}: {name} is a {master}, so hold<N> does not name hold buffers alone")
            hold_area += sizes[master]
            masters[master] += 1
    if not masters:
        raise CheckError(f"{path}: no cell named hold<N>, so hold buffers cannot be told from others"
                         " (hold repair has not run, or names its cells otherwise)")
    return area, hold_area, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="final DEF of the tile")
    parser.add_argument("--top", help="final DEF of the top")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--limit", type=float, required=True, help="hold buffer share of cell area to stay under, percent")
    parser.add_argument("--result", help="file for the one-line result")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
    except CheckError as error:
        return finish(f"hold_area FAIL {error}", arguments.result)
    levels = [("lrn_tile", arguments.tile)]
    if arguments.top:
        levels.append(("lrn_top", arguments.top))
    rows = []
    problems = []
    for level, path in levels:
        try:
            rows.append((level, path, *measure(path, level, sizes)))
        except CheckError as error:
            problems.append(str(error))

    # SHARES
    print(f"{'level':<16} {'cell um2':>10} {'hold um2':>10} {'hold %':>7} {'buffers':>8}  source")
    shares = []
    for level, path, area, hold_area, masters in rows:
        share = percent(hold_area, area)
        shares.append((level, share))
        print(f"{level:<16} {area:>10.1f} {hold_area:>10.1f} {share:>7.2f} {sum(masters.values()):>8}  {path}")
    if len(rows) == 2:
        area = TILE_COPIES * rows[0][2] + rows[1][2]
        hold_area = TILE_COPIES * rows[0][3] + rows[1][3]
        share = percent(hold_area, area)
        shares.append(("design", share))
        print(f"{'8 tiles and top':<16} {area:>10.1f} {hold_area:>10.1f} {share:>7.2f}")
    for level, _, _, _, masters in rows:
        print(f"{level} hold buffers: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print("Cell area counts every standard cell but fill, decap and tap cells, at its LEF size.")

    # VERDICT
    over = [level for level, share in shares if share >= arguments.limit]
    figures = ", ".join(f"{level} {share:.2f} %" for level, share in shares)
    verdict = "FAIL" if over or problems else "PASS"
    return finish(f"hold_area {verdict} hold buffers {figures or 'not measured'} of cell area"
                  f" (limit under {arguments.limit:g} %)" + "".join(f"; {problem}" for problem in problems),
                  arguments.result)


if __name__ == "__main__":
    sys.exit(main())
