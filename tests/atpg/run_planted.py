#!/usr/bin/env python3
"""Planted stuck-at faults on the routed netlists."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
PARTITION_MODULE = "rfdac_channel"
TOP_MODULE = "rfdac_top"
PARAMETER = "PLANTED"
OPEN_NET = "planted_open"
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class PlantError(Exception):
    pass


def say(text):
    print(f"planted: {text}", flush=True)


def plain(name):
    return name.replace("\\", "").strip()


# Fault list and scan cells

def read_faults(path):
    """Return the faults of a fault report as dictionaries, in file order."""
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) not in (6, 8) or "/" not in words[3] or words[4] not in ("sa0", "sa1"):
                raise PlantError(f"{path}:{number}: line not understood: {line.rstrip()}")
            instance, pin = words[3].rsplit("/", 1)
            fault = {"id": words[0], "group": words[1], "module": words[2], "instance": instance, "pin": pin,
                     "value": int(words[4][2]), "class": words[5]}
            if len(words) == 8:
                fault["pattern"], fault["cell"] = int(words[6]), int(words[7])
            elif words[5] == "DT":
                raise PlantError(f"{path}:{number}: DT fault without its pattern and cell")
            faults.append(fault)
    if not faults:
        raise PlantError(f"{path}: no faults")
    return faults


def read_cells(path):
    """Return the flop name of every scan cell index."""
    cells = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            cells[int(words[0])] = words[5]
    if not cells:
        raise PlantError(f"{path}: no scan cells")
    return cells


def choose(faults, count, seed):
    """Draw the DT faults and the RE fault at a fixed seed."""
    generator = random.Random(seed)
    detected = [fault for fault in faults if fault["class"] == "DT"]
    redundant = [fault for fault in faults if fault["class"] == "RE"]
    if len(detected) < count:
        raise PlantError(f"only {len(detected)} DT faults for {count} plants")
    if not redundant:
        raise PlantError("no RE fault in the report")
    chosen = generator.sample(detected, count)
    chosen.append(generator.choice(redundant))
    return chosen


# Netlist edits
# The eight partitions share one module, and the forced-load bench names the
# cells of a partition through instances of rfdac_channel, so a renamed module
# copy would hide the partition from it. A partition fault is therefore planted
# in the shared module under a parameter PLANTED that is 0 by default, and a
# defparam in the top sets it to 1 for the one faulty instance.

def module_span(text, module):
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise PlantError(f"no module {module}")
    end = text.find("\nendmodule", start.end())
    if end < 0:
        raise PlantError(f"module {module} has no endmodule")
    return start.start(), end + len("\nendmodule")


def output_pins(cell):
    """Return the output pins of a kit cell or the macro, by the kit's pin names."""
    if cell.startswith("fakeram"):
        return {"rd_out"}
    return {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def plant_in_module(text, instance, pin, value, condition=None):
    """Return module text with one pin of one instance stuck at a value, and a description.

    An input pin takes the constant. An output pin drives a new open net, and
    the old net is driven by an assign of the constant. With a condition (a
    parameter name), the fault is present only where the parameter is 1.
    """
    statement = None
    for match in INSTANCE.finditer(text):
        if plain(match.group(2)) == instance and match.group(1) not in ("module", "input", "output", "wire"):
            statement = match
            break
    if statement is None:
        raise PlantError(f"no instance {instance}")
    end = text.find(";", statement.end())
    body = text[statement.end():end]
    connection = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(\s*([^()]*?)\s*\)", body)
    if not connection:
        raise PlantError(f"instance {instance} has no connected pin {pin}")
    net = connection.group(1)
    if not net or net.startswith("{"):
        raise PlantError(f"{instance}/{pin} is connected to '{net}', not to one net")
    constant = f"1'b{value}"
    if pin in output_pins(statement.group(1)):
        if re.search(r"\b" + OPEN_NET + r"\b", text):
            raise PlantError(f"net {OPEN_NET} exists already")
        driven = constant if condition is None else f"{condition} ? {constant} : {OPEN_NET}"
        replaced = body[:connection.start(1)] + OPEN_NET + body[connection.end(1):]
        text = text[:statement.end()] + replaced + text[end:]
        header_end = text.find(";") + 1
        closing = text.rfind("\nendmodule")
        text = (text[:header_end] + f"\n wire {OPEN_NET};" + text[header_end:closing] +
                f"\n assign {net} = {driven};" + text[closing:])
        return text, f"output pin moved to {OPEN_NET}, {net.strip()} driven by {driven}"
    taken = constant if condition is None else f"{condition} ? {constant} : {net}"
    replaced = body[:connection.start(1)] + taken + body[connection.end(1):]
    return text[:statement.end()] + replaced + text[end:], f"input pin takes {taken} instead of {net.strip()}"


def plant(fault, level, top_text, channel_text):
    """Return the top and partition netlists with the fault planted, and a description of the edit."""
    instance = fault["instance"]
    partition = re.match(r"^(u_ch\d+)\.(.+)$", instance)
    if level == "partition":
        start, end = module_span(channel_text, PARTITION_MODULE)
        module, edit = plant_in_module(channel_text[start:end], instance, fault["pin"], fault["value"])
        return top_text, channel_text[:start] + module + channel_text[end:], edit
    if partition and fault["group"] != "top":
        start, end = module_span(channel_text, PARTITION_MODULE)
        module, edit = plant_in_module(channel_text[start:end], partition.group(2), fault["pin"], fault["value"],
                                       PARAMETER)
        header_end = module.find(";") + 1
        module = module[:header_end] + f"\n parameter {PARAMETER} = 0;" + module[header_end:]
        channel = channel_text[:start] + module + channel_text[end:]
        start, end = module_span(top_text, TOP_MODULE)
        if not re.search(r"^[ \t]*" + PARTITION_MODULE + r"[ \t]+" + partition.group(1) + r"\s*\(",
                         top_text[start:end], re.M):
            raise PlantError(f"no instance {partition.group(1)} of {PARTITION_MODULE} in the top")
        closing = end - len("\nendmodule")
        top = top_text[:closing] + f"\n defparam {partition.group(1)}.{PARAMETER} = 1;" + top_text[closing:]
        return top, channel, f"{edit}, in the shared module, with {PARAMETER} = 1 for {partition.group(1)} only"
    start, end = module_span(top_text, TOP_MODULE)
    module, edit = plant_in_module(top_text[start:end], instance, fault["pin"], fault["value"])
    return top_text[:start] + module + top_text[end:], channel_text, edit


# Forced-load runs

def run_forced(arguments, label, top, channel, patterns):
    """Run the forced-load bench; return its exit status and result."""
    folder = os.path.join(arguments.out, label)
    # Keep to the thread budget: each job gets one simulator thread
    command = [sys.executable, arguments.forced, "--level", arguments.level, "--stil", arguments.stil,
               "--top-netlist", top, "--channel-netlist", channel, "--out", folder, "--jobs", str(arguments.jobs),
               "--threads", "1"]
    if patterns is not None:
        listed = patterns if isinstance(patterns, str) else ",".join(str(pattern) for pattern in patterns)
        command += ["--patterns", listed]
    log = folder + ".log"
    os.makedirs(os.path.dirname(log), exist_ok=True)
    say(f"{label}: run_forced on {'every pattern' if patterns is None else 'patterns ' + command[-1]}, "
        f"log in {log}")
    started = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    path = os.path.join(folder, "result.json")
    if not os.path.isfile(path):
        raise PlantError(f"{label}: run_forced wrote no result.json (status {status}, log {log})")
    with open(path) as handle:
        result = json.load(handle)
    say(f"{label}: run_forced exit {status} after {time.time() - started:.0f} s")
    return status, result


def sample_patterns(arguments, count):
    """Return a list of count patterns drawn at the seed from the pattern file."""
    if not arguments.patterns_file:
        raise PlantError("a sample of patterns needs --patterns-file")
    with open(arguments.patterns_file) as handle:
        total = sum(1 for line in handle if line.startswith("pattern "))
    if not 0 < count <= total:
        raise PlantError(f"a sample of {count} patterns from {total}")
    chosen = sorted(random.Random(arguments.seed).sample(range(total), count))
    say(f"sample of {count} of the {total} patterns for the RE fault, drawn at seed {arguments.seed}")
    return ",".join(str(pattern) for pattern in chosen)


def bench_problems(result):
    return result["problems"] + [problem for job in result["jobs"] for problem in job["problems"]]


def pattern_outcome(result, pattern):
    """Return (mismatching flops, flops whose load failed) of one pattern of a forced-load result."""
    entry = result["patterns"].get(str(pattern))
    if entry is None:
        return set(), set()
    return ({plain(record["cell"]) for record in entry["mismatches"]},
            {plain(record["cell"]) for record in entry["load_errors"]})


def main():
    parser = argparse.ArgumentParser(description="Plant stuck-at faults that the pattern generator reports and "
                                                 "check that the simulator sees each as predicted.")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--faults", required=True, help="faults.txt of the pattern generator")
    parser.add_argument("--cells", required=True, help="scan_cells.txt of the same run")
    parser.add_argument("--stil", required=True, help="STIL patterns of the same run")
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "eco", "rfdac_top", "eco",
                                                               "rfdac_top.v"))
    parser.add_argument("--channel-netlist", default=os.path.join(ROOT, "build", "eco", "rfdac_channel", "eco",
                                                                   "rfdac_channel.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "atpg", "planted"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=10, help="DT faults to plant")
    parser.add_argument("--redundant-patterns", default="all",
                        help="patterns for the RE fault: all, a list such as 0-199, or sample:N for N patterns "
                             "drawn at the seed (needs --patterns-file)")
    parser.add_argument("--patterns-file", help="patterns.txt of the same run, for the pattern count of a sample")
    parser.add_argument("--forced", default=os.path.join(HERE, "run_forced.py"))
    parser.add_argument("--negative", action="store_true",
                        help="plant wrong faults: each DT site at the other value, and a DT fault in place of the "
                             "RE fault; pass only if every check fails")
    arguments = parser.parse_args()
    started = time.time()
    outcomes = []
    try:
        for path in (arguments.faults, arguments.cells, arguments.stil, arguments.top_netlist,
                     arguments.channel_netlist, arguments.forced):
            if not os.path.isfile(path):
                raise PlantError(f"no file {path}")
        arguments.out = os.path.abspath(arguments.out)
        os.makedirs(arguments.out, exist_ok=True)
        faults = read_faults(arguments.faults)
        cells = read_cells(arguments.cells)
        chosen = choose(faults, arguments.count, arguments.seed)
        say(f"{len(faults)} faults in {arguments.faults}; drew {arguments.count} DT and 1 RE at seed "
            f"{arguments.seed}")

        # Plant wrong faults for the negative run
        # A one-pulse pattern that detects a stuck-at-v fault on a data pin drives
        # the pin to the other value, so the pin stuck at that value leaves the
        # pattern's result unchanged. A clock pin or a multi-pulse pattern can
        # break this, and then shows as a plant that was not caught.
        if arguments.negative:
            substitute = dict(chosen[0], **{"class": "RE"})
            chosen = [dict(fault, value=1 - fault["value"]) for fault in chosen[:-1]] + [substitute]
            say("negative run: every DT site planted at the other value, and DT fault "
                f"{substitute['instance']}/{substitute['pin']} sa{substitute['value']} in place of the RE fault")
        with open(arguments.top_netlist) as handle:
            top_text = handle.read()
        with open(arguments.channel_netlist) as handle:
            channel_text = handle.read()

        # Check the unplanted netlists on the predicted patterns
        predicted = sorted({fault["pattern"] for fault in chosen if fault["class"] == "DT"})
        status, result = run_forced(arguments, "baseline", arguments.top_netlist, arguments.channel_netlist,
                                    predicted)
        if status != 0 or not result["passed"]:
            raise PlantError(f"the unplanted netlists fail on patterns {result.get('failed_patterns')} of "
                             f"{predicted}, so a planted mismatch could not be told apart")
        say(f"baseline: patterns {','.join(map(str, predicted))} match on the unplanted netlists")

        # Plant each fault and run its patterns
        for number, fault in enumerate(chosen):
            label = f"{'dt' if fault['class'] == 'DT' else 're'}{number}"
            name = f"{fault['instance']}/{fault['pin']} sa{fault['value']}"
            folder = os.path.join(arguments.out, label)
            os.makedirs(folder, exist_ok=True)
            top, channel, edit = plant(fault, arguments.level, top_text, channel_text)
            paths = []
            for text, original, base in ((top, top_text, arguments.top_netlist),
                                         (channel, channel_text, arguments.channel_netlist)):
                if text is original:
                    paths.append(base)
                    continue
                path = os.path.join(folder, os.path.basename(base))
                with open(path, "w") as handle:
                    handle.write(f"// generated by tests/atpg/run_planted.py: {name} planted\n" + text)
                paths.append(path)
            say(f"{label}: {fault['class']} {name} (group {fault['group']}, {fault['module']}): {edit}")
            if fault["class"] == "DT":
                flop = plain(cells[fault["cell"]])
                status, result = run_forced(arguments, f"{label}/forced", paths[0], paths[1], [fault["pattern"]])
                mismatches, load_errors = pattern_outcome(result, fault["pattern"])
                failed = fault["pattern"] in result["failed_patterns"]
                passed = status != 0 and failed and flop in mismatches
                text = (f"pattern {fault['pattern']} {'fails' if failed else 'passes'} with mismatches at "
                        f"{len(mismatches)} flops, {'including' if flop in mismatches else 'NOT including'} the "
                        f"predicted cell {fault['cell']} ({flop})"
                        + (f", and {len(load_errors)} load errors" if load_errors else ""))
                if str(fault["pattern"]) not in result["patterns"]:
                    passed = False
                    text = f"pattern {fault['pattern']} was not simulated: {'; '.join(bench_problems(result))}"
            else:
                patterns = None if arguments.redundant_patterns == "all" else arguments.redundant_patterns
                if patterns and patterns.startswith("sample:"):
                    patterns = sample_patterns(arguments, int(patterns.split(":")[1]))
                if arguments.negative:
                    patterns = str(fault["pattern"])
                status, result = run_forced(arguments, f"{label}/forced", paths[0], paths[1], patterns)
                run = len(result["patterns"])
                problems = bench_problems(result)
                passed = status == 0 and result["passed"] and not result["failed_patterns"]
                text = (f"{run} patterns run ({'every pattern' if patterns is None else 'a chosen set'}), "
                        f"{len(result['failed_patterns'])} with mismatches"
                        + (f", {len(problems)} bench problems: {problems[0]}" if problems else ""))
            say(f"{label}: {'PASS' if passed else 'FAIL'} {name}: {text}")
            outcomes.append({"label": label, "fault": name, "class": fault["class"], "group": fault["group"],
                             "module": fault["module"], "edit": edit, "passed": passed, "result": text})
    except (OSError, PlantError, KeyError, ValueError) as error:
        say(f"FAIL {type(error).__name__}: {error}")
        return 1

    with open(os.path.join(arguments.out, "planted.json"), "w") as handle:
        json.dump({"generated_by": "tests/atpg/run_planted.py", "level": arguments.level,
                   "seed": arguments.seed, "negative": arguments.negative, "faults": outcomes}, handle, indent=1)
    failed = [outcome for outcome in outcomes if not outcome["passed"]]
    if arguments.negative:
        caught = len(failed) == len(outcomes)
        say(f"negative run: {len(failed)} of {len(outcomes)} wrong plants fail their check")
        say(f"{'PASS' if caught else 'FAIL'} negative run in {time.time() - started:.0f} s")
        return 0 if caught else 1
    say(f"{len(outcomes) - len(failed)} of {len(outcomes)} planted faults behave as predicted")
    say(f"{'PASS' if not failed else 'FAIL'} in {time.time() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
