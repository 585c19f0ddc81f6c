#!/usr/bin/env python3
"""Four-state reset simulation of both levels."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
import cell_models  # noqa: E402

VERDICT = re.compile(r"^fourstate: (output|state) (\S+): (.*): (PASS|FAIL)$")

results = []


def report(name, passed, text=""):
    results.append(passed)
    print(f"fourstate: {'PASS' if passed else 'FAIL'} {name}{': ' + text if text else ''}", flush=True)


def design_files(level, overrides, used):
    """Return the RTL files of a level, with any file replaced by its override."""
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        files = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
    for original, copy in overrides.items():
        if original in files:
            files[files.index(original)] = copy
            used.add(original)
            print(f"fourstate: {level}: {os.path.relpath(original, ROOT)} replaced by {copy}", flush=True)
    return files


def simulate(run, out, files, top, netlist):
    """Run one bench and judge each watched signal from its report."""
    command = os.environ.get("SIMULATE")
    if not command:
        report(f"{run} run", False, "no simulator given (SIMULATE)")
        return
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    log_name = os.path.join(out, "sim.log")
    print(f"fourstate: {run}: simulating, log in {log_name}", flush=True)
    start = time.time()
    verdicts = []
    finished = False
    with open(log_name, "w") as log:
        # Leave out the internal probes, whose names only the RTL has
        environment = dict(os.environ, SIM_DEFINES="FOURSTATE_NETLIST" if netlist else "")
        process = subprocess.Popen(shlex.split(command) + [file_list, top], env=environment,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            verdict = VERDICT.match(line.strip())
            if verdict:
                verdicts.append(verdict.groups())
            elif line.startswith("fourstate:"):
                finished = finished or line.startswith("fourstate: checked until")
                print(f"fourstate: {run}: {line[10:].strip()}", flush=True)
        status = process.wait()
    print(f"fourstate: {run}: simulator ended with status {status} after {time.time() - start:.1f} s", flush=True)
    if status != 0:
        report(f"{run} run", False, f"simulator status {status}")
    if not finished or not verdicts:
        report(f"{run} run", False, "the bench did not reach its report")
    for kind, name, text, verdict in verdicts:
        report(f"{run} {kind} {name}", verdict == "PASS", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel-netlist", help="the partition's netlist, for a netlist run")
    parser.add_argument("--top-netlist", help="the top's netlist, for a netlist run with the partition's")
    parser.add_argument("--override", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the RTL file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    overrides = {}
    for entry in arguments.override:
        original, _, copy = entry.partition("=")
        overrides[os.path.join(ROOT, original)] = os.path.abspath(copy)

    runs = [("rfdac_channel rtl", "rfdac_channel", None),
            ("rfdac_top rtl", "rfdac_top", None)]
    if not arguments.channel_netlist:
        print("fourstate: no netlist given, so the RTL runs alone", flush=True)
    if arguments.channel_netlist:
        runs.append(("rfdac_channel netlist", "rfdac_channel", [arguments.channel_netlist]))
        if arguments.top_netlist:
            runs.append(("rfdac_top netlist", "rfdac_top", [arguments.top_netlist, arguments.channel_netlist]))

    used = set()
    for run, level, netlists in runs:
        start = time.time()
        out = os.path.join(arguments.out, run.replace(" ", "_"))
        try:
            files = netlists if netlists else design_files(level, overrides, used)
            for name in files:
                if not os.path.isfile(name):
                    raise RuntimeError(f"no file {name}")
            files = files + cell_models.prepare(os.path.join(arguments.out, "cells"))
            files += [os.path.join(ROOT, "tb", "models", "fakeram7_256x32.v"),
                      os.path.join(HERE, "fourstate_watch.v"),
                      os.path.join(HERE, f"{level}_fourstate_tb.v")]
            simulate(run, out, files, f"{level}_fourstate_tb", netlists is not None)
        except (OSError, RuntimeError) as error:
            report(f"{run} run", False, str(error))
        print(f"fourstate: {run} took {time.time() - start:.1f} s", flush=True)

    for original in overrides:
        if original not in used:
            report("override", False, f"{original} is a file of no level")
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
