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
sys.path.insert(0, HERE)
import cell_models  # noqa: E402
import svf_replay  # noqa: E402
import write_svf  # noqa: E402

PARTITIONS = [f"u_ch{n}" for n in range(8)]
# Fail bit 8 x channel + position in this list
MACROS = [f"u_lut.u_ram_{bank}{quarter}.u_macro" for bank in "ab" for quarter in range(4)]
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
VERDICT = re.compile(r"^mbist: check (.+?): (.*): (PASS|FAIL)$")
SCAN = re.compile(r"^scan (\d+)$")
SCAN_TEXT = re.compile(r"^(\d+) bits read ([01xz]+), (\d+) differ from the file$")
FIGURE = re.compile(r"^mbist: FIGURE (\w+) (-?\d+)$")
STUCK = re.compile(r"^fakeram7_256x32: (\S+) bit (\d+) stuck at 0$")
BENCH = "rfdac_top_mbist_tb"
RUNS = ("clean", "stuck", "mismatch", "timing")
NAMES = {code: name for name, code in write_svf.INSTRUCTIONS.items()}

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


def prepare(svf_text, out):
    """Play an SVF text into the bench's vector file; return the statements and the start."""
    vectors, commands = svf_replay.play(svf_text, write_svf.TCK_MHZ,
                                        write_svf.INSTRUCTIONS[write_svf.RESET_INSTRUCTION])
    starts = [record for record in commands if record.get("kind") == "SDR" and "update" in record and
              record["instruction"] == write_svf.INSTRUCTIONS["MBIST_CTRL"] and record["tdi"] & 1]
    if len(starts) != 1:
        raise RuntimeError(f"{len(starts)} starts of March C- in the file, expected one")
    start = starts[0]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "vectors.txt"), "w") as handle:
        handle.write(f"{len(vectors)}\n")
        for index, (trst_n, tms, tdi, expect, state, command) in enumerate(vectors):
            handle.write(f"{trst_n} {tms} {tdi} {2 if expect is None else expect} "
                         f"{int(state in svf_replay.SHIFT)} {int(index == start['update'])} {command}\n")
    print(f"mbist: {len(vectors)} tck cycles from {len(commands)} statements, start at the Update-DR of "
          f"line {start['line']}, tck cycle {start['update']}", flush=True)
    return commands, start


def wait_after_start(commands, start):
    """Return the tck periods that the file waits between the start and the last scan."""
    final = [record for record in commands if record.get("kind")][-1]
    return sum(record["cycles"] for record in commands
               if record["command"] == "RUNTEST" and start["line"] < record["line"] < final["line"])


def decode_status(value):
    """Describe an MBIST_STATUS value by its fields and failing macros."""
    failing = [bit for bit in range(write_svf.MACROS) if value >> (write_svf.STATUS_FAIL + bit) & 1]
    return (f"done {value >> write_svf.STATUS_DONE & 1} rejected {value >> write_svf.STATUS_REJECTED & 1} "
            f"pending {value >> write_svf.STATUS_PENDING & 1}, fail bits " +
            (", ".join(f"{bit} ({write_svf.macro_path(bit)})" for bit in failing) if failing else "none"))


def read_scans(verdicts, commands):
    """Return, for each statement index, its scan as read by the bench."""
    scans = {}
    for name, text, verdict in verdicts:
        match = SCAN.match(name)
        if not match:
            continue
        fields = SCAN_TEXT.match(text)
        if not fields:
            raise RuntimeError(f"unreadable scan line '{text}'")
        index = int(match.group(1))
        record = commands[index]
        bits = fields.group(2)
        value = None if set(bits) - set("01") else int(bits[::-1], 2)
        differ = []
        if record.get("tdo") is not None and value is not None:
            differ = [bit for bit in range(record["length"])
                      if record["mask"] >> bit & 1 and (value ^ record["tdo"]) >> bit & 1]
        scans[index] = {"bits": bits, "value": value, "differ": differ, "passed": verdict == "PASS",
                        "bench_differ": int(fields.group(3))}
    return scans


def scan_label(record):
    label = f"line {record['line']} {record['kind']} {record['length']}"
    if record["kind"] == "SDR":
        label += f" under {NAMES.get(record['instruction'], 'BYPASS')}"
    else:
        label += f" loading {NAMES.get(record['tdi'], 'BYPASS')}"
    return label


def judge(run, verdicts, figures, stuck, status, finished, planted, commands, wrong_bits=None, quiet=False):
    """Judge one run from the bench's verdicts, its scans and the planted faults.

    With wrong_bits, the last scan must differ from the file in exactly those
    bits and every other scan must match.
    """
    def reported(name, passed, text=""):
        if quiet and passed:
            results.append(True)
        else:
            report(name, passed, text)

    reported(f"{run} simulator status", status == 0, f"{status}")
    reported(f"{run} bench reached its end", finished, "" if finished else "no closing line in the log")
    wanted = [(f"dut.{planted[0]}", planted[1])] if planted else []
    seen = [(path.split(f"{BENCH}.", 1)[-1], bit) for path, bit in stuck]
    reported(f"{run} planted faults", seen == wanted, f"{describe(seen)}, expected {describe(wanted)}")
    macros = [name for name, _, _ in verdicts if name.startswith("macro ")]
    pins = [name for name, _, _ in verdicts if name.startswith("pins ")]
    reported(f"{run} monitors", len(macros) == 64 and len(pins) == 8,
             f"{len(macros)} macros and {len(pins)} partitions reported")

    # Scans against the file
    scans = read_scans(verdicts, commands)
    scanned = [index for index, record in enumerate(commands) if record.get("kind")]
    reported(f"{run} scans replayed", sorted(scans) == scanned, f"{len(scans)} of {len(scanned)} scans read back")
    last = scanned[-1] if scanned else None
    for index in sorted(scans):
        record = commands[index]
        scan = scans[index]
        text = f"read {scan['bits'][::-1]}"
        if scan["value"] is not None:
            text = f"read {write_svf.hex_of(scan['value'], record['length'])}"
            if record["kind"] == "SDR" and record["instruction"] == write_svf.INSTRUCTIONS["MBIST_STATUS"] and \
                    record["length"] == write_svf.STATUS_LENGTH:
                text += f" ({decode_status(scan['value'])})"
        if record.get("tdo") is None:
            reported(f"{run} {scan_label(record)}", scan["passed"], text + ", not compared")
            continue
        text += f", file {write_svf.hex_of(record['tdo'], record['length'])} mask " \
                f"{write_svf.hex_of(record['mask'], record['length'])}"
        agree = scan["passed"] == (not scan["differ"]) and scan["bench_differ"] == len(scan["differ"])
        if wrong_bits is not None and index == last:
            passed = agree and not scan["passed"] and scan["differ"] == wrong_bits
            text += f", differs in bits {scan['differ'] or 'none'}, expected to differ in {wrong_bits}"
        else:
            passed = agree and scan["passed"]
            if scan["differ"]:
                text += f", differs in bits {scan['differ']}"
        reported(f"{run} {scan_label(record)}", passed, text)

    for name, text, verdict in verdicts:
        if not SCAN.match(name):
            reported(f"{run} {name}", verdict == "PASS", text)
    if figures and not quiet:
        print(f"mbist: {run}: figures " + ", ".join(f"{key} {value}" for key, value in figures.items()),
              flush=True)
    return scans


def measure(out_root, files, plusargs, time_limit):
    """Find the first tck edge after the start at which a capture shows done.

    Each run polls MBIST_STATUS once a poll period, for twice the expected
    time, from its own offset, so that the runs together capture at every tck
    edge after the start.
    """
    polls = 2 * write_svf.expected_tck_cycles() // 5 + 1
    period = None
    found = []
    offset = 0
    while period is None or offset < period:
        run = f"timing {offset}"
        out = os.path.join(out_root, "timing", str(offset))
        os.makedirs(out, exist_ok=True)
        text = write_svf.sequence(poll=(offset, polls))
        with open(os.path.join(out, "poll.svf"), "w") as handle:
            handle.write(text)
        commands, start = prepare(text, out)
        scans_after = [index for index, record in enumerate(commands)
                       if record.get("kind") == "SDR" and record["line"] > start["line"]]
        captures = [commands[index]["capture"] - start["update"] for index in scans_after]
        if period is None:
            period = captures[1] - captures[0]
            print(f"mbist: timing: {polls} polls every {period} tck periods, one run per offset", flush=True)

        outcome = simulate(run, out, files, plusargs + [f"+vectors={os.path.join(out, 'vectors.txt')}"], time_limit)
        failed_before = results.count(False)
        scans = judge(run, *outcome[:5], None, commands, quiet=True)
        done = [scans.get(index, {}).get("value") for index in scans_after]
        first = next((k for k, value in enumerate(done) if value == 1), None)
        steady = first is not None and all(value == 1 for value in done[first:]) and \
            all(value == 0 for value in done[:first])
        report(f"{run} result seen", steady,
               f"done first captured at poll {first} of {polls}, {captures[first]} tck periods after the "
               f"start's Update-DR, {results.count(False) - failed_before} other checks failed" if steady else
               f"done read {''.join('x' if value is None else str(value) for value in done)}")
        if steady:
            found.append(captures[first])
        offset += 1

    if len(found) != period:
        return None
    earliest = min(found)
    report("timing runs agree", max(found) - earliest < period,
           f"first captures from {earliest} to {max(found)} tck periods, within one poll period of {period}")
    return earliest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--svf", required=True, help="sequence file of the sound run")
    parser.add_argument("--stuck-svf", required=True, help="sequence file of the stuck run")
    parser.add_argument("--fault", default="u_ch5.u_lut.u_ram_a1.u_macro:3", metavar="MACRO:BIT",
                        help="macro instance path below the top, and the bit held at 0, of the stuck run")
    parser.add_argument("--runs", default=",".join(RUNS), help=f"runs to make, of {', '.join(RUNS)}")
    parser.add_argument("--plusarg", action="append", default=[], metavar="+NAME=VALUE",
                        help="one more plusarg for every run")
    parser.add_argument("--time-limit", type=float, default=900.0, metavar="SECONDS",
                        help="limit of each simulation")
    arguments = parser.parse_args()
    out_root = os.path.abspath(arguments.out)
    runs = arguments.runs.split(",")
    texts = {}

    try:
        if not os.environ.get("SIMULATE"):
            raise RuntimeError("no simulator given (SIMULATE)")
        if any(run not in RUNS for run in runs):
            raise RuntimeError(f"unknown run in {arguments.runs}")

        # Place the planted fault
        path, _, bit = arguments.fault.rpartition(":")
        partition, _, macro = path.partition(".")
        if partition not in PARTITIONS or macro not in MACROS or not bit.isdigit() or int(bit) > 31:
            raise RuntimeError(f"fault {arguments.fault} names no macro bit")
        fault_index = 8 * PARTITIONS.index(partition) + MACROS.index(macro)
        planted = (path, int(bit))

        # Check the inputs and gather the files
        for name in (arguments.svf, arguments.stuck_svf):
            with open(name) as handle:
                texts[name] = handle.read()
            print(f"mbist: sequence file {name}", flush=True)
        for netlist in (arguments.top_netlist, arguments.channel_netlist):
            if not os.path.isfile(netlist):
                raise RuntimeError(f"no file {netlist}")
            print(f"mbist: netlist {netlist}", flush=True)
        check_netlists(arguments.top_netlist, arguments.channel_netlist)
        cells_dir = os.path.join(out_root, "cells")
        files = [arguments.top_netlist, arguments.channel_netlist]
        files += cell_models.prepare(cells_dir) + physical_cells(cells_dir)
        files += [os.path.join(ROOT, "tb", "models", "fakeram7_256x32.v"),
                  os.path.join(HERE, "mbist_pin_monitor.v"),
                  os.path.join(HERE, "mbist_macro_monitor.v"),
                  os.path.join(HERE, f"{BENCH}.v")]
    except (OSError, RuntimeError) as error:
        report("inputs", False, str(error))
        runs = []

    stuck_plusargs = [f"+stuck_ram=dut.{planted[0]}", f"+stuck_bit={planted[1]}"] if runs else []
    measured = None
    for run in runs:
        if arguments.plusarg:
            print(f"mbist: {run}: extra plusargs {' '.join(arguments.plusarg)}", flush=True)
        try:
            if run == "timing":
                measured = measure(out_root, files, arguments.plusarg, arguments.time_limit)
                continue

            # The mismatch run replays the stuck run's file on sound macros
            if run == "clean":
                svf, fault, plusargs, wrong_bits = arguments.svf, None, [], None
                print(f"mbist: {run}: every macro sound, the file expects every macro to pass", flush=True)
            elif run == "stuck":
                svf, fault, plusargs, wrong_bits = arguments.stuck_svf, planted, stuck_plusargs, None
                print(f"mbist: {run}: {planted[0]} bit {planted[1]} held at 0, fail bit {fault_index}", flush=True)
            else:
                svf, fault, plusargs = arguments.stuck_svf, None, []
                wrong_bits = [write_svf.STATUS_FAIL + fault_index]
                print(f"mbist: {run}: every macro sound with the stuck run's file, which must differ in "
                      f"bit {wrong_bits[0]} of the last scan alone", flush=True)
            out = os.path.join(out_root, run)
            commands, start = prepare(texts[svf], out)
            outcome = simulate(run, out, files,
                               plusargs + arguments.plusarg + [f"+vectors={os.path.join(out, 'vectors.txt')}"],
                               arguments.time_limit)
            judge(run, *outcome[:5], fault, commands, wrong_bits)
            if run == "clean":
                final = [record for record in commands if record.get("kind")][-1]
                print(f"mbist: {run}: the file waits {wait_after_start(commands, start)} tck periods after the "
                      f"start and captures the result {final['capture'] - start['update']} tck periods after "
                      f"the start's Update-DR", flush=True)
        except (OSError, RuntimeError, svf_replay.SvfError) as error:
            report(f"{run} run", False, str(error))

    # Hold the file's wait to the measured time
    if "timing" in runs:
        try:
            commands, start = prepare(texts[arguments.svf], os.path.join(out_root, "wait"))
            wait = wait_after_start(commands, start)
            report("wait covers the run", measured is not None and wait >= write_svf.MARGIN * measured,
                   f"the file waits {wait} tck periods, {wait / measured:.2f} times the measured {measured}, "
                   f"at least {write_svf.MARGIN} times needed" if measured else "no measured time")
            if measured:
                print(f"mbist: FIGURE result_tck_periods {measured}", flush=True)
        except (OSError, RuntimeError, svf_replay.SvfError) as error:
            report("wait covers the run", False, str(error))

    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
