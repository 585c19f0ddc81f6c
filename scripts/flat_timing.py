#!/usr/bin/env python3
"""Flat timing across the hierarchy."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "mbist", "shift", "capture")
CLASSES = ("internal", "to_top", "from_top", "top", "between")
CLASS_TITLES = {
    "internal": "inside a partition",
    "to_top": "partition to top",
    "from_top": "top to partition",
    "top": "top internal",
    "between": "partition to partition",
}
# The specification's port-register clock window, from the mean arrival
WINDOW_PS = 30.0
ROUTE_LINE = re.compile(r"^report: routed at (\S+) \((\w+) mode\): setup WNS (-?[0-9.]+) ps, hold WNS (-?[0-9.]+) ps")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rfdac_top")
    parser.add_argument("--partition", default="rfdac_channel")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--top-log", required=True, help="the routed top's log, for its own slack figures")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--partition-log", required=True, help="the routed partition's log")
    parser.add_argument("--top-sdc", default="constraints/rfdac_top_{mode}.sdc")
    parser.add_argument("--partition-sdc", default="constraints/rfdac_channel_{mode}.sdc")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True,
                        help="a corner and its Liberty files, one session each")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--session", required=True,
                        help="command that runs the timing script, with {log} for the session's log")
    parser.add_argument("--out", default="build/flat_timing")
    return parser.parse_args()


def route_figures(path):
    """Setup and hold WNS by (mode, scene) from a routed level's log."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = ROUTE_LINE.match(line)
        if match:
            scene, mode, setup, hold = match.groups()
            figures[(mode, scene)] = {"setup": float(setup), "hold": float(hold)}
    return figures


def read_results(path):
    results = {"annotation": {}, "slack": {}, "window_partition": {}, "constraints": [], "done": False}
    if not path.is_file():
        return results
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "annotation":
            results["annotation"][words[1]] = tuple(int(word) for word in words[2:5])
        elif key == "slack":
            side, name, wns, failing, start, end = words[1:7]
            results["slack"][(side, name)] = {
                "wns": None if wns == "none" else float(wns),
                "failing": int(failing), "start": start, "end": end}
        elif key == "unconstrained":
            results["unconstrained"] = int(words[1])
        elif key == "partitions":
            results["partitions"] = words[1:]
        elif key == "window_partition":
            results["window_partition"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
        elif key == "window":
            results["window"] = {
                "count": int(words[1]), "mean": float(words[2]), "min": float(words[3]), "max": float(words[4]),
                "worst": float(words[5]), "register": words[6], "all_count": int(words[7]),
                "all_mean": float(words[8]), "all_worst": float(words[9])}
        elif key == "partition_constraint":
            results["constraints"].append(line.split(" ", 1)[1])
        elif key == "scan_enable":
            figures = dict(zip(words[4::2], words[5::2]))
            results["scan_enable"] = line.split(" ", 1)[1]
            try:
                results["scan_enable_worst"] = min(float(value) for name, value in figures.items()
                                                   if name.endswith(("_setup", "_hold")))
            except ValueError:
                results["scan_enable_worst"] = None
        elif key == "done":
            results["done"] = True
    return results


def class_slack(results, side, name):
    """Worst slack, failing endpoints and worst path of a class; internal joins the partitions."""
    if name != "internal":
        return results["slack"].get((side, name))
    entries = [entry for (entry_side, entry_name), entry in results["slack"].items()
               if entry_side == side and entry_name.startswith("internal:") and entry["wns"] is not None]
    if not entries:
        return None
    worst = min(entries, key=lambda entry: entry["wns"])
    return dict(worst, failing=sum(entry["failing"] for entry in entries))


def cell(entry):
    if entry is None:
        return "missing"
    if entry["wns"] is None:
        return "none"
    return f"{entry['wns']:.1f} ({entry['failing']})"


def judge(results, mode, corner):
    misses = []
    where = f"{mode} at {corner}"
    if not results["done"]:
        return [f"{where}: the session ended before its last step"]
    for scope, (annotated, loaded, partial) in results["annotation"].items():
        if annotated <= 0 or loaded or partial:
            misses.append(f"{where}: parasitics of {scope} annotate too few nets: {annotated} drivers annotated, "
                          f"{loaded} loaded drivers without parasitics, {partial} partly annotated")
    if "unconstrained" not in results:
        misses.append(f"{where}: no unconstrained-endpoint count")
    elif results["unconstrained"]:
        misses.append(f"{where}: {results['unconstrained']} unconstrained endpoints (unconstrained.txt)")
    for side in ("setup", "hold"):
        worst_all = results["slack"].get((side, "all"))
        if worst_all is None or worst_all["wns"] is None:
            misses.append(f"{where}: no {side} paths at all")
            continue
        class_worst = []
        for name in CLASSES:
            entry = class_slack(results, side, name)
            if entry is None and name != "between":
                misses.append(f"{where}: no {side} figure for paths {CLASS_TITLES[name]}")
                continue
            if entry is None or entry["wns"] is None:
                continue
            class_worst.append(entry["wns"])
            if entry["wns"] < 0:
                misses.append(f"{where}: {side} {entry['wns']:.1f} ps on paths {CLASS_TITLES[name]}, "
                              f"{entry['failing']} failing endpoints, worst {entry['start']} to {entry['end']}")
        if class_worst and abs(min(class_worst) - worst_all["wns"]) > 0.01:
            misses.append(f"{where}: {side} WNS {worst_all['wns']:.2f} ps lies on a path outside the classes, "
                          f"{worst_all['start']} to {worst_all['end']}")
    window = results.get("window")
    partitions = results.get("partitions", [])
    if window is None or len(results["window_partition"]) != len(partitions) or not partitions:
        misses.append(f"{where}: the clock window was not measured in every partition")
    elif abs(window["worst"]) > WINDOW_PS:
        misses.append(f"{where}: code register {window['register']} is {window['worst']:+.1f} ps from the mean "
                      f"of the {window['count']} code registers, beyond {WINDOW_PS:.0f} ps")
    if mode == "capture" and results.get("scan_enable_worst") is None:
        misses.append(f"{where}: the scan enable tree was not timed")
    return misses


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    corners = {name: libs.split() for name, libs in arguments.corner}
    needed = [arguments.top_netlist, arguments.top_spef, arguments.top_log, arguments.partition_netlist,
              arguments.partition_spef, arguments.partition_log]
    for mode in arguments.modes:
        needed += [arguments.top_sdc.format(mode=mode), arguments.partition_sdc.format(mode=mode)]
    for libs in corners.values():
        needed += libs
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"flat timing: missing file {path}")
        print("flat timing: FAIL")
        return 1
    if any(not libs for libs in corners.values()):
        print("flat timing: a corner has no Liberty files")
        print("flat timing: FAIL")
        return 1
    partition_alone = route_figures(arguments.partition_log)
    top_alone = route_figures(arguments.top_log)
    for path, figures in ((arguments.partition_log, partition_alone), (arguments.top_log, top_alone)):
        if not figures:
            print(f"flat timing: no routed slack figures in {path}")
            print("flat timing: FAIL")
            return 1

    # Run one session a mode and corner
    sessions = []
    misses = []
    for mode in arguments.modes:
        for corner, libs in corners.items():
            folder = out / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            for old in folder.iterdir():
                old.unlink()
            command = [word.replace("{log}", str(folder / "session.log"))
                       for word in shlex.split(arguments.session)]
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder),
                               FLAT_LIBS=" ".join(libs), FLAT_TOP=arguments.top, FLAT_PARTITION=arguments.partition,
                               FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_TOP_SPEF=arguments.top_spef,
                               FLAT_PARTITION_NETLIST=arguments.partition_netlist,
                               FLAT_PARTITION_SPEF=arguments.partition_spef,
                               FLAT_TOP_SDC=arguments.top_sdc.format(mode=mode),
                               FLAT_PARTITION_SDC=arguments.partition_sdc.format(mode=mode))
            print(f"flat timing: {mode} at {corner}: running", flush=True)
            start = time.monotonic()
            with open(folder / "console.log", "w") as console:
                returncode = subprocess.run(command, env=environment, stdout=console, stderr=subprocess.STDOUT).returncode
            seconds = time.monotonic() - start
            results = read_results(folder / "results.txt")
            session_misses = judge(results, mode, corner)
            if returncode:
                last = [line for line in (folder / "console.log").read_text().splitlines() if line.strip()][-2:]
                session_misses.insert(0, f"{mode} at {corner}: the session exited with {returncode}: "
                                      + " | ".join(last))
            misses += session_misses
            sessions.append((mode, corner, seconds, results))
            print(f"flat timing: {mode} at {corner}: {seconds:.0f} s, "
                  + ("pass" if not session_misses else f"{len(session_misses)} misses"), flush=True)

    # Write the summary
    lines = [f"Flat timing of {arguments.top} with its {arguments.partition} copies",
             "",
             "Worst slack in ps by path class, with the failing endpoints in brackets, and the WNS",
             "of each level alone from its routed log (partition alone; top by the partition's views).",
             "Classes: " + "; ".join(f"{name} {title}" for name, title in CLASS_TITLES.items()) + ".",
             ""]
    header = f"{'mode':8} {'corner':6} {'check':6}" + "".join(f" {name:>14}" for name in CLASSES) \
        + f" {'alone':>8} {'top log':>8}"
    lines.append(header)
    table_start = len(lines) - 1
    for mode, corner, seconds, results in sessions:
        scene = corner if mode == "func" else f"{mode}_{corner}"
        for side in ("setup", "hold"):
            row = f"{mode:8} {corner:6} {side:6}"
            row += "".join(f" {cell(class_slack(results, side, name)):>14}" for name in CLASSES)
            for figures in (partition_alone, top_alone):
                figure = figures.get((mode, scene), {}).get(side)
                row += f" {figure:>8.1f}" if figure is not None else f" {'-':>8}"
            lines.append(row)
    lines += ["", "Worst path of each class", ""]
    for mode, corner, seconds, results in sessions:
        for side in ("setup", "hold"):
            for name in CLASSES:
                entry = class_slack(results, side, name)
                if entry and entry["wns"] is not None:
                    lines.append(f"{mode} {corner} {side} {name}: {entry['wns']:.1f} ps, "
                                 f"{entry['start']} to {entry['end']}")
    lines += ["", "Worst slack inside each partition", ""]
    for mode, corner, seconds, results in sessions:
        for side in ("setup", "hold"):
            figures = [f"{name.split(':')[1]} {entry['wns']:.1f}" for (entry_side, name), entry
                       in results["slack"].items()
                       if entry_side == side and name.startswith("internal:") and entry["wns"] is not None]
            lines.append(f"{mode} {corner} {side}: " + (", ".join(figures) or "none"))
    lines += ["", f"Clock window at the code output registers (limit {WINDOW_PS:.0f} ps from their mean)", "",
              f"{'mode':8} {'corner':6} {'registers':>9} {'mean':>8} {'min':>8} {'max':>8} {'farthest':>9}"
              f" {'all-register mean':>18} {'farthest from it':>17}"]
    for mode, corner, seconds, results in sessions:
        window = results.get("window")
        if window:
            lines.append(f"{mode:8} {corner:6} {window['count']:>9} {window['mean']:>8.1f} {window['min']:>8.1f} "
                         f"{window['max']:>8.1f} {window['worst']:>+9.1f} {window['all_mean']:>18.1f} "
                         f"{window['all_worst']:>+17.1f}")
        else:
            lines.append(f"{mode:8} {corner:6} not measured")
    lines += ["", "Scan enable in capture (worst slack at the scan flops, the clock gates and the tree's slew, ps)", ""]
    for mode, corner, seconds, results in sessions:
        if mode == "capture":
            lines.append(results.get("scan_enable", f"capture {corner} not measured"))
    lines += ["", "Drivers annotated by each parasitics file", ""]
    for mode, corner, seconds, results in sessions:
        counts = ", ".join(f"{scope} {annotated}" for scope, (annotated, loaded, partial)
                           in results["annotation"].items())
        lines.append(f"{mode} {corner}: {counts or 'none read'}")
    lines += ["", "Partition constraints applied to every copy", ""]
    for mode, corner, seconds, results in sessions:
        for constraint in results["constraints"]:
            lines.append(f"{mode} {corner}: {constraint}")
    lines += ["", "Other constraint warnings, listed in each session's check_setup.txt and not judged here", ""]
    for mode, corner, seconds, results in sessions:
        report = out / f"{mode}_{corner}" / "check_setup.txt"
        warnings = [line.strip() for line in report.read_text().splitlines()
                    if line.strip() and not line[0].isspace()] if report.is_file() else ["not run"]
        lines.append(f"{mode} {corner}: " + (" ".join(warnings) or "none"))
    lines += ["", "Sessions", ""]
    for mode, corner, seconds, results in sessions:
        lines.append(f"{mode} {corner}: {seconds:.1f} s")
    lines += ["", "Misses", ""] + (misses or ["none"])
    summary = "\n".join(lines) + "\n"
    (out / "summary.txt").write_text(summary)

    # Print the short summary
    print()
    print("\n".join(lines[table_start:table_start + 1 + 2 * len(sessions)]))
    print()
    for mode, corner, seconds, results in sessions:
        window = results.get("window")
        if window:
            print(f"flat timing: {mode} at {corner}: {window['count']} code registers, mean {window['mean']:.1f} ps, "
                  f"farthest {window['worst']:+.1f} ps")
    for miss in misses:
        print(f"flat timing: miss: {miss}")
    print(f"flat timing: reports in {out}")
    print("flat timing: " + ("PASS" if not misses else f"FAIL, {len(misses)} misses"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
