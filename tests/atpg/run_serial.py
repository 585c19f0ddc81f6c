#!/usr/bin/env python3
"""Serial simulation of a sample of the STIL scan patterns through the ports."""

import argparse
import json
import os
import random
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import bench_files  # noqa: E402
import stil_read  # noqa: E402

PREFIX = "serial"


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def choose_sample(stil, size, seed):
    """Return the first pattern, the first of each capture and reset procedure and random others."""
    procedures = {}
    for item in stil.items:
        if item.kind == "capture":
            procedures.setdefault(item.name, item.pattern)
    chosen = {0} | set(procedures.values())
    others = [index for index in range(stil.pattern_count) if index not in chosen]
    generator = random.Random(seed)
    generator.shuffle(others)
    chosen |= set(others[:max(0, size - len(chosen))])
    return sorted(chosen)


def split_jobs(items, jobs):
    jobs = max(1, min(jobs, len(items)))
    size, extra = divmod(len(items), jobs)
    shares = []
    start = 0
    for job in range(jobs):
        end = start + size + (1 if job < extra else 0)
        shares.append(items[start:end])
        start = end
    return shares


class Composer:
    """Build one job's vectors from the calls of the STIL file, with what each strobe checks."""

    def __init__(self, stil, strobed):
        self.stil = stil
        self.strobed = strobed
        self.columns = [stil.outputs.index(name) for name in strobed]
        scan_inputs = {stil.inputs.index(chain.scan_in) for chain in stil.chains}
        self.other_inputs = [index for index in range(len(stil.inputs)) if index not in scan_inputs]
        positions = {item.pattern: position for position, item in enumerate(stil.items) if item.kind == "capture"}
        self.capture_position = positions
        self.lines = []
        self.info = []
        self.forms_played = []
        self.strobes = 0
        self.output_strobes = 0

    def forms(self, item):
        return [self.stil.bench_form(vector) for vector in self.stil.vectors(item)]

    def add(self, forms, unload_of, capture_of=None):
        """Append vectors; unload_of names the unload that their scan strobes check, capture_of the capture."""
        for cycle, form in enumerate(forms):
            expected = "".join(form[2][column] for column in self.columns)
            strobes = len(expected) - expected.count("x")
            if len(form[2]) - form[2].count("x") != strobes:
                raise bench_files.BenchError("a vector strobes an output that the bench does not compare")
            self.strobes += strobes
            if capture_of is not None:
                self.output_strobes += strobes
            self.lines.append(bench_files.vector_line(form, self.stil.inputs, self.columns))
            self.info.append((unload_of, cycle, capture_of))
            self.forms_played.append(form)

    def merged(self, load_item, unload_item):
        """Return the vectors that load one call's data while strobing another call's unload."""
        loads = self.forms(load_item)
        unloads = self.forms(unload_item)
        if len(loads) != len(unloads):
            raise bench_files.BenchError(f"calls {load_item.label} and {unload_item.label} differ in length")
        forms = []
        for load, unload in zip(loads, unloads):
            if load[1] != unload[1] or [load[0][index] for index in self.other_inputs] != \
                    [unload[0][index] for index in self.other_inputs]:
                raise bench_files.BenchError(f"calls {load_item.label} and {unload_item.label} differ in more than "
                                             f"their scan data")
            forms.append((load[0], load[1], unload[2]))
        return forms

    def compose(self, share):
        """Add the loads, captures and unloads of a job's patterns, from the test setup on."""
        items = self.stil.items
        previous = None
        for index in share:
            position = self.capture_position[index]
            load_item = items[position - 1]
            if previous is None and index == 0:
                scans = [item for item in items[:position] if item.kind == "scan"]
                for order, item in enumerate(scans):
                    self.add(self.forms(item), "chain test" if order else "setup state")
            elif previous is None:
                forms = [(levels, pulses, "x" * len(expected)) for levels, pulses, expected in self.forms(load_item)]
                self.add(forms, None)
            else:
                self.add(self.merged(load_item, items[self.capture_position[previous] + 1]), previous)
            self.add(self.forms(items[position]), None, index)
            previous = index
        self.add(self.forms(items[self.capture_position[previous] + 1]), previous)


def describe(stil, unload_of, cycle, capture_of, column, strobed):
    """Return the chain, cell and position that one scan strobe shows, or the port of a capture strobe."""
    output = strobed[column]
    if capture_of is not None:
        return {"capture_of": capture_of, "capture_vector": cycle, "port": output}
    chain = next((chain for chain in stil.chains if chain.scan_out == output), None)
    if chain is None or unload_of is None:
        return {"unload_of": unload_of, "cycle": cycle, "port": output}
    position = chain.length - cycle
    cell = chain.cells[position - 1][0] if 1 <= position <= chain.length else None
    return {"unload_of": unload_of, "cycle": cycle, "scan_out": output, "chain": chain.name, "position": position,
            "cell": cell}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--top-netlist", help="top netlist, needed at the top level")
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3, help="simulations at a time")
    parser.add_argument("--threads", type=int, default=2, help="simulator threads of each job")
    parser.add_argument("--patterns", help="patterns to play, such as 0,3,10-20 (default a sample)")
    parser.add_argument("--sample", type=int, default=32, help="size of the default sample")
    parser.add_argument("--seed", type=int, default=1, help="seed of the default sample")
    parser.add_argument("--time-limit", type=float, default=3600.0, metavar="SECONDS", help="limit of each job")
    parser.add_argument("--extra-verilog", action="append", default=[], metavar="FILE")
    arguments = parser.parse_args()
    if arguments.level == "top" and not arguments.top_netlist:
        parser.error("--top-netlist is needed at the top level")
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    start = time.time()
    result = {"generated_by": "tests/atpg/run_serial.py", "level": arguments.level,
              "stil": os.path.abspath(arguments.stil),
              "top_netlist": arguments.top_netlist and os.path.abspath(arguments.top_netlist),
              "channel_netlist": os.path.abspath(arguments.channel_netlist), "passed": False, "problems": [],
              "jobs": [], "mismatches": [], "output_mismatches": []}

    # Read the patterns and compose each job's vectors
    try:
        for path in (arguments.stil, arguments.channel_netlist) + (
                (arguments.top_netlist,) if arguments.level == "top" else ()):
            if not os.path.isfile(path):
                raise bench_files.BenchError(f"no file {path}")
        stil = stil_read.Stil(arguments.stil, say)
        say(f"read {arguments.stil} in {time.time() - start:.0f} s: {stil.pattern_count} patterns")
        netlist = arguments.top_netlist if arguments.level == "top" else arguments.channel_netlist
        bench_files.check_ports(stil, arguments.level, netlist)
        timing = bench_files.check_timing(stil)
        if arguments.patterns:
            sample = sorted(set(bench_files.parse_list(arguments.patterns)))
        else:
            sample = choose_sample(stil, arguments.sample, arguments.seed)
        if not sample or sample[0] < 0 or sample[-1] >= stil.pattern_count:
            raise bench_files.BenchError(f"sample {sample[:5]} is not among patterns 0 to {stil.pattern_count - 1}")
        procedures = sorted({item.name for item in stil.items if item.kind == "capture" and item.pattern in sample})
        say(f"sample of {len(sample)} patterns with captures {', '.join(procedures)}: "
            f"{','.join(str(index) for index in sample)}")
        strobed = list(stil.outputs)
        include_dir = os.path.join(out_dir, "include")
        os.makedirs(include_dir, exist_ok=True)
        bench_files.write_sizes(os.path.join(include_dir, "bench_sizes.vh"), len(stil.inputs), len(strobed), 0,
                                timing, arguments.level)
        bench_files.write_dut(os.path.join(include_dir, "bench_dut.vh"), arguments.level, stil.inputs, stil.outputs,
                              strobed)
        bench_files.write_cells(os.path.join(include_dir, "bench_cells.vh"), arguments.level, [], [], [])
        setup = Composer(stil, strobed)
        for item in stil.items:
            if item.kind == "setup":
                setup.add(setup.forms(item), "setup")
        edges = bench_files.check_reset_rule(stil, setup.forms_played)
        say(f"test setup keeps every clock still within one period of its {edges} reset edges")
        setup_path = os.path.join(out_dir, "setup.txt")
        with open(setup_path, "w") as handle:
            handle.write(f"{len(setup.lines)}\n")
            handle.writelines(setup.lines)
        files = bench_files.design_files(arguments.level, arguments.top_netlist, arguments.channel_netlist,
                                         out_dir, arguments.extra_verilog)
        jobs = []
        output_strobe_total = 0
        for number, share in enumerate(split_jobs(sample, arguments.jobs)):
            job_dir = os.path.join(out_dir, f"job_{number}")
            os.makedirs(job_dir, exist_ok=True)
            composer = Composer(stil, strobed)
            composer.compose(share)

            # Check the rule for reset edges over the job as played
            edges = bench_files.check_reset_rule(stil, setup.forms_played + composer.forms_played)
            composer.forms_played = []
            data = os.path.join(job_dir, "vectors.txt")
            with open(data, "w") as handle:
                handle.write(f"{len(composer.lines)}\n")
                handle.writelines(composer.lines)
            report = os.path.join(job_dir, "report.txt")
            if os.path.exists(report):
                os.remove(report)
            jobs.append((number, job_dir, share, data, report, setup.info + composer.info, composer.strobes))
            output_strobe_total += composer.output_strobes
            say(f"job {number}: patterns {','.join(str(index) for index in share)}, {len(composer.lines)} vectors, "
                f"{composer.strobes} strobes of which {composer.output_strobes} in the captures, every clock still "
                f"within one period of each of the {edges} reset edges")
    except (OSError, stil_read.StilError, bench_files.BenchError, KeyError) as error:
        say(f"FAIL {error}")
        result["problems"].append(str(error))
        with open(os.path.join(out_dir, "result.json"), "w") as handle:
            json.dump(result, handle, indent=1)
        return 1

    # Simulate the jobs side by side
    def one_job(job):
        number, job_dir, share, data, report, info, strobes = job
        plusargs = ["+mode=serial", f"+setup={setup_path}", f"+data={data}", f"+report={report}"]
        return bench_files.simulate(PREFIX, f"job {number}", job_dir, include_dir, files, plusargs,
                                    arguments.threads, arguments.time_limit)

    with ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        outcomes = list(pool.map(one_job, jobs))

    # Map every mismatch to its pattern, chain and cell
    total_strobes = 0
    speeds = []
    for (number, job_dir, share, data, report, info, strobes), (completed, problems, seconds, lines) in zip(
            jobs, outcomes):
        done = [line for _, line in lines if line.startswith("bench: DONE")]
        if done:
            words = done[0].split()
            if int(words[4]) != strobes:
                problems.append(f"the bench strobed {words[4]} times, {strobes} expected")
            total_strobes += int(words[4])
        progress = [(moment, int(line.split()[1])) for moment, line in lines
                    if line.startswith("bench: ") and line.split()[1].isdigit() and "vectors," in line]
        if len(progress) >= 2:
            speeds.append((progress[-1][1] - progress[0][1]) / (progress[-1][0] - progress[0][0]))
        mismatches = []
        if os.path.isfile(report):
            with open(report) as handle:
                for line in handle:
                    words = line.split()
                    if words and words[0] != "strobe":
                        problems.append(f"report line not understood: {line.strip()[:60]}")
                    elif words:
                        vector, column = int(words[1]), int(words[2])
                        record = describe(stil, *info[vector], column, strobed)
                        record.update({"vector": vector, "expected": words[3], "simulated": words[4]})
                        mismatches.append(record)
        elif completed:
            problems.append("no report")
        for record in mismatches[:10]:
            if "capture_of" in record:
                say(f"job {number}: capture of pattern {record['capture_of']} vector {record['capture_vector']} at "
                    f"output {record['port']}: expected {record['expected']}, simulated {record['simulated']}")
            else:
                say(f"job {number}: unload of pattern {record['unload_of']} cycle {record['cycle']} at "
                    f"{record.get('scan_out', record.get('port'))} ({record.get('cell')}): expected "
                    f"{record['expected']}, simulated {record['simulated']}")
        result["output_mismatches"] += [record for record in mismatches if "capture_of" in record]
        result["mismatches"] += [record for record in mismatches if "capture_of" not in record]
        result["jobs"].append({"job": number, "patterns": share, "completed": completed, "problems": problems,
                               "strobes": strobes, "mismatches": len(mismatches), "seconds": round(seconds, 1)})
        for problem in problems:
            say(f"job {number}: {problem}")

    # Report and decide
    if total_strobes == 0:
        result["problems"].append("no scan output is strobed")
    problems = [problem for job in result["jobs"] for problem in job["problems"]] + result["problems"]
    result["passed"] = not problems and not result["mismatches"] and not result["output_mismatches"]
    result["sample"] = sample
    result["strobes"] = total_strobes
    result["output_strobes"] = output_strobe_total
    result["failed_patterns"] = sorted({record["unload_of"] for record in result["mismatches"]} |
                                       {record["capture_of"] for record in result["output_mismatches"]},
                                       key=lambda value: (isinstance(value, str), str(value)))
    chosen = list(stil.patterns(set(sample)))
    result["unload_masked"] = sum(pattern["expected"].count("X") for pattern in chosen)
    result["outputs_masked"] = sum(pattern["outputs"].count("X") for pattern in chosen if pattern["pulses"])
    result["seconds"] = round(time.time() - start, 1)
    if speeds:
        result["cycles_per_second"] = round(sum(speeds) / len(speeds), 1)
    with open(os.path.join(out_dir, "result.json"), "w") as handle:
        json.dump(result, handle, indent=1)
    say(f"{len(sample)} patterns in {len(jobs)} jobs of {arguments.threads} threads, {total_strobes} strobes of which "
        f"{result['output_strobes']} at outputs in the captures, {len(result['mismatches'])} scan out mismatches and "
        f"{len(result['output_mismatches'])} output mismatches, {result['unload_masked']} unload bits and "
        f"{result['outputs_masked']} output bits masked, {result.get('cycles_per_second', 0):.0f} cycles per second "
        f"in each job, "
        f"{result['seconds']:.0f} s in all")
    say(("PASS" if result["passed"] else "FAIL") + f", result in {os.path.join(out_dir, 'result.json')}")
    return 0 if result["passed"] else 1


if __name__ == "__main__":
    sys.exit(main())
