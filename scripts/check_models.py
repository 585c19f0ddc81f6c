#!/usr/bin/env python3
"""Timing models against flat timing."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

MODES = ("func", "mbist", "shift", "capture")
# Setup is compared at the slow corner and hold at the fast one.
CHECKS = {"ss": "setup", "ff": "hold"}
FIGURES = {
    ("input", "setup"): "setup time",
    ("input", "hold"): "hold time",
    ("output", "setup"): "clock to output, latest",
    ("output", "hold"): "clock to output, earliest",
}
WRAPPER_INSTANCE = "u_model"


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rfdac_top")
    parser.add_argument("--partition", default="rfdac_channel")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--partition-view", required=True, help="the partition's view, with {corner}")
    parser.add_argument("--top-model", nargs=2, action="append", default=[], metavar=("MODE", "PATTERN"),
                        help="the top's model of a mode, with {corner}")
    parser.add_argument("--top-sdc", default="constraints/rfdac_top_{mode}.sdc")
    parser.add_argument("--partition-sdc", default="constraints/rfdac_channel_{mode}.sdc")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "LIBS"), required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    parser.add_argument("--limit", type=float, default=5.0, help="how much looser than flat a model may be, in ps")
    parser.add_argument("--session", required=True, help="command that runs the timing script, with {log}")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    parser.add_argument("--arguments-only", action="store_true",
                        help="write arguments.json for the hand-off's negative check and stop")
    return parser.parse_args()


def write_wrapper(netlist, top, path):
    """A module with the top's ports and the top's model inside."""
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"models: no module {top} in {netlist}")
    body = text[start.end():]
    header = body[:body.index(";")]
    names = [name.strip() for name in header.replace(")", "").split(",") if name.strip()]
    declarations = []
    for line in body[body.index(";") + 1:].splitlines():
        match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if match:
            declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
        elif declarations and line.strip() and not line.strip().startswith("//"):
            break
    if sorted(name for _, _, name in declarations) != sorted(names):
        raise SystemExit(f"models: the ports of {top} in {netlist} were not all read")
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {top} {WRAPPER_INSTANCE} (\n    {connections});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))
    return len(names)


def read_results(path):
    """Rows by scope and pin, reference figures, and any line not understood."""
    results = {"pins": {}, "references": {}, "unparsed": [], "done": False}
    if not path.is_file():
        return results
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "pin" and len(words) == 8:
            scope, name, direction = words[1:4]
            values = [None if word == "-" else float(word) for word in words[4:8]]
            results["pins"][(scope, name)] = {"direction": direction, "setup": values[0], "hold": values[1],
                                              "late": values[2], "early": values[3]}
        elif key == "reference" and len(words) == 5:
            results["references"][words[1]] = (float(words[2]), float(words[3]), words[4])
        elif key in ("session", "partition_constraint", "clock"):
            pass
        elif key == "done":
            results["done"] = True
        else:
            results["unparsed"].append(line)
    return results


def group_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare(model, flat, scopes, corner, limit):
    """Pin rows of one model against flat timing, and the misses."""
    side = CHECKS[corner]
    rows = []
    misses = []
    model_keys = {key for key in model["pins"] if key[0] in scopes}
    flat_keys = {key for key in flat["pins"] if key[0] in scopes}
    for key in sorted(model_keys ^ flat_keys):
        where = "the model" if key in model_keys else "flat timing"
        misses.append(f"{key[0]}/{key[1]} is measured only in {where}")
    for key in sorted(model_keys & flat_keys):
        entry = model["pins"][key]
        direction = entry["direction"]
        model_slack = entry[side]
        flat_slack = flat["pins"][key][side]
        value = entry["late" if side == "setup" else "early"]
        row = {"scope": key[0], "pin": key[1], "group": group_name(key[1]), "direction": direction,
               "check": side, "model_slack": model_slack, "flat_slack": flat_slack, "looser": None,
               "model_value": value, "flat_value": None}
        if (model_slack is None) != (flat_slack is None):
            which = "the model" if model_slack is not None else "flat timing"
            misses.append(f"{key[0]}/{key[1]} has a {side} path only in {which}")
        elif model_slack is not None:
            looser = model_slack - flat_slack
            row["looser"] = looser
            if value is not None:
                sign = -1 if (direction, side) == ("output", "hold") else 1
                row["flat_value"] = value + sign * looser
            if looser > limit:
                misses.append(f"{key[0]}/{key[1]}: {side} slack {model_slack:.1f} ps by the model, "
                              f"{flat_slack:.1f} ps flat, {looser:.1f} ps looser")
        rows.append(row)
    return rows, misses


def group_rows(rows):
    """The loosest pin of each pin group."""
    groups = {}
    for row in rows:
        key = (row["direction"], row["group"])
        entry = groups.setdefault(key, {"pins": 0, "unconstrained": 0, "worst": None})
        entry["pins"] += 1
        if row["looser"] is None:
            entry["unconstrained"] += 1
        elif entry["worst"] is None or row["looser"] > entry["worst"]["looser"]:
            entry["worst"] = row
    return groups


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "arguments.json").write_text(json.dumps(vars(arguments), indent=1) + "\n")
    if arguments.arguments_only:
        print(f"models: wrote {out / 'arguments.json'}")
        return 0
    corners = {name: libs.split() for name, libs in arguments.corner}
    top_models = dict(arguments.top_model)
    unknown = sorted(set(corners) - set(CHECKS))
    if unknown:
        print(f"models: corners {unknown} have no check; use {sorted(CHECKS)}")
        print("models: FAIL")
        return 1

    # Check the inputs
    needed = [arguments.top_netlist, arguments.top_spef, arguments.partition_netlist, arguments.partition_spef]
    for mode in arguments.modes:
        needed += [arguments.top_sdc.format(mode=mode), arguments.partition_sdc.format(mode=mode)]
    for corner, libs in corners.items():
        needed += libs + [arguments.partition_view.format(corner=corner)]
        needed += [pattern.format(corner=corner) for mode, pattern in top_models.items() if mode in arguments.modes]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"models: missing file {path}")
        print("models: FAIL")
        return 1
    wrapper = out / f"{arguments.top}_wrapper.v"
    count = write_wrapper(arguments.top_netlist, arguments.top, wrapper)
    print(f"models: wrapper of the top's model with {count} ports in {wrapper}", flush=True)

    # Run the sessions
    # The views session of a mode and corner finds the reference figures that
    # its flat and model sessions read.
    def run(session, mode, corner):
        folder = out / f"{mode}_{corner}" / session
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.iterdir():
            old.unlink()
        command = [word.replace("{log}", str(folder / "session.log")) for word in shlex.split(arguments.session)]
        environment = dict(os.environ, MODEL_SESSION=session, MODEL_MODE=mode, MODEL_CORNER=corner,
                           MODEL_OUT=str(folder), MODEL_LIBS=" ".join(corners[corner]),
                           MODEL_TOP=arguments.top, MODEL_PARTITION=arguments.partition,
                           MODEL_TOP_NETLIST=arguments.top_netlist, MODEL_TOP_SPEF=arguments.top_spef,
                           MODEL_PARTITION_NETLIST=arguments.partition_netlist,
                           MODEL_PARTITION_SPEF=arguments.partition_spef,
                           MODEL_PARTITION_VIEW=arguments.partition_view.format(corner=corner),
                           MODEL_TOP_MODEL=top_models.get(mode, "").format(corner=corner),
                           MODEL_WRAPPER=str(wrapper), MODEL_WRAPPER_TOP=f"{arguments.top}_wrapper",
                           MODEL_INSTANCE=WRAPPER_INSTANCE,
                           MODEL_REFERENCES=str(out / f"{mode}_{corner}" / "views" / "results.txt"),
                           MODEL_TOP_SDC=arguments.top_sdc.format(mode=mode),
                           MODEL_PARTITION_SDC=arguments.partition_sdc.format(mode=mode))
        print(f"models: {mode} at {corner}: {session} session running", flush=True)
        start = time.monotonic()
        with open(folder / "console.log", "w") as console:
            returncode = subprocess.run(command, env=environment, stdout=console,
                                        stderr=subprocess.STDOUT).returncode
        seconds = time.monotonic() - start
        results = read_results(folder / "results.txt")
        results["seconds"] = seconds
        results["returncode"] = returncode
        if returncode:
            lines = [line for line in (folder / "console.log").read_text().splitlines() if line.strip()]
            results["last"] = " | ".join(lines[-2:])
        print(f"models: {mode} at {corner}: {session} session took {seconds:.0f} s, exit {returncode}", flush=True)
        return (session, mode, corner), results

    sessions = {}
    pending = [(mode, corner) for mode in arguments.modes for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        running = {pool.submit(run, "views", mode, corner) for mode, corner in pending}
        while running:
            done, running = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in done:
                (session, mode, corner), results = future.result()
                sessions[(session, mode, corner)] = results
                if session == "views":
                    running.add(pool.submit(run, "flat", mode, corner))
                    if mode in top_models:
                        running.add(pool.submit(run, "model", mode, corner))

    # Compare every model with flat timing
    misses = []
    tables = []
    all_rows = []
    for mode in arguments.modes:
        for corner in corners:
            flat = sessions[("flat", mode, corner)]
            checks = [("partition view", "views", None)]
            if mode in top_models:
                checks.append(("top model", "model", ["top"]))
            broken = False
            for session in ["views", "flat"] + (["model"] if mode in top_models else []):
                results = sessions[(session, mode, corner)]
                where = f"{mode} at {corner}, {session} session"
                if results["returncode"]:
                    misses.append(f"{where}: exited with {results['returncode']}: {results.get('last', '')}")
                    broken = True
                elif not results["done"]:
                    misses.append(f"{where}: ended before its last step")
                    broken = True
                for line in results["unparsed"]:
                    misses.append(f"{where}: unparsed line: {line}")
                    broken = True
            if broken:
                continue
            partitions = sorted({scope for scope, _ in sessions[("views", mode, corner)]["pins"]})
            for title, session, scopes in checks:
                scopes = scopes or partitions
                rows, found = compare(sessions[(session, mode, corner)], flat, scopes, corner, arguments.limit)
                if not rows:
                    found.append("no pins compared")
                misses += [f"{title}, {mode} at {corner}: {miss}" for miss in found]
                for row in rows:
                    all_rows.append(dict(row, model=title, mode=mode, corner=corner))
                tables.append((title, mode, corner, group_rows(rows), len(found)))
                print(f"models: {title}, {mode} at {corner}: {len(rows)} pins, {len(found)} misses", flush=True)

    # Write the pin rows and the group tables
    with open(out / "pins.csv", "w", newline="") as file:
        fields = ["model", "mode", "corner", "check", "scope", "pin", "direction", "model_slack", "flat_slack",
                  "looser", "model_value", "flat_value"]
        writer = csv.DictWriter(file, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for row in all_rows:
            writer.writerow({key: (f"{value:.2f}" if isinstance(value, float) else value)
                             for key, value in row.items()})
    lines = ["Timing models against flat timing", "=" * 33, "",
             f"Each table gives, for every pin group, the pin that the model makes loosest against flat timing.",
             f"Setup is compared at SS and hold at FF. Looser is the model's slack less the flat slack through",
             f"the pin (a model may be at most {arguments.limit:g} ps looser). The flat figure is the model's figure",
             f"moved by that difference, so that it gives the flat slack. Figures in ps.", ""]
    for title, mode, corner, groups, found in tables:
        heading = f"{title.capitalize()}, {mode} at {corner.upper()}"
        lines += [heading, "-" * len(heading), ""]
        table = []
        for (direction, group), entry in sorted(groups.items()):
            worst = entry["worst"]
            figure_name = FIGURES[(direction, CHECKS[corner])]
            if worst is None:
                table.append([group, direction, str(entry["pins"]), figure_name, "-", "-", "-", "no path"])
                continue
            pin = worst["pin"] if worst["scope"] == "top" else f"{worst['scope']}/{worst['pin']}"
            unconstrained = f", {entry['unconstrained']} without path" if entry["unconstrained"] else ""
            table.append([group, direction, f"{entry['pins']}{unconstrained}", figure_name,
                          figure(worst["model_value"]), figure(worst["flat_value"]), figure(worst["looser"]), pin])
        lines += rst_table(["Group", "Direction", "Pins", "Figure", "Model", "Flat", "Looser", "Loosest pin"], table)
        lines += ["", f"{found} misses.", ""]
    lines += ["Sessions", "--------", ""]
    lines += rst_table(["Mode", "Corner", "Session", "Seconds"],
                       [[mode, corner, session, f"{results['seconds']:.0f}"]
                        for (session, mode, corner), results in sorted(sessions.items(), key=lambda item: item[0][1:])])
    lines += ["", "Misses", "------", ""] + ([f"- {miss}" for miss in misses] or ["None."]) + [""]
    (out / "models.rst").write_text("\n".join(lines))

    for miss in misses[:60]:
        print(f"models: miss: {miss}")
    if len(misses) > 60:
        print(f"models: and {len(misses) - 60} more misses in {out / 'models.rst'}")
    print(f"models: tables in {out / 'models.rst'}, pins in {out / 'pins.csv'}")
    print("models: " + ("PASS" if not misses else f"FAIL, {len(misses)} misses"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
