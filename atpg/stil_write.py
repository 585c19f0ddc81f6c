#!/usr/bin/env python3
# STIL writer of the stuck-at patterns

import argparse
import json
import os
import re
import sys
import time

GENERATOR = "atpg/stil_write.py"
PARTITION_INSTANCE = "u_ch0"
PARTITION_CHAINS = 4
CAPTURE_CLOCKS = ("core_clk", "pclk")
TEST_CLOCK = "tck"
RESETS = ("core_rst_n", "presetn", "trst_n")
# Inputs that are neither free nor driven by the scan protocol hold these
# levels, and every other such input holds 0. TMS stays high so that the TAP
# remains in Test-Logic-Reset whatever tck does, as the pattern generator's
# constraints assume.
HELD_LEVELS = {"tap_tms": 1}
TIMING_NAME = "tester_cycle"
PERIOD_NS = 10
STROBE_NS = 4
RISE_NS = 5
FALL_NS = 9.5
FLUSH = "0011"
STANDARD_CAPTURES = (("core_clk", 1), ("core_clk", 2), ("core_clk", 3), ("pclk", 1))
SETUP_CLOCK_PULSES = 4
SETUP_TEST_CLOCK_PULSES = 2
LINE_WIDTH = 100
STROBES = str.maketrans("01", "LH")


class WriteError(Exception):
    pass


def quoted(name):
    return f'"{name}"'


def wrapped(items, indent, separator=" "):
    """Return items joined into lines of at most LINE_WIDTH characters."""
    lines = []
    line = ""
    for item in items:
        if line and len(indent) + len(line) + len(separator) + len(item) > LINE_WIDTH:
            lines.append(indent + line + separator.rstrip())
            line = item
        else:
            line = line + separator + item if line else item
    if line:
        lines.append(indent + line)
    return "\n".join(lines)


def chunked(text, indent):
    """Return a long waveform string cut into lines."""
    width = LINE_WIDTH - len(indent)
    return "\n".join(indent + text[start:start + width] for start in range(0, len(text), width))


def indented(text, indent):
    return "\n".join(indent + line for line in text.split("\n"))


def read_ports(netlist, module):
    """Return (name, direction, width) of every port in the module header's order."""
    with open(netlist) as handle:
        text = handle.read(4 << 20)
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not start:
        raise WriteError(f"{netlist}: no module {module}")
    order = [name.strip() for name in start.group(1).split(",")]
    declared = {}
    for statement in text[start.end():].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] not in ("input", "output", "inout"):
            if len(declared) == len(order):
                break
            if words[0] == "wire":
                continue
            raise WriteError(f"{netlist}: statement before the ports are declared: {statement.strip()[:60]}")
        match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)$", statement.strip())
        if not match:
            raise WriteError(f"{netlist}: port declaration not understood: {statement.strip()[:60]}")
        if match.group(1) == "inout":
            raise WriteError(f"{netlist}: inout port {match.group(4)} is not supported")
        high, low = match.group(2), match.group(3)
        if high is not None and int(low) != 0:
            raise WriteError(f"{netlist}: port {match.group(4)} does not start at bit 0")
        declared[match.group(4)] = (match.group(1), int(high) + 1 if high is not None else 0)
    if sorted(declared) != sorted(order):
        raise WriteError(f"{netlist}: header ports and declarations differ")
    return [(name, declared[name][0], declared[name][1]) for name in order]


def port_bits(ports, direction):
    """Return the bit names of the ports of one direction, bit 0 of each bus first."""
    bits = []
    for name, port_direction, width in ports:
        if port_direction != direction:
            continue
        if width == 0:
            bits.append(name)
        else:
            bits.extend(f"{name}[{index}]" for index in range(width))
    return bits


def read_chains(path, level):
    """Return the chains of the level: scan_in bit, scan_out bit, inverting, clocks, cells."""
    with open(path) as handle:
        description = json.load(handle)
    chains = []
    for chain in description["chains"]:
        if level == "partition":
            if not chain["level"].startswith(f"{PARTITION_INSTANCE} "):
                continue
            prefix = PARTITION_INSTANCE + "."
            if any(not flop["name"].startswith(prefix) for flop in chain["flops"]):
                raise WriteError(f"{path}: a flop of {chain['level']} is outside {PARTITION_INSTANCE}")
            cells = [(flop["name"][len(prefix):], flop["inversion"]) for flop in chain["flops"]]
        else:
            cells = [(flop["name"], flop["inversion"]) for flop in chain["flops"]]
        if len(cells) != chain["length"]:
            raise WriteError(f"{path}: chain at scan_in[{chain['scan_in']}] lists {len(cells)} flops for a length "
                             f"of {chain['length']}")
        chains.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "inverting": chain["inverting"],
                       "clocks": chain["clocks"], "cells": cells})
    chains.sort(key=lambda chain: chain["scan_in"])
    if level == "partition":
        for index, chain in enumerate(chains):
            chain["scan_in"] = chain["scan_out"] = index
        if len(chains) != PARTITION_CHAINS:
            raise WriteError(f"{path}: {len(chains)} chains of {PARTITION_INSTANCE}, expected {PARTITION_CHAINS}")
    if [chain["scan_in"] for chain in chains] != list(range(len(chains))):
        raise WriteError(f"{path}: chains are not at scan_in bits 0 to {len(chains) - 1}")
    return chains


def parse_step(words, where):
    """Return (assignments, pulsed ports) of the words of a step line after 'step'."""
    assignments = []
    pulses = []
    pulsing = False
    for word in words:
        if word == "pulse" and not pulsing:
            pulsing = True
        elif pulsing:
            pulses.append(word)
        else:
            match = re.match(r"^([\w\[\]]+)=([01])$", word)
            if not match:
                raise WriteError(f"{where}: step word {word} not understood")
            assignments.append((match.group(1), int(match.group(2))))
    if pulsing and not pulses:
        raise WriteError(f"{where}: step pulses no port")
    return tuple(assignments), tuple(pulses)


def read_patterns(path, cell_count):
    """Yield the header and then every pattern of the pattern file, in file order."""
    header = {"comments": [], "cells": None, "pis": None, "pos": None}
    pattern = None
    expected_index = 0
    header_given = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            if not line.strip():
                continue
            if line.startswith("#"):
                if header["cells"] is None:
                    header["comments"].append(line[1:].strip())
                continue
            words = line.split()
            if words[0] == "cells" and header["cells"] is None and len(words) == 2:
                header["cells"] = int(words[1])
                if header["cells"] != cell_count:
                    raise WriteError(f"{where}: {header['cells']} cells, the scan description has {cell_count}")
            elif words[0] in ("pis", "pos") and header[words[0]] is None and header["cells"] is not None \
                    and not header_given:
                if len(words) < 2 or int(words[1]) != len(words) - 2:
                    raise WriteError(f"{where}: {words[0]} count and names differ")
                if words[0] == "pos" and header["pis"] is None:
                    raise WriteError(f"{where}: pos before pis")
                header[words[0]] = words[2:]
            elif words[0] == "pattern" and header["pis"] is not None:
                if not header_given:
                    header_given = True
                    yield header
                if pattern is not None:
                    raise WriteError(f"{where}: pattern {pattern['index']} is incomplete")
                if len(words) != 5 or not words[1].isdigit() or not words[4].isdigit():
                    raise WriteError(f"{where}: pattern line not understood")
                if int(words[1]) != expected_index:
                    raise WriteError(f"{where}: pattern {words[1]} where {expected_index} is next")
                pattern = {"index": int(words[1]), "kind": words[2], "clock": words[3], "pulses": int(words[4]),
                           "steps": []}
                if (pattern["kind"] == "reset") != (pattern["clock"] == "-" and pattern["pulses"] == 0):
                    raise WriteError(f"{where}: a reset pattern has clock - and 0 pulses, and only a reset pattern")
            elif words[0] == "step" and pattern is not None and "pi" in pattern and "unload" not in pattern:
                if pattern["kind"] != "reset":
                    raise WriteError(f"{where}: a step in a {pattern['kind']} pattern")
                pattern["steps"].append(parse_step(words[1:], where))
            elif words[0] in ("load", "pi", "unload", "po") and pattern is not None and len(words) <= 2:
                value = words[1] if len(words) == 2 else ""
                size = {"pi": len(header["pis"]), "po": len(header["pos"] or [])}.get(words[0], header["cells"])
                allowed = "01X" if words[0] in ("unload", "po") else "01"
                order = ["load", "pi", "unload", "po"] if header["pos"] is not None else ["load", "pi", "unload"]
                if words[0] not in order or order[len([key for key in order if key in pattern])] != words[0]:
                    raise WriteError(f"{where}: {words[0]} line out of order")
                if len(value) != size or set(value) - set(allowed):
                    raise WriteError(f"{where}: {words[0]} needs {size} characters of {allowed}")
                pattern[words[0]] = value
                if words[0] == "unload" and pattern["kind"] == "reset" and not pattern["steps"]:
                    raise WriteError(f"{where}: reset pattern {pattern['index']} has no step")
                if words[0] == "po" and pattern["kind"] == "reset" and set(value) - {"X"}:
                    raise WriteError(f"{where}: reset pattern {pattern['index']} strobes an output")
                if words[0] == order[-1]:
                    pattern.setdefault("po", "")
                    yield pattern
                    pattern = None
                    expected_index += 1
            else:
                raise WriteError(f"{where}: line not understood: {line[:60]}")
    if header["pis"] is None:
        raise WriteError(f"{path}: no cells and pis lines")
    if not header_given:
        yield header
    if pattern is not None:
        raise WriteError(f"{path}: pattern {pattern['index']} is incomplete")


class StilWriter:
    """Build the blocks of the STIL file from the ports, chains and patterns."""

    def __init__(self, level, module, ports, chains, free_inputs, strobed_outputs):
        self.level = level
        self.module = module
        self.inputs = port_bits(ports, "input")
        self.outputs = port_bits(ports, "output")
        self.chains = chains
        self.depth = max(len(chain["cells"]) for chain in chains)
        self.clocks = [name for name in CAPTURE_CLOCKS if name in self.inputs]
        self.resets = [name for name in RESETS if name in self.inputs]
        self.test_clock = TEST_CLOCK if TEST_CLOCK in self.inputs else None
        self.scan_inputs = [f"scan_in[{chain['scan_in']}]" for chain in chains]
        self.scan_outputs = [f"scan_out[{chain['scan_out']}]" for chain in chains]
        for name in ["test_mode", "scan_en"] + self.scan_inputs:
            if name not in self.inputs:
                raise WriteError(f"{module} has no input {name}")
        for name in self.scan_outputs:
            if name not in self.outputs:
                raise WriteError(f"{module} has no output {name}")
        if "core_clk" not in self.clocks:
            raise WriteError(f"{module} has no input core_clk")
        fixed = set(self.clocks) | set(self.resets) | {"test_mode", "scan_en"} | set(self.scan_inputs)
        if self.test_clock:
            fixed.add(self.test_clock)
        for name in free_inputs:
            if name not in self.inputs:
                raise WriteError(f"free input {name} is not an input of {module}")
            if name in fixed:
                raise WriteError(f"free input {name} is a clock, reset, scan or test input")
        if len(set(free_inputs)) != len(free_inputs):
            raise WriteError("a free input is listed twice")
        self.free_inputs = list(free_inputs)
        self.held_inputs = [name for name in self.inputs if name not in fixed and name not in free_inputs]
        self.pulsed = self.clocks + ([self.test_clock] if self.test_clock else [])
        self.data_inputs = [name for name in self.inputs if name not in self.pulsed]
        for name in strobed_outputs:
            if name not in self.outputs:
                raise WriteError(f"strobed output {name} is not an output of {module}")
        if len(set(strobed_outputs)) != len(strobed_outputs):
            raise WriteError("a strobed output is listed twice")
        self.strobed_outputs = list(strobed_outputs)
        self.resets_steps = {}
        self.masked = 0
        self.padding = 0
        self.output_strobes = 0
        self.output_masked = 0

    def capture_levels(self):
        """Return the capture value of every input that a reset step may set."""
        values = {"test_mode": 1, "scan_en": 0}
        values.update({name: 1 for name in self.resets})
        values.update({name: HELD_LEVELS.get(name, 0) for name in self.held_inputs})
        return values

    def levels(self, scan_en, resets):
        """Return the statements that set every input except the clocks to a static level."""
        statements = ['"test_mode" = 1;', f'"scan_en" = {scan_en};']
        statements += [f"{quoted(name)} = {resets};" for name in self.resets]
        statements.append('"clocks" = ' + "0" * len(self.pulsed) + ";")
        statements.append('"scan_inputs" = ' + "0" * len(self.scan_inputs) + ";")
        if self.free_inputs:
            statements.append('"free_inputs" = ' + "0" * len(self.free_inputs) + ";")
        statements += [f"{quoted(name)} = {HELD_LEVELS.get(name, 0)};" for name in self.held_inputs]
        statements.append('"all_outputs" = ' + "X" * len(self.outputs) + ";")
        return [self.folded(statement) for statement in statements]

    def folded(self, statement):
        """Return a statement with a long waveform string continued on further lines."""
        if len(statement) <= LINE_WIDTH - 12:
            return statement
        target, data = statement.rstrip(";").split(" = ")
        return target + " =\n" + chunked(data, "   ") + ";"

    def header(self, source, comments, pattern_count):
        lines = ["STIL 1.0;", "", "Header {",
                 f'   Title "{self.module} stuck-at scan patterns, {self.level} level";',
                 f'   Source "{os.path.basename(source)}";', "   History {",
                 f"      Ann {{* generated by {GENERATOR} from {source} *}}"]
        for comment in comments:
            lines.append(f"      Ann {{* pattern file: {comment.replace('*}', '* }')} *}}")
        lines += [f"      Ann {{* {pattern_count} patterns on {len(self.chains)} chains of up to {self.depth} "
                  f"cells *}}", "   }", "}", ""]
        return "\n".join(lines) + "\n"

    def signals(self):
        lines = ["Signals {"]
        for name in self.inputs:
            scan = " { ScanIn; }" if name in self.scan_inputs else ";"
            lines.append(f"   {quoted(name)} In{scan}")
        for name in self.outputs:
            scan = " { ScanOut; }" if name in self.scan_outputs else ";"
            lines.append(f"   {quoted(name)} Out{scan}")
        lines += ["}", ""]
        return "\n".join(lines) + "\n"

    def signal_groups(self):
        groups = [("all_inputs", self.inputs), ("all_outputs", self.outputs), ("data_inputs", self.data_inputs),
                  ("capture_clocks", self.clocks), ("clocks", self.pulsed),
                  ("resets", self.resets), ("scan_inputs", self.scan_inputs), ("scan_outputs", self.scan_outputs)]
        if self.free_inputs:
            groups.append(("free_inputs", self.free_inputs))
        if self.strobed_outputs:
            groups.append(("strobed_outputs", self.strobed_outputs))
        lines = ["SignalGroups {"]
        for name, members in groups:
            lines.append(f"   {quoted(name)} = '")
            lines.append(wrapped([quoted(member) for member in members], "      ", " + "))
            lines.append("   ';")
        lines += ["}", ""]
        return "\n".join(lines) + "\n"

    def scan_structures(self):
        lines = ["ScanStructures {",
                 "   Ann {* A ! before a cell marks an inversion between the element before it in the chain",
                 "          (the ScanIn for the first cell) and that cell, so a cell holds the ScanIn bit",
                 "          inverted once for every ! up to and including its own. ScanInversion 1 marks a",
                 "          chain whose ScanOut shows the complement of the bit that entered at its ScanIn. *}"]
        for index, chain in enumerate(self.chains):
            cells = []
            previous = 0
            for name, inversion in chain["cells"]:
                cells.append(("!" if inversion != previous else "") + quoted(name))
                previous = inversion
            lines += [f'   ScanChain "chain_{index}" {{', f"      ScanLength {len(chain['cells'])};",
                      f'      ScanIn "scan_in[{chain["scan_in"]}]";', f'      ScanOut "scan_out[{chain["scan_out"]}]";',
                      f"      ScanInversion {1 if chain['inverting'] else 0};",
                      "      ScanMasterClock " + " ".join(quoted(clock) for clock in chain["clocks"]) + ";",
                      "      ScanCells", wrapped(cells, "         ") + ";", "   }"]
        lines += ["}", ""]
        return "\n".join(lines) + "\n"

    def timing(self):
        lines = ["Timing {", f'   WaveformTable "{TIMING_NAME}" {{', f"      Period '{PERIOD_NS}ns';",
                 "      Waveforms {",
                 "         \"data_inputs\" { 01 { '0ns' D/U; } }",
                 "         \"clocks\" { 0 { '0ns' D; } "
                 f"P {{ '0ns' D; '{RISE_NS}ns' U; '{FALL_NS}ns' D; }} }}",
                 f"         \"all_outputs\" {{ X {{ '0ns' X; }} LH {{ '0ns' X; '{STROBE_NS}ns' L/H; }} }}",
                 "      }", "   }", "}", ""]
        return "\n".join(lines) + "\n"

    def burst(self):
        return ('PatternBurst "scan_burst" {\n   PatList { "scan_patterns"; }\n}\n\n'
                'PatternExec {\n   PatternBurst "scan_burst";\n}\n\n')

    def capture_name(self, clock, pulses):
        return f"capture_{clock}_{pulses}"

    def procedures(self, captures):
        indent = "      "
        lines = ["Procedures {", '   "load_unload" {', f'      W "{TIMING_NAME}";',
                 "      Ann {* Every chain's data is as long as the longest chain. A shorter chain's ScanIn",
                 "             data starts with 0s that pass through it, and its ScanOut data ends in X. *}",
                 "      C {"]
        lines += [indented(statement, indent + "   ") for statement in self.levels(1, 1)]
        lines += ["      }", "      Shift {", "         V {",
                  '            "scan_inputs" = ' + "#" * len(self.scan_inputs) + ";",
                  '            "scan_outputs" = ' + "#" * len(self.scan_outputs) + ";",
                  '            "capture_clocks" = ' + "P" * len(self.clocks) + ";",
                  "         }", "      }", "   }"]
        for clock, pulses in captures:
            lines += [f'   "{self.capture_name(clock, pulses)}" {{', f'      W "{TIMING_NAME}";', "      C {"]
            lines += [indented(statement, indent + "   ") for statement in self.levels(0, 1)
                      if "free_inputs" not in statement]
            lines += ["      }", "      V {"]
            if self.free_inputs:
                lines.append('         "free_inputs" = ' + "#" * len(self.free_inputs) + ";")
            lines.append("      }")
            if self.strobed_outputs:
                lines.append("      Ann {* The outputs are strobed in the last pulse's vector, before its clock "
                             "rises. *}")
            for pulse in range(pulses):
                if pulse == pulses - 1 and self.strobed_outputs:
                    lines.append(f"      V {{ {quoted(clock)} = P; " + '"strobed_outputs" = ' +
                                 "#" * len(self.strobed_outputs) + "; }")
                else:
                    lines.append(f"      V {{ {quoted(clock)} = P; }}")
            lines.append("   }")
        for steps, name in self.resets_steps.items():
            lines += self.reset_procedure(name, steps)
        lines += ["}", ""]
        return "\n".join(lines) + "\n"

    def reset_name(self, steps, where):
        """Return the procedure of a list of reset steps, adding one for a new list."""
        name = self.resets_steps.get(steps)
        if name is not None:
            return name
        levels = self.capture_levels()
        for assignments, pulses in steps:
            for port, _ in assignments:
                if port not in levels:
                    raise WriteError(f"{where}: a reset step sets {port}, which is not a reset, test or held input")
            for port in pulses:
                if port not in self.pulsed:
                    raise WriteError(f"{where}: a reset step pulses {port}, which is not a clock")
        name = f"reset_{len(self.resets_steps) + 1}"
        self.resets_steps[steps] = name
        return name

    def reset_procedure(self, name, steps):
        """Return the lines of a reset procedure: the capture levels, then one vector a step.

        Every port that some step sets is set in every step vector, and so are
        all clocks, because a vector repeats the characters that it leaves out.
        """
        levels = self.capture_levels()
        ports = []
        for assignments, _ in steps:
            ports += [port for port, _ in assignments if port not in ports]
        lines = [f'   "{name}" {{', f'      W "{TIMING_NAME}";',
                 "      Ann {* Reset steps, one vector each after the capture levels:"]
        for assignments, pulses in steps:
            text = " ".join(f"{port}={value}" for port, value in assignments)
            lines.append("             " + text + (" pulse " + " ".join(pulses) if pulses else ""))
        lines[-1] += " *}"
        lines.append("      C {")
        lines += [indented(statement, "         ") for statement in self.levels(0, 1)
                  if "free_inputs" not in statement]
        lines += ["      }", "      V {"]
        if self.free_inputs:
            lines.append('         "free_inputs" = ' + "#" * len(self.free_inputs) + ";")
        lines.append("      }")
        for assignments, pulses in steps:
            values = dict(assignments)
            statements = [f"{quoted(port)} = {values.get(port, levels[port])};" for port in ports]
            statements.append('"clocks" = ' + "".join("P" if clock in pulses else "0" for clock in self.pulsed)
                              + ";")
            lines.append("      V { " + " ".join(statements) + " }")
        lines.append("   }")
        return lines

    def macros(self):
        """Return the test setup, which keeps the tester's rule for reset edges.

        Each reset edge falls in a cycle that pulses no clock, with one such
        cycle on each side, so every clock is still for a full period before
        and after it. The synchronous resets load on clock edges with scan_en
        at 0 while the resets are low.
        """
        stopped = '"clocks" = ' + "0" * len(self.pulsed) + ";"
        quiet = f"      V {{ {stopped} }}"
        lines = ["MacroDefs {", '   "test_setup" {', f'      W "{TIMING_NAME}";', "      C {"]
        lines += [indented(statement, "         ") for statement in self.levels(0, 1)]
        lines += ["      }",
                  "      Ann {* A vector repeats every waveform character that it does not set, so the",
                  "             cycles without pulses set the clocks to 0. *}", quiet]
        lines.append("      V { " + " ".join(f"{quoted(name)} = 0;" for name in self.resets) + f" {stopped} }}")
        lines.append(quiet)
        if self.test_clock:
            for _ in range(SETUP_TEST_CLOCK_PULSES):
                lines.append('      V { "clocks" = ' + "0" * len(self.clocks) + "P; }")
        for _ in range(SETUP_CLOCK_PULSES):
            lines.append('      V { "clocks" = ' + "P" * len(self.clocks) + "0" * (len(self.pulsed) -
                                                                                  len(self.clocks)) + "; }")
        lines.append(quiet)
        lines.append("      V { " + " ".join(f"{quoted(name)} = 1;" for name in self.resets) + f" {stopped} }}")
        lines += [quiet, "   }", "}", ""]
        return "\n".join(lines) + "\n"

    def load_unload_call(self, label, loads, unloads):
        """Return one load_unload call; loads and unloads hold one string a chain."""
        lines = [f'   "{label}": Call "load_unload" {{']
        for chain, data in zip(self.chains, loads):
            lines.append(f'      "scan_in[{chain["scan_in"]}]" =')
            lines.append(chunked(data, "         ") + ";")
        for chain, data in zip(self.chains, unloads):
            lines.append(f'      "scan_out[{chain["scan_out"]}]" =')
            lines.append(chunked(data, "         ") + ";")
        lines.append("   }")
        return "\n".join(lines) + "\n"

    def chain_loads(self, values):
        """Return the ScanIn data of every chain that leaves each cell at its value."""
        loads = []
        offset = 0
        for chain in self.chains:
            length = len(chain["cells"])
            bits = ["0"] * self.depth
            for position, (_, inversion) in enumerate(chain["cells"], 1):
                bits[self.depth - position] = str(int(values[offset + position - 1]) ^ inversion)
            loads.append("".join(bits))
            offset += length
        return loads

    def chain_unloads(self, values):
        """Return the ScanOut data of every chain that expects each cell's value."""
        unloads = []
        offset = 0
        for chain in self.chains:
            length = len(chain["cells"])
            strobes = ["X"] * self.depth
            for position, (_, inversion) in enumerate(chain["cells"], 1):
                value = values[offset + position - 1]
                if value == "X":
                    self.masked += 1
                else:
                    strobes[length - position] = "H" if int(value) ^ inversion ^ int(chain["inverting"]) else "L"
            self.padding += self.depth - length
            unloads.append("".join(strobes))
            offset += length
        return unloads

    def flush_data(self):
        """Return the flush loads and the unloads that the next load shows."""
        flush = "".join(FLUSH[cycle % len(FLUSH)] for cycle in range(self.depth))
        loads = [flush] * len(self.chains)
        unloads = []
        for chain in self.chains:
            length = len(chain["cells"])
            strobes = ["X"] * self.depth
            for cycle in range(length):
                bit = int(flush[self.depth - length + cycle]) ^ int(chain["inverting"])
                strobes[cycle] = "H" if bit else "L"
            unloads.append("".join(strobes))
        return loads, unloads


def main():
    parser = argparse.ArgumentParser(description="Write the scan patterns of a pattern file as STIL.")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--patterns", required=True, help="pattern file of the pattern generator")
    parser.add_argument("--description", required=True, help="scan_description.json of the top")
    parser.add_argument("--netlist", required=True, help="netlist of the level, for its ports")
    parser.add_argument("--out", required=True, help="STIL file to write")
    arguments = parser.parse_args()
    start = time.time()
    module = "rfdac_top" if arguments.level == "top" else "rfdac_channel"
    temporary = arguments.out + ".partial"
    try:
        for path in (arguments.patterns, arguments.description, arguments.netlist):
            if not os.path.isfile(path):
                raise WriteError(f"no file {path}")
        ports = read_ports(arguments.netlist, module)
        chains = read_chains(arguments.description, arguments.level)
        cell_count = sum(len(chain["cells"]) for chain in chains)
        print(f"stil: {module}: {len(port_bits(ports, 'input'))} inputs, {len(port_bits(ports, 'output'))} outputs, "
              f"{len(chains)} chains, {cell_count} cells", flush=True)
        patterns = read_patterns(arguments.patterns, cell_count)
        header = next(patterns)
        writer = StilWriter(arguments.level, module, ports, chains, header["pis"], header["pos"] or [])
        if writer.held_inputs:
            print("stil: inputs neither free nor constrained, held at a level: " +
                  " ".join(f"{name}={HELD_LEVELS.get(name, 0)}" for name in writer.held_inputs), flush=True)

        # Find the capture procedures in use
        # A first pass over the pattern file checks every line and collects
        # the kinds, so the procedures can precede the patterns.
        captures = [capture for capture in STANDARD_CAPTURES if capture[0] in writer.clocks]
        count = 0
        for pattern in patterns:
            if pattern["kind"] == "reset":
                writer.reset_name(tuple(pattern["steps"]), f"pattern {pattern['index']}")
                count += 1
                continue
            if pattern["clock"] not in writer.clocks or pattern["pulses"] < 1:
                raise WriteError(f"pattern {pattern['index']}: capture on {pattern['clock']} with "
                                 f"{pattern['pulses']} pulses is not possible at the {arguments.level} level")
            if (pattern["clock"], pattern["pulses"]) not in captures:
                captures.append((pattern["clock"], pattern["pulses"]))
            count += 1
        print(f"stil: {count} patterns read from {arguments.patterns}, {len(writer.resets_steps)} lists of reset "
              f"steps", flush=True)

        # Write the blocks
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(temporary, "w") as handle:
            handle.write(writer.header(os.path.abspath(arguments.patterns), header["comments"], count))
            handle.write(writer.signals())
            handle.write(writer.signal_groups())
            handle.write(writer.scan_structures())
            handle.write(writer.timing())
            handle.write(writer.burst())
            handle.write(writer.procedures(captures))
            handle.write(writer.macros())

            # Write the chain test and the patterns
            # Each load overlaps the unload of the pattern before it, and a
            # last load of 0s unloads the final pattern.
            handle.write('Pattern "scan_patterns" {\n' f'   W "{TIMING_NAME}";\n'
                         '   "test_setup": Macro "test_setup";\n'
                         f"   Ann {{* chain test: a {FLUSH} flush through every chain *}}\n")
            flush_loads, flush_unloads = writer.flush_data()
            handle.write(writer.load_unload_call("chain_test", flush_loads, ["X" * writer.depth] * len(chains)))
            unloads = flush_unloads
            patterns = read_patterns(arguments.patterns, cell_count)
            next(patterns)
            for pattern in patterns:
                handle.write(f"   Ann {{* pattern {pattern['index']} {pattern['kind']} {pattern['clock']} "
                             f"{pattern['pulses']} *}}\n")
                handle.write(writer.load_unload_call(f"pattern_{pattern['index']}_load",
                                                     writer.chain_loads(pattern["load"]), unloads))
                parameters = []
                if pattern["kind"] == "reset":
                    name = writer.reset_name(tuple(pattern["steps"]), f"pattern {pattern['index']}")
                else:
                    name = writer.capture_name(pattern["clock"], pattern["pulses"])
                    if writer.strobed_outputs:
                        parameters.append(("strobed_outputs", pattern["po"].translate(STROBES)))
                        writer.output_strobes += len(pattern["po"]) - pattern["po"].count("X")
                        writer.output_masked += pattern["po"].count("X")
                if writer.free_inputs:
                    parameters.insert(0, ("free_inputs", pattern["pi"]))
                if parameters:
                    handle.write(f'   "pattern_{pattern["index"]}_capture": Call "{name}" {{\n' + "".join(
                        f'      "{group}" =\n' + chunked(data, "         ") + ";\n" for group, data in parameters)
                        + "   }\n")
                else:
                    handle.write(f'   "pattern_{pattern["index"]}_capture": Call "{name}";\n')
                unloads = writer.chain_unloads(pattern["unload"])
                if pattern["index"] % 200 == 199:
                    print(f"stil: {pattern['index'] + 1} patterns written", flush=True)
            handle.write(writer.load_unload_call("final_unload", ["0" * writer.depth] * len(chains), unloads))
            handle.write("}\n")
        os.replace(temporary, arguments.out)
    except (OSError, ValueError, KeyError, WriteError) as error:
        if os.path.exists(temporary):
            os.remove(temporary)
        print(f"stil: FAIL {error}", flush=True)
        return 1
    names = ", ".join([writer.capture_name(*capture) for capture in captures] + list(writer.resets_steps.values()))
    print(f"stil: wrote {arguments.out}: {count} patterns, procedures {names}, "
          f"{writer.masked} unload bits masked (X in the pattern file), {writer.padding} more X where a chain is "
          f"shorter than {writer.depth}, {writer.output_strobes} output bits strobed and {writer.output_masked} "
          f"masked in the captures, in {time.time() - start:.1f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
