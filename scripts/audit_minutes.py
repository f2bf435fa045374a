#!/usr/bin/env python3
"""Minutes of each constraint audit session of sign-off runs, against its time-out.

    audit_minutes.py --config signoff/lrn_top.toml build/signoff/lrn_top-func [RUN ...] [--config ... RUN ...]

Each run folder holds timing/MODE/CORNER/audit.log.cmd, written when the audit session starts, and audit.log,
written until it ends. The minutes are the time between the two files' modification times. The time-out is the
sign-off command's 60 minutes for a timer session times the configuration's patience (its own message reads
'had not finished after 180 minutes' at patience 3). The aim is that the slowest session takes at most two thirds
of its time-out, so that a slower machine still finishes it.

Exit 1 when a run folder has no audit session, when a session did not reach its last line, or when one takes more
than the aim; each is printed.
"""
import datetime
import pathlib
import sys
import tomllib

SESSION_MINUTES = 60
AIM = 2 / 3
FINISHED = "SCRIPT FINISHED"


def patience(config):
    return max(1, int(tomllib.loads(pathlib.Path(config).read_text()).get("patience", 1)))


def clock(seconds):
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%H:%M:%S")


def sessions(run):
    """(mode, corner, start, end, finished) of each audit session in a run folder."""
    found = []
    for command in sorted(pathlib.Path(run).glob("timing/*/*/audit.log.cmd")):
        log = command.with_name("audit.log")
        mode, corner = command.parent.parent.name, command.parent.name
        if not log.is_file():
            found.append((mode, corner, command.stat().st_mtime, None, False))
            continue
        text = log.read_text(errors="replace")
        found.append((mode, corner, command.stat().st_mtime, log.stat().st_mtime, FINISHED in text.splitlines()))
    return found


def main():
    # Each configuration comes before its runs, so the arguments are read in order.
    words = sys.argv[1:]
    if not words or words[0] != "--config":
        sys.exit(f"usage:{__doc__.split(chr(10))[2]}")
    groups = []
    while words:
        if words[0] == "--config":
            if len(words) < 2:
                sys.exit("--config needs a file")
            groups.append((words[1], []))
            words = words[2:]
        else:
            groups[-1][1].append(words[0])
            words = words[1:]

    faults = []
    rows = []
    for config, runs in groups:
        if not runs:
            faults.append(f"{config}: no run folder given")
            continue
        try:
            limit = SESSION_MINUTES * patience(config)
        except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
            faults.append(f"{config}: cannot read its patience: {error}")
            continue
        for run in runs:
            name = pathlib.Path(run).name
            if not pathlib.Path(run).is_dir():
                faults.append(f"{name}: no run folder {run}")
                continue
            found = sessions(run)
            if not found:
                faults.append(f"{name}: no audit session under {run}/timing")
            for mode, corner, start, end, finished in found:
                if end is None:
                    faults.append(f"{name} {mode} {corner}: the session has no log")
                    continue
                minutes = (end - start) / 60
                share = minutes / limit
                rows.append((name, mode, corner, clock(start), clock(end), minutes, limit, share, finished))
                if not finished:
                    faults.append(f"{name} {mode} {corner}: did not finish ({minutes:.0f} of {limit} minutes)")
                elif share > AIM:
                    faults.append(f"{name} {mode} {corner}: {minutes:.0f} minutes, {share:.0%} of its {limit}-minute"
                                  " time-out, over the aim of two thirds")

    print(f"{'run':<16} {'mode':<8} {'corner':<6} {'start':<8} {'end':<8} {'minutes':>7} {'time-out':>8} {'share':>5}")
    for name, mode, corner, start, end, minutes, limit, share, finished in rows:
        note = "" if finished else "  did not finish"
        print(f"{name:<16} {mode:<8} {corner:<6} {start:<8} {end:<8} {minutes:7.0f} {limit:8d} {share:5.0%}{note}")
    for fault in faults:
        print(f"fail: {fault}")
    if faults or not rows:
        print("AUDIT MINUTES FAIL")
        return 1
    slowest = max(rows, key=lambda row: row[7])
    print(f"AUDIT MINUTES PASS: slowest {slowest[0]} {slowest[1]}, {slowest[5]:.0f} minutes, {slowest[7]:.0%} of its"
          f" {slowest[6]}-minute time-out (aim at most 67%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
