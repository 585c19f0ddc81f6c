#!/usr/bin/env python3
"""Negative runs of the pattern checks: an expected unload bit, an expected output and a reset step changed."""

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import stil_read  # noqa: E402

PREFIX = "negative"
results = []


def say(text):
    print(f"{PREFIX}: {text}", flush=True)


def report(name, passed, text=""):
    results.append(passed)
    say(f"{'PASS' if passed else 'FAIL'} {name}{': ' + text if text else ''}")


def choose_strobe(stil, pattern):
    """Return the unload call, chain, cycle and cell of a known expected bit of one pattern."""
    position = next(index for index, item in enumerate(stil.items) if item.pattern == pattern)
    unload = stil.items[position + 1]
    for offset in range(len(stil.chains)):
        chain = stil.chains[(pattern + offset) % len(stil.chains)]
        data = unload.parameters[chain.scan_out][1]
        for cycle in range(chain.length // 3, chain.length):
            if data[cycle] in "LH":
                cell = chain.cells[chain.length - cycle - 1][0]
                return unload, chain, cycle, cell
    raise stil_read.StilError(f"pattern {pattern} has no known expected bit")


def flip(stil, unload, chain, cycle, source, copy):
    """Copy the STIL file with one ScanOut character of the call turned from L to H or back."""
    entry = unload.parameters[chain.scan_out][3]
    count = 0
    offset = None
    for kind, text, position in entry.words[2:]:
        if count + len(text) > cycle:
            offset = position + cycle - count
            break
        count += len(text)
    with open(source) as handle:
        text = handle.read()
    old = text[offset]
    if old not in "LH":
        raise stil_read.StilError(f"character {old!r} at offset {offset} is not a strobe")
    new = "H" if old == "L" else "L"
    with open(copy, "w") as handle:
        handle.write(text[:offset] + new + text[offset + 1:])
    return old, new


def choose_output(stil, pattern):
    """Return the capture call, its output parameter, the position and port of a strobed output of one pattern."""
    item = next(item for item in stil.items if item.pattern == pattern and item.kind == "capture")
    for name, (members, data, _, _) in item.parameters.items():
        if stil.direction[members[0]] != "Out":
            continue
        for position in range(len(data)):
            index = (position + 7 * pattern) % len(data)
            if data[index] in "LH":
                return item, name, index, members[index]
    raise stil_read.StilError(f"pattern {pattern} strobes no output")


def flip_parameter(item, name, index, source, copy):
    """Copy the STIL file with one character of a call's parameter turned from L to H or back."""
    entry = item.parameters[name][3]
    count = 0
    offset = None
    for _, text, position in entry.words[2:]:
        if count + len(text) > index:
            offset = position + index - count
            break
        count += len(text)
    with open(source) as handle:
        text = handle.read()
    old = text[offset]
    if old not in "LH":
        raise stil_read.StilError(f"character {old!r} at offset {offset} is not a strobe")
    new = "H" if old == "L" else "L"
    with open(copy, "w") as handle:
        handle.write(text[:offset] + new + text[offset + 1:])
    return old, new


def change_step(source, copy, procedure, old_statement, new_statement):
    """Copy the STIL file with the first step vector of a procedure that matches old_statement rewritten."""
    with open(source) as handle:
        text = handle.read()
    start = text.index(f'   "{procedure}" {{')
    end = text.index("\n   }\n", start)
    body = text[start:end]
    if old_statement not in body:
        raise stil_read.StilError(f"procedure {procedure} has no vector {old_statement}")
    with open(copy, "w") as handle:
        handle.write(text[:start] + body.replace(old_statement, new_statement, 1) + text[end:])


def first(pattern, replacement):
    """Return a change of the file text at the first match of a pattern."""
    return lambda text: re.sub(pattern, replacement, text, count=1, flags=re.S | re.M)


# Changes that the reader must refuse, each with the reason
READER_CASES = [
    ("repeat in vector data", first(r'("capture_clocks" = )(P+);', lambda match: match.group(1) +
                                    "\\r" + str(len(match.group(2))) + " P;")),
    ("Loop in the Pattern block", first(r'("test_setup": Macro "test_setup";)',
                                        r'\1\n   Loop 1 { W "tester_cycle"; }')),
    ("unknown input event", first(r"D/U;", "N/U;")),
    ("time with an expression", first(r"Period '10ns';", "Period '5ns+5ns';")),
    ("scan data one cycle short", first(r'("pattern_0_load": Call "load_unload" \{\s*"scan_in\[0\]" =\s*)[01]',
                                        r"\1")),
    ("free input data one character long", first(r'("pattern_0_capture": Call "\w+" \{\s*"free_inputs" =\s*)',
                                                 r"\g<1>0")),
    ("ScanLength against ScanCells", first(r"ScanLength (\d+);",
                                           lambda match: f"ScanLength {int(match.group(1)) - 1};")),
    ("named Timing block", first(r"^Timing \{", 'Timing "other" {')),
    ("unknown block", first(r"^(Signals \{)", r'UserKeywords Marker;\n\n\1')),
    ("InOut signal", first(r'" In;', '" InOut;')),
    ("capture without an unload", first(r'   "final_unload": Call "load_unload" \{.*?\n   \}\n', "")),
    ("missing closing brace", lambda text: text.rstrip()[:-1]),
    ("ScanIn that is an output", first(r'ScanIn "scan_in\[0\]";', 'ScanIn "scan_out[0]";')),
]


def check_reader(source, out_dir):
    """Change a copy of the file in each way the reader must refuse, and see that it does."""
    with open(source) as handle:
        text = handle.read()
    for name, change in READER_CASES:
        changed = change(text)
        path = os.path.join(out_dir, "reader_case.stil")
        with open(path, "w") as handle:
            handle.write(changed)
        if changed == text:
            report(f"reader refuses {name}", False, "the change did not apply")
            continue
        try:
            stil = stil_read.Stil(path)
            list(stil.patterns())
            report(f"reader refuses {name}", False, "the file was accepted")
        except stil_read.StilError as error:
            report(f"reader refuses {name}", True, str(error).replace(path, "copy"))


def run(command, label):
    say(f"{label}: {' '.join(command)}")
    completed = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in completed.stdout.splitlines():
        if line.startswith(("forced: PASS", "forced: FAIL", "serial: PASS", "serial: FAIL")) or \
                " mismatches in " in line or "cycle" in line and "expected" in line:
            say(f"{label}: {line}")
    return completed.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--top-netlist", help="top netlist, needed at the top level")
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pattern", type=int, default=1, help="pattern whose expected bits are changed")
    parser.add_argument("--reset-pattern", type=int, help="reset pattern whose step is changed (default the first)")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)

    # Refuse files that the reader does not understand
    check_reader(arguments.stil, out_dir)

    # Change one expected bit
    try:
        stil = stil_read.Stil(arguments.stil)
        unload, chain, cycle, cell = choose_strobe(stil, arguments.pattern)
        copy = os.path.join(out_dir, "changed.stil")
        old, new = flip(stil, unload, chain, cycle, arguments.stil, copy)
        changed = stil_read.Stil(copy)
        before = next(pattern for pattern in stil.patterns() if pattern["index"] == arguments.pattern)
        after = next(pattern for pattern in changed.patterns() if pattern["index"] == arguments.pattern)
        differing = [index for index, (a, b) in enumerate(zip(before["expected"], after["expected"])) if a != b]
        names = stil.cell_names()
        if [names[index] for index in differing] != [cell]:
            raise stil_read.StilError(f"the copy differs at cells {differing}, not at {cell} alone")
    except (OSError, stil_read.StilError) as error:
        report("changed copy", False, str(error))
        return 1
    say(f"pattern {arguments.pattern}: {chain.scan_out} unload cycle {cycle} changed from {old} to {new}, so "
        f"{cell} (cell {differing[0]}) is expected {after['expected'][differing[0]]} instead of "
        f"{before['expected'][differing[0]]}")

    # Change one expected output and one reset step
    try:
        item, group, index, port = choose_output(stil, arguments.pattern)
        output_copy = os.path.join(out_dir, "changed_output.stil")
        output_old, output_new = flip_parameter(item, group, index, arguments.stil, output_copy)
        changed = stil_read.Stil(output_copy)
        before = next(stil.patterns({arguments.pattern}))
        after = next(changed.patterns({arguments.pattern}))
        differing = [stil.outputs[position] for position, (a, b) in
                     enumerate(zip(before["outputs"], after["outputs"])) if a != b]
        if differing != [port] or before["expected"] != after["expected"]:
            raise stil_read.StilError(f"the copy differs at outputs {differing}, not at {port} alone")
        resets = [item for item in stil.items if item.kind == "capture" and stil.capture_plan(item)["steps"]]
        if arguments.reset_pattern is not None:
            resets = [item for item in resets if item.pattern == arguments.reset_pattern]
        if not resets:
            raise stil_read.StilError("no reset pattern to change")
        reset = resets[0]
        plan = stil.capture_plan(reset)
        pulsed = next(step for step in plan["steps"] if step[1])
        clocks = stil.groups["clocks"]
        pulse_text = '"clocks" = ' + "".join("P" if clock in pulsed[1] else "0" for clock in clocks) + ";"
        still_text = '"clocks" = ' + "0" * len(clocks) + ";"
        step_copy = os.path.join(out_dir, "changed_step.stil")
        change_step(arguments.stil, step_copy, reset.name, pulse_text, still_text)
        rule_copy = os.path.join(out_dir, "broken_rule.stil")
        if plan["steps"][-1][1]:
            raise stil_read.StilError(f"the last step of {reset.name} pulses a clock")
        with open(arguments.stil) as handle:
            text = handle.read()
        start = text.index(f'   "{reset.name}" {{')
        end = text.index("\n   }\n", start)
        last = text.rindex("\n      V {", start, end)
        line_end = text.index("\n", last + 1)
        line = text[last:line_end]
        if still_text not in line:
            raise stil_read.StilError(f"the last vector of {reset.name} does not stop the clocks")
        with open(rule_copy, "w") as handle:
            handle.write(text[:last] + line.replace(still_text, pulse_text) + text[line_end:])
        after_step = next(stil_read.Stil(step_copy).patterns({reset.pattern}))
        if after_step["steps"] == plan["steps"]:
            raise stil_read.StilError("the changed step copy reads as the original")
    except (OSError, stil_read.StilError, StopIteration) as error:
        report("changed copies", False, str(error))
        return 1
    say(f"pattern {arguments.pattern}: output {port} changed from {output_old} to {output_new}")
    say(f"pattern {reset.pattern} ({reset.name}): step '{stil_read.step_text(pulsed)}' loses its pulse in one copy, "
        f"and the release step pulses in another")

    # Run both checks on the original and on the copies
    common = ["--level", arguments.level, "--channel-netlist", arguments.channel_netlist, "--jobs", "1",
              "--threads", str(arguments.threads)]
    if arguments.top_netlist:
        common += ["--top-netlist", arguments.top_netlist]
    cases = [("sound", arguments.stil, arguments.pattern), ("changed", copy, arguments.pattern),
             ("output", output_copy, arguments.pattern), ("sound_reset", arguments.stil, reset.pattern),
             ("step", step_copy, reset.pattern), ("rule", rule_copy, reset.pattern)]
    outcome = {}
    for check in ("forced", "serial"):
        for name, stil_path, pattern in cases:
            folder = os.path.join(out_dir, f"{check}_{name}")
            status = run([sys.executable, os.path.join(HERE, f"run_{check}.py"), "--stil", stil_path, "--out",
                          folder, "--patterns", str(pattern)] + common, f"{check} {name}")
            path = os.path.join(folder, "result.json")
            result = json.load(open(path)) if os.path.isfile(path) else {}
            outcome[(check, name)] = (status, result)

    # Judge the outcomes
    for check in ("forced", "serial"):
        for name in ("sound", "sound_reset"):
            status, result = outcome[(check, name)]
            report(f"{check} passes on the original ({name})", status == 0 and result.get("passed") is True,
                   f"status {status}")
    status, result = outcome[("forced", "changed")]
    records = [(index, record["cell"]) for index, entry in result.get("patterns", {}).items()
               for record in entry["mismatches"]]
    report("forced fails on the copy at that pattern and cell alone",
           status == 1 and records == [(str(arguments.pattern), cell)], f"status {status}, mismatches {records}")
    status, result = outcome[("serial", "changed")]
    records = [(record["unload_of"], record["scan_out"], record["cycle"], record.get("cell"))
               for record in result.get("mismatches", [])]
    report("serial fails on the copy at that unload strobe alone",
           status == 1 and records == [(arguments.pattern, chain.scan_out, cycle, cell)],
           f"status {status}, mismatches {records}")
    status, result = outcome[("forced", "output")]
    records = [(index, record["port"]) for index, entry in result.get("patterns", {}).items()
               for record in entry.get("output_mismatches", [])]
    cells = [record for entry in result.get("patterns", {}).values() for record in entry["mismatches"]]
    report("forced fails on the output copy at that pattern and port alone",
           status == 1 and records == [(str(arguments.pattern), port)] and not cells,
           f"status {status}, output mismatches {records}, cell mismatches {len(cells)}")
    status, result = outcome[("serial", "output")]
    records = [(record["capture_of"], record["port"]) for record in result.get("output_mismatches", [])]
    report("serial fails on the output copy at that pattern and port alone",
           status == 1 and records == [(arguments.pattern, port)] and not result.get("mismatches"),
           f"status {status}, output mismatches {records}, unload mismatches {len(result.get('mismatches', []))}")
    status, result = outcome[("forced", "step")]
    failed = result.get("failed_patterns", [])
    count = sum(len(entry["mismatches"]) for entry in result.get("patterns", {}).values())
    report("forced fails on the step copy at that reset pattern", status == 1 and failed == [reset.pattern],
           f"status {status}, failed patterns {failed}, {count} cell mismatches")
    status, result = outcome[("serial", "step")]
    failed = result.get("failed_patterns", [])
    report("serial fails on the step copy at that reset pattern's unload", status == 1 and failed == [reset.pattern],
           f"status {status}, failed patterns {failed}, {len(result.get('mismatches', []))} unload mismatches")
    for check in ("forced", "serial"):
        status, result = outcome[(check, "rule")]
        problems = " ".join(result.get("problems", []))
        report(f"{check} refuses a release step that pulses a clock", status == 1 and "within one period" in problems,
               problems[:120] or f"status {status}")
    say(f"{results.count(True)} passed, {results.count(False)} failed")
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
