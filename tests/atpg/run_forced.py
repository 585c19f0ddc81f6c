#!/usr/bin/env python3
"""Forced-load simulation of the STIL scan patterns on the routed netlists."""

import argparse
import json
import os
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import bench_files  # noqa: E402
import stil_read  # noqa: E402

PREFIX = "forced"


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def split_jobs(items, jobs):
    """Return items cut into at most jobs contiguous shares of nearly equal size."""
    jobs = max(1, min(jobs, len(items)))
    size, extra = divmod(len(items), jobs)
    shares = []
    start = 0
    for job in range(jobs):
        end = start + size + (1 if job < extra else 0)
        shares.append(items[start:end])
        start = end
    return shares


def prepare(arguments, out_dir):
    """Read the STIL file and the netlists; write the includes and the setup vectors."""
    for path in (arguments.stil, arguments.channel_netlist) + ((arguments.top_netlist,) if arguments.level == "top"
                                                               else ()):
        if not os.path.isfile(path):
            raise bench_files.BenchError(f"no file {path}")
    start = time.time()
    stil = stil_read.Stil(arguments.stil, say)
    say(f"read {arguments.stil} in {time.time() - start:.0f} s: {stil.pattern_count} patterns, "
        f"{sum(chain.length for chain in stil.chains)} cells on {len(stil.chains)} chains")
    netlist = arguments.top_netlist if arguments.level == "top" else arguments.channel_netlist
    bench_files.check_ports(stil, arguments.level, netlist)
    timing = bench_files.check_timing(stil)
    design = bench_files.Design(arguments.level, arguments.top_netlist, arguments.channel_netlist)

    # Name every scan cell, and the flops and macros that a load spoils
    names = stil.cell_names()
    cells = []
    for name in names:
        reference, cell = design.resolve(name)
        kit_flop = bench_files.SCAN_FLOP.match(cell) and arguments.load_method == "auto"
        cells.append((reference, "internal" if kit_flop else "pin"))
    pins = sum(1 for _, method in cells if method == "pin")
    chain_cells = set(names)
    spoiled = []
    macros = []
    for name, reference, cell in design.instances():
        if bench_files.NON_SCAN_FLOP.match(cell) and name not in chain_cells:
            spoiled.append(reference)
        elif cell == bench_files.MACRO_CELL:
            macros.append(reference)
    say(f"{len(cells)} scan cells found in the netlists, {len(cells) - pins} loaded through the kit flop's "
        f"scan input selection and {pins} by forcing the SI pin; {len(spoiled)} other flops and {len(macros)} "
        f"macros to spoil when a load clocks them")

    # Write the includes and the test setup
    include_dir = os.path.join(out_dir, "include")
    os.makedirs(include_dir, exist_ok=True)
    bench_files.write_sizes(os.path.join(include_dir, "bench_sizes.vh"), len(stil.inputs), len(stil.outputs),
                            len(cells), timing, arguments.level)
    bench_files.write_dut(os.path.join(include_dir, "bench_dut.vh"), arguments.level, stil.inputs, stil.outputs,
                          stil.outputs)
    bench_files.write_cells(os.path.join(include_dir, "bench_cells.vh"), arguments.level, cells, spoiled, macros)
    setup = [vector for item in stil.items if item.kind == "setup" for vector in stil.vectors(item)]
    forms = [stil.bench_form(vector) for vector in setup]
    if any(set(form[2]) != {"x"} for form in forms if form[2]):
        raise bench_files.BenchError("the test setup strobes an output, which the forced bench does not compare")
    edges = bench_files.check_reset_rule(stil, forms)
    say(f"test setup keeps every clock still within one period of its {edges} reset edges")
    setup_path = os.path.join(out_dir, "setup.txt")
    with open(setup_path, "w") as handle:
        handle.write(f"{len(forms)}\n")
        for form in forms:
            handle.write(bench_files.vector_line(form, stil.inputs, []))
    say(f"test setup of {len(forms)} vectors written to {setup_path}")
    return stil, include_dir, setup_path


def write_job(stil, patterns, captures, path, setup_count, checked):
    """Write the pattern blocks of one job: load, expected values, shift vector and capture vectors.

    Return the pattern and capture vector of every vector number of the run,
    to name the pattern of an output mismatch.
    """
    columns = list(range(len(stil.outputs)))
    vector_map = {}
    number = setup_count
    with open(path, "w") as handle:
        for pattern in patterns:
            item = captures[pattern["index"]]
            vectors = stil.vectors(item)
            handle.write(f"{pattern['index']} {len(vectors)}\n")
            handle.write(bench_files.bits(pattern["load"]) + "\n")
            handle.write(bench_files.bits(pattern["expected"].replace("X", "x")) + "\n")
            if None in item.state:
                raise bench_files.BenchError(f"pattern {pattern['index']}: a signal has no value after the load")
            shift = stil.bench_form((item.table, "".join(item.state)))
            if not shift[1]:
                raise bench_files.BenchError(f"pattern {pattern['index']}: the last load vector pulses no clock")
            shift = (shift[0], shift[1], "x" * len(stil.outputs))
            handle.write(bench_files.vector_line(shift, stil.inputs, columns))
            number += 1
            forms = [stil.bench_form(vector) for vector in vectors]

            # Check where the capture strobes and that its resets keep the rule
            # The outputs are expected in the vector of the last pulse alone,
            # before its clock rises. The rule for reset edges is checked over
            # the procedure with a shift vector on each side.
            pulsed = [position for position, form in enumerate(forms) if form[1]]
            strobing = [position for position, form in enumerate(forms) if set(form[2]) - {"x"}]
            if strobing and (not pulsed or strobing != [pulsed[-1]]):
                raise bench_files.BenchError(f"pattern {pattern['index']}: procedure {item.name} strobes outputs in "
                                             f"vectors {strobing}, not in the last pulse's vector alone")
            if item.name not in checked:
                checked[item.name] = bench_files.check_reset_rule(stil, [shift] + forms + [shift])
            for position, form in enumerate(forms):
                handle.write(bench_files.vector_line(form, stil.inputs, columns))
                vector_map[number] = (pattern["index"], position)
                number += 1
    return vector_map


def read_report(path, names, outputs, vector_map):
    """Return per pattern: cells compared, mismatches, load errors, output mismatches and simulated values."""
    found = {}
    if not os.path.isfile(path):
        return found
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("mismatch", "load"):
                entry = found.setdefault(int(words[1]), {"mismatches": [], "load_errors": []})
                record = {"cell": names[int(words[2])], "index": int(words[2]), "expected": words[3],
                          "simulated": words[4]}
                entry["mismatches" if words[0] == "mismatch" else "load_errors"].append(record)
            elif words[0] == "simulated":
                entry = found.setdefault(int(words[1]), {"mismatches": [], "load_errors": []})
                entry["simulated"] = bench_files.bits(words[2]).upper()
            elif words[0] == "strobe":
                vector, column = int(words[1]), int(words[2])
                if vector not in vector_map:
                    raise bench_files.BenchError(f"{path}: strobe mismatch at vector {vector}, outside every capture")
                pattern, position = vector_map[vector]
                entry = found.setdefault(pattern, {"mismatches": [], "load_errors": []})
                entry.setdefault("output_mismatches", []).append(
                    {"port": outputs[column], "capture_vector": position, "expected": words[3],
                     "simulated": words[4]})
            elif words[0] == "pattern":
                entry = found.setdefault(int(words[1]), {"mismatches": [], "load_errors": []})
                entry["compared"] = int(words[2])
                entry["mismatch_count"] = int(words[3])
                entry["outputs_compared"] = int(words[4])
                entry["output_mismatch_count"] = int(words[5])
            else:
                raise bench_files.BenchError(f"{path}: line not understood: {line.strip()[:60]}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--top-netlist", help="top netlist, needed at the top level")
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--threads", type=int, default=2, help="simulator threads of each job")
    parser.add_argument("--patterns", help="patterns to simulate, such as 0,3,10-20 (default all)")
    parser.add_argument("--patterns-per-run", type=int, default=8, metavar="COUNT",
                        help="patterns of one simulator run; a job makes as many runs as its share needs")
    parser.add_argument("--time-limit", type=float, default=1800.0, metavar="SECONDS",
                        help="limit of each simulator run")
    parser.add_argument("--load-method", choices=("auto", "pin"), default="auto",
                        help="pin forces every SI pin; auto loads kit scan flops through their scan input selection")
    parser.add_argument("--extra-verilog", action="append", default=[], metavar="FILE",
                        help="more Verilog, such as the modules of planted faults")
    arguments = parser.parse_args()
    if arguments.level == "top" and not arguments.top_netlist:
        parser.error("--top-netlist is needed at the top level")
    if arguments.patterns_per_run < 1 or arguments.jobs < 1 or arguments.threads < 1:
        parser.error("--patterns-per-run, --jobs and --threads must be at least 1")
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    start = time.time()
    result = {"generated_by": "tests/atpg/run_forced.py", "level": arguments.level,
              "stil": os.path.abspath(arguments.stil),
              "top_netlist": arguments.top_netlist and os.path.abspath(arguments.top_netlist),
              "channel_netlist": os.path.abspath(arguments.channel_netlist), "passed": False, "problems": [],
              "jobs": [], "patterns": {}}

    # Read the patterns and split them into jobs
    try:
        stil, include_dir, setup_path = prepare(arguments, out_dir)
        selected = bench_files.parse_list(arguments.patterns) if arguments.patterns else list(range(stil.pattern_count))
        if not selected or any(index < 0 or index >= stil.pattern_count for index in selected):
            raise bench_files.BenchError(f"patterns {arguments.patterns} are not all among 0 to "
                                         f"{stil.pattern_count - 1}")
        wanted = set(selected)
        captures = {item.pattern: item for item in stil.items if item.kind == "capture"}
        patterns = list(stil.patterns(wanted))
        files = bench_files.design_files(arguments.level, arguments.top_netlist, arguments.channel_netlist,
                                         out_dir, arguments.extra_verilog)
        # Cut each job's share into runs
        # The simulator slows down by several times after about ten forced
        # loads in one run, so a job makes several short runs one after the
        # other, each from the test setup.
        jobs = []
        checked = {}
        with open(setup_path) as handle:
            setup_count = int(handle.readline())
        for number, share in enumerate(split_jobs(patterns, arguments.jobs)):
            runs = []
            for start_index in range(0, len(share), arguments.patterns_per_run):
                chunk = share[start_index:start_index + arguments.patterns_per_run]
                run_dir = os.path.join(out_dir, f"job_{number}", f"run_{len(runs)}")
                os.makedirs(run_dir, exist_ok=True)
                vector_map = write_job(stil, chunk, captures, os.path.join(run_dir, "patterns.txt"), setup_count,
                                       checked)
                report = os.path.join(run_dir, "report.txt")
                if os.path.exists(report):
                    os.remove(report)
                runs.append((number, len(runs), run_dir, chunk, report, vector_map))
            jobs.append(runs)
            say(f"job {number}: patterns {share[0]['index']} to {share[-1]['index']} ({len(share)}) in "
                f"{len(runs)} runs")
        resets = {name: edges for name, edges in checked.items() if edges}
        say(f"capture procedures keep every clock still within one period of each reset edge: " +
            (", ".join(f"{name} {edges} edges" for name, edges in sorted(resets.items())) or "no reset edges"))
    except (OSError, stil_read.StilError, bench_files.BenchError) as error:
        say(f"FAIL {error}")
        result["problems"].append(str(error))
        with open(os.path.join(out_dir, "result.json"), "w") as handle:
            json.dump(result, handle, indent=1)
        return 1

    # Simulate the jobs side by side
    def one_job(runs):
        outcomes = []
        for number, run_number, run_dir, chunk, report, _ in runs:
            plusargs = ["+mode=forced", f"+setup={setup_path}", f"+data={os.path.join(run_dir, 'patterns.txt')}",
                        f"+report={report}"]
            outcomes.append(bench_files.simulate(PREFIX, f"job {number} run {run_number}", run_dir, include_dir,
                                                 files, plusargs, arguments.threads, arguments.time_limit))
        return outcomes

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        outcomes = [outcome for job_outcomes in pool.map(one_job, jobs) for outcome in job_outcomes]
    runs = [run for job_runs in jobs for run in job_runs]

    # Judge every pattern
    names = stil.cell_names()
    total_compared = 0
    outputs_compared = 0
    output_mismatches = 0
    failed_patterns = []
    pattern_seconds = []
    simulated_lines = []
    for (number, run_number, run_dir, share, report, vector_map), (completed, problems, seconds, lines) in zip(
            runs, outcomes):
        try:
            found = read_report(report, names, stil.outputs, vector_map)
        except bench_files.BenchError as error:
            problems.append(str(error))
            found = {}
        done_lines = [line for _, line in lines if line.startswith("bench: DONE")]
        times = [moment for moment, line in lines if line.startswith("bench: pattern ")]
        if len(times) >= 2:
            pattern_seconds.append((times[-1] - times[0]) / (len(times) - 1))
        if done_lines and " 0 load errors," not in done_lines[0]:
            problems.append(done_lines[0][6:].strip())
        for pattern in share:
            index = pattern["index"]
            entry = found.get(index)
            if entry is None or "compared" not in entry:
                problems.append(f"pattern {index} was not simulated")
                failed_patterns.append(index)
                continue
            total_compared += entry["compared"]
            outputs_compared += entry["outputs_compared"]
            wrong_outputs = entry.get("output_mismatches", [])
            output_mismatches += len(wrong_outputs)
            if len(wrong_outputs) != entry["output_mismatch_count"]:
                problems.append(f"pattern {index}: {entry['output_mismatch_count']} output mismatches counted, "
                                f"{len(wrong_outputs)} reported")
            expected_strobes = sum(1 for value in pattern["outputs"] if value != "X")
            if entry["outputs_compared"] != expected_strobes:
                problems.append(f"pattern {index}: {entry['outputs_compared']} outputs strobed, {expected_strobes} "
                                f"in the STIL file")
            if entry["mismatches"] or entry["load_errors"] or entry["mismatch_count"] or wrong_outputs:
                failed_patterns.append(index)
            result["patterns"][str(index)] = {
                "procedure": pattern["procedure"], "job": number, "compared": entry["compared"],
                "masked": pattern["expected"].count("X"), "mismatches": entry["mismatches"],
                "load_errors": entry["load_errors"], "outputs_compared": entry["outputs_compared"],
                "outputs_masked": pattern["outputs"].count("X") if pattern["pulses"] else 0,
                "output_mismatches": wrong_outputs}
            simulated_lines.append(f"{index} {entry.get('simulated', '')}\n")
            for record in entry["mismatches"][:5]:
                say(f"pattern {index}: {record['cell']} (cell {record['index']}) expected {record['expected']}, "
                    f"simulated {record['simulated']}")
            if len(entry["mismatches"]) > 5:
                say(f"pattern {index}: {len(entry['mismatches']) - 5} more mismatches in result.json")
            for record in wrong_outputs[:5]:
                say(f"pattern {index}: output {record['port']} expected {record['expected']}, simulated "
                    f"{record['simulated']} (capture vector {record['capture_vector']})")
            if len(wrong_outputs) > 5:
                say(f"pattern {index}: {len(wrong_outputs) - 5} more output mismatches in result.json")
            for record in entry["load_errors"][:3]:
                say(f"pattern {index}: load of {record['cell']} took {record['simulated']}, not "
                    f"{record['expected']}")
        result["jobs"].append({"job": number, "run": run_number, "patterns": [pattern["index"] for pattern in share],
                               "completed": completed, "problems": problems, "seconds": round(seconds, 1)})
        for problem in problems:
            say(f"job {number} run {run_number}: {problem}")
    with open(os.path.join(out_dir, "simulated.txt"), "w") as handle:
        handle.write(f"# simulated cell values after capture, cell order of {arguments.stil}, written by "
                     f"tests/atpg/run_forced.py\n")
        handle.writelines(sorted(simulated_lines, key=lambda line: int(line.split()[0])))

    # Report and decide
    if total_compared == 0:
        result["problems"].append("no unload bit is compared")
        say("no unload bit is compared")
    problems = [problem for job in result["jobs"] for problem in job["problems"]] + result["problems"]
    result["passed"] = not problems and not failed_patterns
    result["failed_patterns"] = sorted(set(failed_patterns))
    result["cells_compared"] = total_compared
    result["cells_masked"] = sum(entry["masked"] for entry in result["patterns"].values())
    result["outputs_compared"] = outputs_compared
    result["outputs_masked"] = sum(entry["outputs_masked"] for entry in result["patterns"].values())
    result["output_mismatches"] = output_mismatches
    result["seconds"] = round(time.time() - start, 1)
    if pattern_seconds:
        result["seconds_per_pattern"] = round(sum(pattern_seconds) / len(pattern_seconds), 3)
    result["simulator_seconds_per_pattern"] = round(sum(job["seconds"] for job in result["jobs"]) / len(selected), 3)
    with open(os.path.join(out_dir, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    mismatch_count = sum(len(entry["mismatches"]) for entry in result["patterns"].values())
    speed = f"{result['seconds_per_pattern']:.3f} s per pattern after the setup" if pattern_seconds else \
        "too few patterns a run to time one"
    say(f"{len(selected)} patterns in {len(jobs)} jobs of {len(runs)} runs, {total_compared} cell values compared "
        f"and {result['cells_masked']} masked, {mismatch_count} cell mismatches, {outputs_compared} output strobes "
        f"compared and {result['outputs_masked']} masked, {output_mismatches} output mismatches, "
        f"{len(set(failed_patterns))} failing patterns, {arguments.jobs} jobs of {arguments.threads} threads, {speed}, "
        f"{result['simulator_seconds_per_pattern']:.2f} simulator seconds per pattern with the runs' setups, "
        f"{result['seconds']:.0f} s in all")
    say(("PASS" if result["passed"] else "FAIL") + f", result in {os.path.join(out_dir, 'result.json')}")
    return 0 if result["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
