#!/usr/bin/env python3
"""March C- through the TAP on the routed netlists."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
import cell_models  # noqa: E402

PARTITIONS = [f"u_ch{n}" for n in range(8)]
# Fail bit 8 x channel + position in this list
MACROS = [f"u_lut.u_ram_{bank}{quarter}.u_macro" for bank in "ab" for quarter in range(4)]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERDICT = re.compile(r"^mbist: check (.+?): (.*): (PASS|FAIL)$")
FIGURE = re.compile(r"^mbist: FIGURE (\w+) (-?\d+)$")
STUCK = re.compile(r"^fakeram7_256x32: (\S+) bit (\d+) stuck at 0$")
BENCH = "rfdac_top_mbist_tb"

results = []


def report(name, passed, text=""):
    results.append(passed)
    print(f"mbist: {'PASS' if passed else 'FAIL'} {name}{': ' + text if text else ''}", flush=True)


def instances_of(netlist, module, cell):
    """Return the names of the instances of one cell in one module of a netlist."""
    names = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if inside and line.startswith("endmodule"):
                break
            match = INSTANCE.match(line) if inside else None
            if match and match.group(1) == cell:
                names.append(match.group(2).replace("\\", ""))
    return names


def check_netlists(top_netlist, channel_netlist):
    """Check that the netlists hold the 64 macros under the expected names."""
    partitions = sorted(instances_of(top_netlist, "rfdac_top", "rfdac_channel"))
    macros = sorted(instances_of(channel_netlist, "rfdac_channel", "fakeram7_256x32"))
    passed = partitions == PARTITIONS and macros == sorted(MACROS)
    report("netlists hold the macros", passed,
           f"{len(partitions)} partitions of {len(macros)} macros" if passed else
           f"partitions {partitions}, macros {macros}")
    return passed


def physical_cells(out_dir):
    """Return empty modules for the fill, decap and tap cells of every threshold.

    The routed netlists hold these cells, which have no function. The kit
    defines them for the regular threshold only, so the low and super-low
    names are added here, outside the repository.
    """
    source = os.path.join(cell_models.kit_model_dir(), "empty.v")
    with open(source) as handle:
        text = handle.read()
    files = []
    for threshold in cell_models.THRESHOLDS:
        copy = os.path.join(out_dir, f"empty_{threshold}.v")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + threshold, text))
        files.append(copy)
    return files


def simulate(run, out, files, plusargs, time_limit):
    """Run the bench once; return its verdicts, figures, planted faults and status."""
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    log_name = os.path.join(out, "sim.log")
    command = shlex.split(os.environ["SIMULATE"]) + [file_list, BENCH] + plusargs
    print(f"mbist: {run}: simulating, log in {log_name}", flush=True)
    print(f"mbist: {run}: {' '.join(command)}", flush=True)
    verdicts = []
    figures = {}
    stuck = []
    finished = False
    timed_out = threading.Event()
    start = time.time()
    with open(log_name, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT, start_new_session=True)

        # End the simulator's own process group when it runs past the limit
        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(time_limit, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            text = line.strip()
            verdict = VERDICT.match(text)
            figure = FIGURE.match(text)
            fault = STUCK.match(text)
            if verdict:
                verdicts.append(verdict.groups())
            elif figure:
                figures[figure.group(1)] = int(figure.group(2))
            elif fault:
                stuck.append((fault.group(1), int(fault.group(2))))
            if text.startswith("mbist: checked"):
                finished = True
            if text.startswith("mbist:") and not verdict and not figure:
                print(f"mbist: {run}: {text[6:].strip()}", flush=True)
            elif fault:
                print(f"mbist: {run}: {text}", flush=True)
        status = process.wait()
        timer.cancel()
    seconds = time.time() - start
    print(f"mbist: {run}: simulator ended with status {status} after {seconds:.1f} s", flush=True)
    if timed_out.is_set():
        report(f"{run} run", False, f"stopped after the time limit of {time_limit} s")
    return verdicts, figures, stuck, status, finished, seconds


def describe(faults):
    return ", ".join(f"{path} bit {bit}" for path, bit in faults) if faults else "none"


def judge(run, verdicts, figures, stuck, status, finished, planted):
    """Judge one run from the bench's verdicts and the planted faults."""
    report(f"{run} simulator status", status == 0, f"{status}")
    report(f"{run} bench reached its end", finished, "" if finished else "no closing line in the log")
    wanted = [(f"dut.{planted[0]}", planted[1])] if planted else []
    seen = [(path.split(f"{BENCH}.", 1)[-1], bit) for path, bit in stuck]
    report(f"{run} planted faults", seen == wanted,
           f"{describe(seen)}, expected {describe(wanted)}")
    macros = [name for name, _, _ in verdicts if name.startswith("macro ")]
    pins = [name for name, _, _ in verdicts if name.startswith("pins ")]
    report(f"{run} monitors", len(macros) == 64 and len(pins) == 8,
           f"{len(macros)} macros and {len(pins)} partitions reported")
    for name, text, verdict in verdicts:
        report(f"{run} {name}", verdict == "PASS", text)
    if figures:
        print(f"mbist: {run}: figures " + ", ".join(f"{key} {value}" for key, value in figures.items()),
              flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", default="u_ch5.u_lut.u_ram_a1.u_macro:3", metavar="MACRO:BIT",
                        help="macro instance path below the top, and the bit held at 0, of the stuck run")
    parser.add_argument("--runs", default="clean,stuck", help="runs to make, of clean and stuck")
    parser.add_argument("--plusarg", action="append", default=[], metavar="+NAME=VALUE",
                        help="one more plusarg for every run")
    parser.add_argument("--time-limit", type=float, default=900.0, metavar="SECONDS",
                        help="limit of each simulation")
    arguments = parser.parse_args()
    out_root = os.path.abspath(arguments.out)
    runs = arguments.runs.split(",")

    try:
        if not os.environ.get("SIMULATE"):
            raise RuntimeError("no simulator given (SIMULATE)")
        if any(run not in ("clean", "stuck") for run in runs):
            raise RuntimeError(f"unknown run in {arguments.runs}")

        # Place the planted fault
        path, _, bit = arguments.fault.rpartition(":")
        partition, _, macro = path.partition(".")
        if partition not in PARTITIONS or macro not in MACROS or not bit.isdigit() or int(bit) > 31:
            raise RuntimeError(f"fault {arguments.fault} names no macro bit")
        fault_index = 8 * PARTITIONS.index(partition) + MACROS.index(macro)
        planted = (path, int(bit))

        # Check the inputs and gather the files
        for netlist in (arguments.top_netlist, arguments.channel_netlist):
            if not os.path.isfile(netlist):
                raise RuntimeError(f"no file {netlist}")
            print(f"mbist: netlist {netlist}", flush=True)
        check_netlists(arguments.top_netlist, arguments.channel_netlist)
        cells_dir = os.path.join(out_root, "cells")
        files = [arguments.top_netlist, arguments.channel_netlist]
        files += cell_models.prepare(cells_dir) + physical_cells(cells_dir)
        files += [os.path.join(ROOT, "tb", "models", "fakeram7_256x32.v"),
                  os.path.join(ROOT, "tb", "rfdac_top_tap_driver.v"),
                  os.path.join(HERE, "mbist_pin_monitor.v"),
                  os.path.join(HERE, "mbist_macro_monitor.v"),
                  os.path.join(HERE, f"{BENCH}.v")]
    except (OSError, RuntimeError) as error:
        report("inputs", False, str(error))
        runs = []

    for run in runs:
        if run == "clean":
            expected = 0
            plusargs = []
            fault = None
        else:
            expected = 1 << fault_index
            plusargs = [f"+stuck_ram=dut.{planted[0]}", f"+stuck_bit={planted[1]}"]
            fault = planted
        print(f"mbist: {run}: expecting fail bits {expected:016x}", flush=True)
        if arguments.plusarg:
            print(f"mbist: {run}: extra plusargs {' '.join(arguments.plusarg)}", flush=True)
        try:
            outcome = simulate(run, os.path.join(out_root, run), files,
                               plusargs + arguments.plusarg + [f"+expect_fail={expected:016x}"],
                               arguments.time_limit)
            judge(run, *outcome[:5], fault)
        except (OSError, RuntimeError) as error:
            report(f"{run} run", False, str(error))

    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
