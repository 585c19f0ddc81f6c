#!/usr/bin/env python3
"""Plain hand-off constraints against the project's own."""

import argparse
import math
import os
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--views", required=True, type=Path, help="the hand-off folder")
parser.add_argument("--constraints", default="constraints", type=Path)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True,
                    help="a corner and its cell Liberty files")
parser.add_argument("--lefs", required=True, help="the kit's LEF files")
parser.add_argument("--openroad", required=True, help="command that runs a Tcl script")
parser.add_argument("--limit-ps", type=float, default=1.0)
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

TOP = "rfdac_top"
PARTITION = "rfdac_channel"


def session(mode, corner, libs, side):
    """Time the routed top under one file, and return its table or the failure."""
    folder = args.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    if side == "plain":
        sdc = args.views / f"{TOP}_{mode}_{corner}.sdc"
    else:
        sdc = args.constraints / f"{TOP}_{mode}.sdc"
    if not sdc.is_file():
        return None, f"missing file {sdc}"
    table = folder / f"{side}.txt"
    log = folder / f"{side}.log"
    environment = {
        "CHECK_SDC": str(sdc),
        "CHECK_HELPER": "1" if side == "project" else "0",
        "CHECK_TABLE": str(table),
        "CHECK_LEFS": f"{args.lefs} {args.views / PARTITION / (PARTITION + '.lef')}",
        "CHECK_LIBS": f"{libs} {args.views / PARTITION / f'{PARTITION}_{corner}.lib'}",
        "CHECK_NETLIST": str(args.views / f"{TOP}.v"),
        "CHECK_SPEF": str(args.views / f"{TOP}.spef"),
    }
    sys.stdout.write(f"check_handoff_sdc: {mode} {corner}: timing the {side} file {sdc}\n")
    sys.stdout.flush()
    command = shlex.split(args.openroad) + ["scripts/check_handoff_sdc.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        return None, f"the {side} session failed with exit code {result.returncode} (log {log})"
    return read_table(table, log)


def read_table(table, log):
    """Ports with their direction and setup and hold slack in ps."""
    if not table.is_file():
        return None, f"no table {table} (log {log})"
    lines = table.read_text().splitlines()
    ports = {}
    for line in lines[:-1]:
        fields = line.split()
        if len(fields) != 4:
            return None, f"unparsed line '{line}' in {table}"
        name, direction, setup, hold = fields
        try:
            ports[name] = (direction, number(setup), number(hold))
        except ValueError:
            return None, f"unparsed slack in '{line}' in {table}"
    if not lines or lines[-1] != f"end {len(ports)} ports":
        return None, f"{table} is cut off"
    if not ports:
        return None, f"{table} has no ports"
    return ports, None


def number(text):
    return text if text == "CONST" else math.inf if text == "INF" else float(text)


def compare(project, plain):
    """Mismatch lines and the largest setup and hold differences."""
    mismatches = []
    largest = {"setup": (0.0, ""), "hold": (0.0, "")}
    timed = {"setup": 0, "hold": 0}
    for name in sorted(set(project) | set(plain)):
        if name not in plain or name not in project:
            mismatches.append(f"{name} is in one session only")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            mine, theirs = plain[name][index], project[name][index]
            untimed = [value == "CONST" or math.isinf(value) for value in (mine, theirs)]
            if all(untimed) and mine == theirs:
                continue
            if any(untimed):
                mismatches.append(f"{name} {check}: project {theirs}, plain {mine}: timed in one session only")
                continue
            timed[check] += 1
            difference = abs(mine - theirs)
            if difference > largest[check][0]:
                largest[check] = (difference, name)
            if difference > args.limit_ps:
                mismatches.append(f"{name} {check}: project {theirs:.3f} ps, plain {mine:.3f} ps, "
                                  f"{difference:.3f} ps apart")
    return mismatches, largest, timed


corners = dict(args.corner)
cases = [(mode, corner) for corner in corners for mode in args.modes]
args.out.mkdir(parents=True, exist_ok=True)

# Run both sessions of every case
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    runs = {(mode, corner, side): pool.submit(session, mode, corner, corners[corner], side)
            for mode, corner in cases for side in ("project", "plain")}
    results = {key: run.result() for key, run in runs.items()}

# Compare them port by port
outcomes = []
for mode, corner in cases:
    (project, project_failure), (plain, plain_failure) = results[(mode, corner, "project")], results[(mode, corner, "plain")]
    failures = [failure for failure in (project_failure, plain_failure) if failure]
    if failures:
        outcomes.append((mode, corner, failures, None, None, 0))
        continue
    mismatches, largest, timed = compare(project, plain)
    outcomes.append((mode, corner, mismatches, largest, timed, len(project)))

# Report each mode and corner
rows = ["mode corner ports timed_setup timed_hold largest_setup_ps largest_hold_ps verdict"]
failed = 0
for mode, corner, mismatches, largest, timed, ports in outcomes:
    for line in mismatches[:20]:
        print(f"check_handoff_sdc: MISMATCH {mode} {corner}: {line}")
    if len(mismatches) > 20:
        print(f"check_handoff_sdc: MISMATCH {mode} {corner}: {len(mismatches) - 20} more")
    verdict = "FAIL" if mismatches else "PASS"
    failed += bool(mismatches)
    if largest is None:
        rows.append(f"{mode} {corner} - - - - - {verdict}")
        continue
    rows.append(f"{mode} {corner} {ports} {timed['setup']} {timed['hold']} "
                f"{largest['setup'][0]:.3f} {largest['hold'][0]:.3f} {verdict}")
    print(f"check_handoff_sdc: {mode} {corner}: {ports} ports, {timed['setup']} with setup and {timed['hold']} "
          f"with hold paths, largest difference {largest['setup'][0]:.3f} ps setup ({largest['setup'][1] or '-'}), "
          f"{largest['hold'][0]:.3f} ps hold ({largest['hold'][1] or '-'})", flush=True)
(args.out / "results.txt").write_text("\n".join(rows) + "\n")

if failed:
    print(f"check_handoff_sdc: FAIL, {failed} of {len(outcomes)} files differ from the project's by more than "
          f"{args.limit_ps:g} ps or could not be compared")
    sys.exit(1)
print(f"check_handoff_sdc: PASS, all {len(outcomes)} files within {args.limit_ps:g} ps of the project's at every port")
