#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("lrn_tile", "lrn_top")
MODES = ("func", "shift", "capture")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
RC_CORNERS = ("SS", "TT", "FF")
BUDGET_RECORD = re.compile(r"^# budgets count from a mean register arrival of (-?[0-9.]+) ps$", re.M)
# SDC lines that name a file. A pin's name holds a slash too, so a path must begin with one (or with ~, . or ..) or
# end in a file's extension.
FILE_COMMAND = re.compile(r"(?:^|[\[;{])[ \t]*(source|read_sdc|open|load|exec|file)(?=[ \t\]]|$)", re.M)
FILE_PATH = re.compile(r"(?:^|[ \t{\"'=\[(])((?:~|\.{1,2})?/[\w.+-]+(?:/[\w.+-]+)*"
                       r"|[\w.+-]+(?:/[\w.+-]+)+\.(?:tcl|sdc|lib|gz|spef|db|odb|def|lef|v|sv|json|toml|txt))", re.M)
FILE_NAME = re.compile(r"(?:^|[ \t{\"'=\[(])([\w+-]+\.(?:tcl|sdc|spef|lib|db|odb|def|lef|json|toml))"
                       r"(?=[ \t}\"'\]);]|$)", re.M)
CHUNK = 1 << 22


class HandoffError(Exception):
    pass


def handed_sdcs(folder, level):
    """The SDC of each mode and corner that a level hands off."""
    return [folder / f"{level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]


def handed_name(level, name):
    """Views go to the level's folder, IR maps to ir_maps beside them."""
    return name if name.startswith("ir_maps/") else f"{level}/{name}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def copy_with_digest(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(CHUNK), b""):
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


# SIGN-OFF RUNS

class Run:
    def __init__(self, folder):
        self.folder = folder
        self.name = folder.name
        report = folder / "report.json"
        if not report.is_file():
            raise HandoffError(f"{report}: missing; the hand-off needs the finished sign-off run {self.name}")
        try:
            data = json.loads(report.read_text())
            self.verdict = data["verdict"]
            self.inputs = data["inputs"]
            self.checks = data["checks"]
        except (ValueError, KeyError, TypeError) as error:
            raise HandoffError(f"{report}: cannot read the run's verdict, inputs and checks ({error})")
        self.report = report

    def failed(self):
        return [name for name, check in self.checks.items() if check.get("status") not in ("pass", "n/a")]

    def judged(self, names, *keys):
        """'name pass' for each check, or the share of its items whose name holds every key."""
        parts = []
        for name in names:
            check = self.checks.get(name)
            if check is None:
                parts.append(f"{name} not run")
                continue
            if not keys:
                parts.append(f"{name} {check.get('status')}")
                continue
            items = [item for item in check.get("items", []) if set(keys) <= set(item["name"].split("/"))]
            passed = sum(item["status"] == "pass" for item in items)
            if items:
                parts.append(f"{name} {passed} of {len(items)} items of {'/'.join(keys)} pass")
            else:
                parts.append(f"{name} has no item of {'/'.join(keys)}")
        return f"{self.name}: " + ", ".join(parts)


# OWN CHECKS
# A result older than the file that it judged is marked, because it may have judged an earlier version.

def own_result(label, result, pattern, judged_file):
    if not result.is_file():
        return f"{label}: no result ({result})"
    match = re.search(pattern, result.read_text(errors="replace"), re.M)
    verdict = match.group(1) if match else "no verdict line"
    stale = " (result older than the file)" if result.stat().st_mtime < judged_file.stat().st_mtime else ""
    return f"{label} {verdict}{stale}"


def netlist_checks(args, level, netlist):
    checks = args.checks
    found = [own_result("check-flat", checks / "flat_timing.result", r"^flat_timing (PASS|FAIL)", netlist),
             own_result("check-reset-x", checks / "reset_x.result", r"^reset_x (PASS|FAIL)", netlist)]
    return found + chain_sim_checks(args, level, netlist)


def chain_sim_checks(args, level, judged_file):
    logs = ("odd.log", "even.log") if level == "lrn_tile" else ("sim.log",)
    return [own_result(f"chain-sim-{level.split('_')[1]} {log.split('.')[0]}", args.chain_sim / level / log,
                       rf"^CHAIN SIM {level} (PASS|FAIL)$", judged_file) for log in logs]


# HAND-OFF PLAN
# Each view: level, name, [(source, hand-off name)], judged by, and the signed-off digests it must equal as
# [(build path, run)].

def plan_views(args, runs):
    tile_run, top_run = runs["lrn_tile-func"], runs["lrn_top-func"]
    tile, top = Path("build/lrn_tile"), Path("build/lrn_top")
    views = []

    # TILE
    views.append(("lrn_tile", "GDS", [(tile / "lrn_tile.gds", "lrn_tile.gds")],
                  [tile_run.judged(["drc", "lvs"]), top_run.judged(["drc", "lvs"]) + " (merged into the top)"],
                  [(tile / "lrn_tile.gds", tile_run), (tile / "lrn_tile.gds", top_run)]))
    views.append(("lrn_tile", "LEF", [(tile / "lrn_tile.lef", "lrn_tile.lef")],
                  [top_run.judged(["macros", "placement", "routing"]) + " (the top's abstract of the tile)"],
                  [(tile / "lrn_tile.lef", top_run)]))
    for corner, rc in CORNERS.items():
        lib = tile / "views" / f"lrn_tile_{corner}.lib"
        views.append(("lrn_tile", f"Liberty {corner}", [(lib, lib.name)],
                      [top_run.judged(["slack", "electrical"], rc) + " (the top timed with this view)"],
                      [(lib, top_run)]))
    netlist = tile / "lrn_tile.v"
    views.append(("lrn_tile", "netlist", [(netlist, netlist.name)],
                  [tile_run.judged(["equiv", "rtl"]) + " (on the same layout's DEF)"]
                  + netlist_checks(args, "lrn_tile", netlist),
                  [(tile / "finish.def", tile_run)]))
    committed = [Path("constraints") / f"lrn_tile_{mode}.sdc" for mode in MODES]
    views.append(("lrn_tile", "SDC, each mode and corner",
                  [(path, path.name) for path in handed_sdcs(args.tile_sdc, "lrn_tile")],
                  ["written by flow/tile/sdc.tcl from the final database and the router's SPEF, a session for "
                   "each mode and corner; no check reads them",
                   "read from constraints/lrn_tile_MODE.sdc with lrn_tile_ports.sdc, without the ports' driving cell"]
                  + [tile_run.judged(["sdc", "constrained", "slack"], mode) + f" on {path}"
                     for mode, path in zip(MODES, committed)]
                  + [tile_run.judged(["exceptions"]) + " on all three"],
                  [(tile / "finish.def", tile_run)] + [(path, tile_run) for path in committed]))

    # TOP
    views.append(("lrn_top", "GDS", [(top / "lrn_top.gds", "lrn_top.gds")],
                  [top_run.judged(["drc", "lvs", "levels"])],
                  [(top / "lrn_top.gds", top_run)]))
    views.append(("lrn_top", "LEF", [(top / "lrn_top.lef", "lrn_top.lef")],
                  ["no check reads it; written with the netlist from the final database, whose DEF "
                   f"{top_run.name} judged"],
                  [(top / "finish.def", top_run)]))
    for mode in MODES:
        for corner, rc in CORNERS.items():
            stem = f"lrn_top_{mode}_{corner}"
            views.append(("lrn_top", f"Liberty and SDC {mode} {corner}",
                          [(args.top_views / f"{stem}.lib", f"{stem}.lib"),
                           (args.top_views / f"{stem}.sdc", f"{stem}.sdc")],
                          ["written by flow/top/views.tcl from the final database; no check reads them",
                           top_run.judged(["slack", "electrical"], mode, rc) + " on the same layout",
                           top_run.judged(["sdc", "constrained", "exceptions"], mode)
                           + f" on constraints/lrn_top_{mode}.sdc"],
                          [(top / "finish.def", top_run), (Path("constraints") / f"lrn_top_{mode}.sdc", top_run)]))
    netlist = top / "lrn_top.v"
    views.append(("lrn_top", "netlist", [(netlist, netlist.name)],
                  [top_run.judged(["equiv", "rtl"]) + " (on the same layout's DEF)"]
                  + netlist_checks(args, "lrn_top", netlist),
                  [(top / "finish.def", top_run)]))
    return views


def plan_parasitics(level, run):
    """One SPEF for every RC corner where the run's extractions are the same file, else one for each."""
    sources = [run.folder / "parasitics" / f"{rc}.spef" for rc in RC_CORNERS]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise HandoffError(f"{', '.join(missing)}: missing from the sign-off run {run.name}")
    digests = [sha256(path) for path in sources]
    if len(set(digests)) == 1:
        files = [(sources[0], f"{level}.spef")]
    else:
        files = [(path, f"{level}_{rc}.spef") for path, rc in zip(sources, RC_CORNERS)]
    return files, dict(zip(RC_CORNERS, digests))


def wire_capacitance_pf(path):
    total = 0.0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("*D_NET"):
                words = line.split()
                try:
                    total += float(words[2])
                except (IndexError, ValueError):
                    raise HandoffError(f"{path}:{number}: unparsed *D_NET line")
    return total


# CHECKS BEFORE COPYING

def maker(path):
    parts = Path(path).parts
    if parts[:2] == ("build", "handoff"):
        return " (made by make handoff-chains)"
    if parts[:2] == ("build", "signoff"):
        return " (made by make signoff)"
    if len(parts) > 2 and parts[0] == "build" and parts[1] in LEVELS:
        target = "tile" if parts[1] == "lrn_tile" else "top"
        if parts[2] != "views":
            return f" (made by make {target})"
        if target == "tile" and Path(path).suffix == ".sdc":
            return " (made by make tile-sdc)"
        return f" (made by make {target}-views)"
    return ""


def require(paths):
    missing = [path for path in paths if not Path(path).is_file()]
    if missing:
        raise HandoffError("missing files:\n" + "\n".join(f"  {path}{maker(path)}" for path in missing))


def compare_signed(views, digests):
    """Rows of (build path, run, digest now, digest in the run); a row that differs fails the hand-off."""
    rows = []
    for _, _, _, _, signed in views:
        for path, run in signed:
            if any(row[0] == path and row[1] == run.name for row in rows):
                continue
            if str(path) not in run.inputs:
                raise HandoffError(f"{run.report}: lists no input {path}, so {run.name} did not judge it")
            if path not in digests:
                digests[path] = sha256(path)
            now = digests[path]
            rows.append((path, run.name, now, run.inputs[str(path)]))
    changed = [f"  {path}: {now} now, {then} in {name}" for path, name, now, then in rows if now != then]
    if changed:
        raise HandoffError("files differ from the ones the sign-off runs judged:\n" + "\n".join(changed))
    return rows


def check_budgets(views):
    for level, _, files, _, _ in views:
        for source, _ in files:
            if level != "lrn_top" or source.suffix != ".sdc":
                continue
            for value in BUDGET_RECORD.findall(source.read_text(errors="replace")):
                if float(value) == 0:
                    raise HandoffError(f"{source}: its port budgets count from a register arrival of 0 ps, "
                                       "which the session that wrote it could not measure")


def file_references(path):
    """Lines of the SDC that read or name a file; comments are searched for paths only."""
    content = Path(path).read_text(errors="replace")
    if not any(pattern.search(content) for pattern in (FILE_COMMAND, FILE_PATH, FILE_NAME)):
        return []
    found = []
    for number, line in enumerate(content.splitlines(), start=1):
        text = line.strip()
        patterns = (FILE_PATH,) if text.startswith("#") else (FILE_COMMAND, FILE_PATH, FILE_NAME)
        names = [match.group(1) for pattern in patterns for match in pattern.finditer(text)]
        if names:
            found.append((number, ", ".join(dict.fromkeys(names)), text))
    return found


def check_standalone(paths):
    """A handed-off SDC must time its level with the hand-off's files alone. A missing SDC is left to require."""
    refused = []
    for path in paths:
        if path.is_file():
            refused += [f"  {path}:{number}: {name} names a file outside the hand-off ({text[:80]})"
                        for number, name, text in file_references(path)]
    if refused:
        shown = refused[:10] + ([f"  and {len(refused) - 10} more"] if len(refused) > 10 else [])
        raise HandoffError("SDCs that do not stand alone:\n" + "\n".join(shown))


def unexpected_files(out, planned):
    extra = []
    for folder in [out / level for level in LEVELS] + [out / "ir_maps"]:
        if folder.is_dir():
            extra += [path for path in folder.rglob("*") if path.is_file() and path not in planned]
    if extra:
        raise HandoffError("files in the hand-off that this run did not place; remove them:\n"
                           + "\n".join(f"  {path}" for path in sorted(extra)))


# GIT

def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the git commit ({error})")
    changed = sum(not line.startswith("??") for line in status)
    untracked = len(status) - changed
    if not status:
        return commit, "clean"
    return commit, f"dirty: {changed} tracked files changed, {untracked} untracked"


# MANIFEST

def write_manifest(path, commit, tree, runs, views, signed, parasitics, files):
    lines = ["Hand-off of lrn_top with its tile lrn_tile", "",
             f"Commit   {commit}",
             f"Tree     {tree}",
             "Written  by scripts/handoff.py (make handoff)", "",
             "SIGN-OFF RUNS"]
    for run in runs.values():
        failed = ", ".join(run.failed()) or "none"
        lines.append(f"  {run.name:<16}{run.verdict:<9}failed checks: {failed}")

    lines += ["", "SIGNED-OFF INPUTS",
              "Each file below, or the layout that a view was written from, has the digest that the run recorded.",
              f"  {'file':<44}{'run':<16}sha256 now / sha256 in the run"]
    for source, name, now, then in signed:
        lines.append(f"  {str(source):<44}{name:<16}{now}")
        lines.append(f"  {'':<44}{'':<16}{then}")

    lines += ["", "PARASITICS"]
    for level, (run, digests, flow_spef, flow_pf, signoff_pf, handed) in parasitics.items():
        same = len(set(digests.values())) == 1
        lines.append(f"  {level}: sign-off run {run.name} extracted "
                     + ("one file for SS, TT and FF" if same else "different files for SS, TT and FF")
                     + f", handed off as {', '.join(handed)}.")
        for rc, digest in digests.items():
            lines.append(f"    {rc}  {digest}")
        lines.append(f"    wire capacitance {signoff_pf:.2f} pF, against {flow_pf:.2f} pF in the router's "
                     f"{flow_spef} ({(flow_pf / signoff_pf - 1) * 100:+.1f} %)")
    lines += ["  The kit has one set of extraction rules, so the sign-off extraction serves every RC corner. It is",
              "  the one that sign-off timed and judged complete, so it is handed off. The router's extraction, from",
              "  which the flow's timing views were written, is not handed off."]

    lines += ["", "VIEWS"]
    for level, view, view_files, judged, _ in views:
        lines.append(f"  {level} {view}")
        names = ", ".join(handed_name(level, name) for _, name in view_files)
        lines += textwrap.wrap(names, 110, initial_indent="    files      ", subsequent_indent=" " * 15)
        for number, text in enumerate(judged):
            lines.append(f"    {'judged by' if number == 0 else '':<11}{text}")

    lines += ["", "FILES", f"  {'bytes':>12}  {'sha256':<64}  file"]
    for name, size, digest in sorted(files):
        lines.append(f"  {size:>12}  {digest}  {name}")
    path.write_text("\n".join(lines) + "\n")


# COLLECTION

def main():
    parser = argparse.ArgumentParser(description="Collects both levels' hand-off views and writes the manifest")
    parser.add_argument("--out", type=Path, default=Path("build/handoff"))
    parser.add_argument("--top-views", type=Path, default=Path("build/lrn_top/views"))
    parser.add_argument("--tile-sdc", type=Path, default=Path("build/lrn_tile/views"),
                        help="folder of the tile's SDCs written by make tile-sdc")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="folder of the sign-off runs")
    parser.add_argument("--chains", type=Path, help="folder with LEVEL/LEVEL.chains; default --out")
    parser.add_argument("--ir-maps", type=Path, default=Path("build/ir_maps"))
    parser.add_argument("--checks", type=Path, default=Path("build/checks"))
    parser.add_argument("--chain-sim", type=Path, default=Path("build/chain_sim"))
    args = parser.parse_args()
    chains = args.chains or args.out

    try:
        commit, tree = git_state()
        # The SDCs need no sign-off run, so they are read first.
        check_standalone(handed_sdcs(args.tile_sdc, "lrn_tile") + handed_sdcs(args.top_views, "lrn_top"))
        runs = {name: Run(args.signoff / name)
                for name in ("lrn_tile-func", "lrn_tile-shift", "lrn_top-func", "lrn_top-shift")}
        views = plan_views(args, runs)
        sources = [source for view in views for source, _ in view[2]]
        require(sources + [chains / level / f"{level}.chains" for level in LEVELS])

        # PARASITICS
        parasitics = {}
        for level in LEVELS:
            run = runs[f"{level}-func"]
            spef_files, digests = plan_parasitics(level, run)
            flow_spef = Path("build") / level / f"{level}.spef"
            require([flow_spef])
            parasitics[level] = (run, digests, flow_spef, wire_capacitance_pf(flow_spef),
                                 wire_capacitance_pf(spef_files[0][0]), [name for _, name in spef_files])
            views.append((level, "SPEF, every RC corner", spef_files,
                          [run.judged(["parasitics", "slack"])], [(Path("build") / level / "finish.def", run)]))

        # CHAINS AND IR MAPS
        for level in LEVELS:
            chain_file = chains / level / f"{level}.chains"
            views.append((level, "chain definitions", [(chain_file, chain_file.name)],
                          [f"handoff-chains held it against {level}.v as it was written"]
                          + chain_sim_checks(args, level, chain_file), []))
        if not args.ir_maps.is_dir():
            raise HandoffError(f"{args.ir_maps}: missing (made by make ir-maps)")
        maps = sorted(path for path in args.ir_maps.iterdir() if path.is_file())
        for level in LEVELS:
            level_maps = [path for path in maps if path.name.startswith(f"{level}_")]
            if not level_maps:
                raise HandoffError(f"{args.ir_maps}: no map of {level} (made by make ir-maps)")
            views.append((level, "IR maps", [(path, f"ir_maps/{path.name}") for path in level_maps],
                          [runs[f"{level}-{workload}"].judged(["ir"]) for workload in ("func", "shift")], []))
        others = [path for path in maps if not any(path.name.startswith(f"{level}_") for level in LEVELS)]
        if others:
            views.append(("both levels", "IR map summary", [(path, f"ir_maps/{path.name}") for path in others],
                          ["written by scripts/ir_maps.py with the maps"], []))

        digests = {}
        signed = compare_signed(views, digests)
        check_budgets(views)

        # COPY
        targets = [(source, args.out / handed_name(level, name))
                   for level, _, view_files, _, _ in views for source, name in view_files]
        unexpected_files(args.out, {target for _, target in targets})
        placed = {}
        for source, target in targets:
            if target.exists() and target.resolve() == source.resolve():
                placed[target] = digests.get(source) or sha256(source)
            else:
                placed[target] = copy_with_digest(source, target)

        files = [(str(path.relative_to(args.out)), path.stat().st_size, digest) for path, digest in placed.items()]
        write_manifest(args.out / "MANIFEST.txt", commit, tree, runs, views, signed, parasitics, files)
    except (HandoffError, OSError) as error:
        print(f"handoff: {error}", file=sys.stderr)
        return 1
    except (KeyError, TypeError) as error:
        print(f"handoff: a sign-off report has an item of unexpected form ({error!r})", file=sys.stderr)
        return 1

    for run in runs.values():
        if run.verdict != "PASS":
            print(f"handoff: note that {run.name} ended {run.verdict} (failed: {', '.join(run.failed())})")
    print(f"handoff: {len(files)} files and their manifest in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
