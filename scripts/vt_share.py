#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
FLAVOURS = ("R", "L", "SL")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")   # fill, decap and tap cells carry no logic
TILE = "lrn_tile"
TILE_COPIES = 8


class CheckError(Exception):
    pass


def read_components(path):
    """Instance and master names of every component of a DEF file."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{path}: cannot read the component '{statement[:80]}'")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components, the header says {section.group(1)}")
    return components


def standard_cells(path, level):
    """Logic cells of one level as (name, base, flavour), and the count of physical cells left out."""
    cells = []
    physical = 0
    tiles = 0
    for name, master in read_components(path):
        if level == "lrn_top" and master == TILE:
            tiles += 1
            continue
        match = CELL.match(master)
        if not match:
            raise CheckError(f"{path}: {name} is a {master}, which is no ASAP7 cell")
        base, flavour = match.groups()
        if base.startswith(PHYSICAL):
            physical += 1
            continue
        cells.append((name, base, flavour))
    if level == "lrn_top" and tiles != TILE_COPIES:
        raise CheckError(f"{path}: {tiles} instances of {TILE}, not {TILE_COPIES}")
    if not cells:
        raise CheckError(f"{path}: no logic cell")
    return cells, physical


def percent(part, whole):
    return 100.0 * part / whole


def finish(verdict, result):
    print(verdict)
    if result:
        with open(result, "w") as handle:
            print(verdict, file=handle)
    return 0 if verdict.split()[1] == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="final DEF of the tile")
    parser.add_argument("--top", help="final DEF of the top, or its placed DEF until it is routed")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    parser.add_argument("--result", help="file for the one-line result")
    arguments = parser.parse_args()

    levels = [("lrn_tile", arguments.tile)]
    if arguments.top:
        levels.append(("lrn_top", arguments.top))
    rows = []
    problems = []
    for level, path in levels:
        try:
            cells, physical = standard_cells(path, level)
        except CheckError as error:
            problems.append(str(error))
            continue
        rows.append((level, path, Counter(flavour for _, _, flavour in cells), physical))

    # SHARES
    print(f"{'level':<16} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}  physical  source")
    shares = []
    for level, path, counts, physical in rows:
        total = sum(counts.values())
        share = percent(counts["SL"], total)
        shares.append((level, share))
        print(f"{level:<16} {total:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {share:>7.1f}"
              f"  {physical:>8}  {path}")
    if len(rows) == 2:
        design = Counter({flavour: TILE_COPIES * rows[0][2][flavour] + rows[1][2][flavour] for flavour in FLAVOURS})
        total = sum(design.values())
        share = percent(design["SL"], total)
        shares.append(("design", share))
        print(f"{'8 tiles and top':<16} {total:>8} {design['R']:>8} {design['L']:>8} {design['SL']:>8} {share:>7.1f}")
    print(f"Fill, decap and tap cells ({', '.join(name + '*' for name in PHYSICAL)}) are left out.")

    # VERDICT
    over = [level for level, share in shares if share > arguments.limit]
    figures = ", ".join(f"{level} {share:.1f} %" for level, share in shares)
    verdict = "FAIL" if over or problems else "PASS"
    return finish(f"vt_share {verdict} SLVT {figures or 'not measured'} (limit {arguments.limit:g} %)"
                  + "".join(f"; {problem}" for problem in problems), arguments.result)


if __name__ == "__main__":
    sys.exit(main())
