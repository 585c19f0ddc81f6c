#!/usr/bin/env python3
"""Exhaustive stuck-at check of the small circuit."""

import argparse
import concurrent.futures
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CASE = os.path.join(ROOT, "tests", "cases", "atpg_small")
NETLIST = os.path.join(CASE, "atpg_small.v")
DESCRIPTION = os.path.join(CASE, "scan_description.json")
MODULE = "atpg_small"
LIBERTY_FILES = ("asap7sc7p5t_SIMPLE_RVT_TT_nldm_*.lib.gz", "asap7sc7p5t_AO_RVT_TT_nldm_*.lib.gz",
                 "asap7sc7p5t_OA_RVT_TT_nldm_*.lib.gz", "asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib.gz",
                 "asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib")

# Test mode of the circuit
CLOCK = "clk"
CAPTURE_HELD = {"test_mode": 1, "scan_en": 0, "scan_in[0]": 0}
SHIFT_HELD = {"test_mode": 1, "scan_en": 1}
TIED = {"test_mode": 1}
FRONT_END_MODULE = "rfdac_channel"
FRONT_END_CLOCK = "core_clk"
SCAN_IN = "scan_in[0]"
SCAN_OUT = "scan_out[0]"
FLUSH_CYCLES = 16
CLASSES = ("DT", "DC", "TI", "UU", "RE", "TK", "MS", "BL", "AB")
PLANTS = ("dt-to-re", "dt-to-bl", "dt-cell", "unload-bit", "drop-fault")


class CheckError(Exception):
    pass


def say(text):
    print(f"small: {text}", flush=True)


# Boolean expressions of the Liberty
# A tree is ('var', name), ('const', 0|1), ('not', tree), ('and'|'or'|'xor', [trees]).

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()]|[01]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise CheckError(f"unbalanced expression '{text}'")
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"^[A-Za-z_]\w*$", token):
            node = ("var", token)
        else:
            raise CheckError(f"expression not understood: '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        factors = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(primary())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = disjunction()
    if position[0] != len(tokens):
        raise CheckError(f"expression not understood: '{text}'")
    return tree


# Three-valued words
# A value is a pair (ones, zeros) of bit masks over the combinations that are
# simulated together; a bit set in neither mask is X.

class Words:
    def __init__(self, width):
        self.width = width
        self.full = (1 << width) - 1
        self.one = (self.full, 0)
        self.zero = (0, self.full)
        self.unknown = (0, 0)

    def constant(self, value):
        return self.one if value else self.zero

    def variable(self, index):
        """Return the value of combination bit 'index' across every combination."""
        period = 1 << index
        mask = ((1 << period) - 1) << period
        length = 2 * period
        while length < self.width:
            mask |= mask << length
            length *= 2
        mask &= self.full
        return (mask, self.full & ~mask)

    def evaluate(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return self.constant(tree[1])
        if kind == "not":
            ones, zeros = self.evaluate(tree[1], values)
            return (zeros, ones)
        children = [self.evaluate(child, values) for child in tree[1]]
        if kind == "and":
            ones, zeros = self.full, 0
            for child_ones, child_zeros in children:
                ones &= child_ones
                zeros |= child_zeros
            return (ones, zeros)
        if kind == "or":
            ones, zeros = 0, self.full
            for child_ones, child_zeros in children:
                ones |= child_ones
                zeros &= child_zeros
            return (ones, zeros)
        ones, zeros = children[0]
        for child_ones, child_zeros in children[1:]:
            ones, zeros = (ones & child_zeros) | (zeros & child_ones), (ones & child_ones) | (zeros & child_zeros)
        return (ones, zeros)

    def differ(self, first, second):
        """Return the combinations where both values are known and different."""
        return (first[0] & second[1]) | (first[1] & second[0])


# Liberty cells

class LibraryCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.state_inverse = None
        self.next_state = None
        self.clocked_on = None
        self.table = None

    @property
    def kind(self):
        if self.state is not None:
            return "flop"
        if self.table is not None:
            return "gate"
        return "logic"


def read_groups(text):
    """Return an iterator over group heads, group ends and simple attributes of Liberty text."""
    return re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*(\"(?:[^\"\\]|\\[\s\S])*\"|[^;\n]*)\s*;",
                       text)


def read_liberty(paths, wanted):
    """Return {cell name: LibraryCell} for the wanted cells, from pin directions, functions and state."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for start in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = start.group(1)
            if name not in wanted or name in cells:
                continue
            cell = LibraryCell(name)
            stack = ["cell"]
            group_name = [name]
            position = start.end()
            for token in read_groups(text[position:]):
                if token.group(0) == "}":
                    stack.pop()
                    group_name.pop()
                    if not stack:
                        break
                    continue
                if token.group(1):
                    stack.append(token.group(1))
                    group_name.append(token.group(2).strip().strip('"'))
                    if token.group(1) == "ff":
                        names = [part.strip() for part in token.group(2).split(",")]
                        cell.state, cell.state_inverse = names
                    if token.group(1) in ("latch", "ff_bank", "latch_bank"):
                        raise CheckError(f"{name}: {token.group(1)} cells are not modelled")
                    if token.group(1) == "statetable":
                        columns = re.findall(r"\"([^\"]*)\"", token.group(2))
                        cell.table = {"inputs": columns[0].split(), "states": columns[1].split(), "rows": []}
                    continue
                attribute, value = token.group(3), token.group(4).strip()
                value = value[1:-1] if value.startswith('"') else value
                value = value.replace("\\\n", " ").replace("\\", " ")
                where = stack[-1]
                if where == "pin":
                    pin = group_name[-1]
                    if attribute == "direction":
                        if value == "input":
                            cell.inputs.append(pin)
                        elif value == "output":
                            cell.outputs.setdefault(pin, None)
                    elif attribute in ("function", "state_function"):
                        cell.outputs[pin] = parse_expression(value)
                elif where == "ff":
                    if attribute == "next_state":
                        cell.next_state = parse_expression(value)
                    elif attribute == "clocked_on":
                        cell.clocked_on = parse_expression(value)
                elif where == "statetable" and attribute == "table":
                    for row in value.split(","):
                        fields = row.split(":")
                        if len(fields) != 3 or fields[1].split() != ["-"]:
                            raise CheckError(f"{name}: statetable row not understood: '{row}'")
                        cell.table["rows"].append(tuple(field.split() for field in fields))
            for output, function in cell.outputs.items():
                if function is None:
                    raise CheckError(f"{name}: output {output} has no function")
            if cell.state is not None and (cell.next_state is None or cell.clocked_on is None):
                raise CheckError(f"{name}: flop without next_state or clocked_on")
            cells[name] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing)}")
    return cells


def table_next(words, cell, values, stored):
    """Return the next internal state of a statetable cell for every combination.

    Each binary completion of the inputs is looked up, so an X input gives a
    known result wherever every completion agrees.
    """
    table = cell.table
    inputs = table["inputs"]
    can_one = {name: words.full & ~values[name][1] for name in inputs}
    can_zero = {name: words.full & ~values[name][0] for name in inputs}
    stored_one, stored_zero = words.full & ~stored[1], words.full & ~stored[0]
    result_one, result_zero = 0, 0
    for completion in range(1 << len(inputs)):
        levels = {name: (completion >> bit) & 1 for bit, name in enumerate(inputs)}
        consistent = words.full
        for name in inputs:
            consistent &= can_one[name] if levels[name] else can_zero[name]
        if not consistent:
            continue
        row = next((row for row in table["rows"]
                    if all(field in ("-", "H" if levels[name] else "L") for field, name in zip(row[0], inputs))),
                   None)
        if row is None:
            raise CheckError(f"{cell.name}: statetable has no row for {levels}")
        output = row[2][0]
        if output == "H":
            result_one |= consistent
        elif output == "L":
            result_zero |= consistent
        elif output == "N":
            result_one |= consistent & stored_one
            result_zero |= consistent & stored_zero
        else:
            raise CheckError(f"{cell.name}: statetable output '{output}' not supported")
    return (result_one & ~result_zero, result_zero & ~result_one)


# Netlist

class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Design:
    """Ports, instances and nets of one flat gate netlist."""

    def __init__(self, path, module):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.statements = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b[^;]*;", text)
        if not start:
            raise CheckError(f"{path}: no module {module}")
        end = text.find("endmodule", start.end())
        if end < 0:
            raise CheckError(f"{path}: module {module} has no endmodule")
        for statement in text[start.end():end].split(";"):
            statement = " ".join(statement.split())
            if statement:
                self.read_statement(statement)

    def bits(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{bit}]" for bit in range(low, high + 1)]
        return [name]

    def read_statement(self, statement):
        declaration = re.match(r"^(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement)
        if declaration:
            for name in declaration.group(4).split(","):
                name = name.strip()
                if not re.match(r"^[A-Za-z_]\w*$", name):
                    raise CheckError(f"{self.path}: declaration not understood: {statement}")
                if declaration.group(2) is not None:
                    self.widths[name] = (max(int(declaration.group(2)), int(declaration.group(3))),
                                         min(int(declaration.group(2)), int(declaration.group(3))))
                if declaration.group(1) == "input":
                    self.inputs.extend(self.bits(name))
                elif declaration.group(1) == "output":
                    self.outputs.extend(self.bits(name))
            return
        instance = re.match(r"^(\w+)\s+(\w+)\s*\((.*)\)$", statement)
        if not instance:
            raise CheckError(f"{self.path}: statement not understood: {statement}")
        pins = {}
        connections = instance.group(3).strip()
        for part in re.split(r"\s*,\s*(?=\.)", connections):
            connection = re.match(r"^\.(\w+)\s*\(\s*([A-Za-z_]\w*(?:\s*\[\d+\])?|1'b[01])?\s*\)$", part)
            if not connection:
                raise CheckError(f"{self.path}: connection not understood in {instance.group(2)}: {part}")
            net = connection.group(2)
            pins[connection.group(1)] = net.replace(" ", "") if net else None
        self.statements.append((instance.group(1), instance.group(2), pins))


class Circuit:
    """The netlist bound to its Liberty cells, in evaluation order."""

    def __init__(self, design, library):
        self.design = design
        self.instances = []
        self.driver = {}
        self.readers = {}
        for port in design.inputs:
            self.driver[port] = ("port", port)
        for cell_name, name, pins in design.statements:
            cell = library[cell_name]
            for pin in pins:
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise CheckError(f"{name}: {cell_name} has no pin {pin}")
            for pin in cell.inputs:
                if not pins.get(pin):
                    raise CheckError(f"{name}: input {pin} is not connected")
            instance = Instance(name, cell, pins)
            self.instances.append(instance)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in cell.outputs:
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
        for net in list(self.readers) + design.outputs:
            if net not in self.driver and not net.startswith("1'b"):
                raise CheckError(f"net {net} has no driver")
        self.by_name = {instance.name: instance for instance in self.instances}
        self.flops = [instance for instance in self.instances if instance.cell.kind == "flop"]
        self.gates = [instance for instance in self.instances if instance.cell.kind == "gate"]
        self.order = self.levelize()

    def levelize(self):
        """Return the non-flop instances with every driver ahead of its readers."""
        pending = [instance for instance in self.instances if instance.cell.kind != "flop"]
        known = set(self.design.inputs) | {"1'b0", "1'b1"}
        for flop in self.flops:
            known.update(net for pin, net in flop.pins.items() if pin in flop.cell.outputs and net)
        order = []
        while pending:
            ready = [instance for instance in pending
                     if all(instance.pins[pin] in known for pin in instance.cell.inputs)]
            if not ready:
                raise CheckError(f"combinational loop through {', '.join(i.name for i in pending[:5])}")
            for instance in ready:
                order.append(instance)
                known.update(net for pin, net in instance.pins.items() if pin in instance.cell.outputs and net)
            pending = [instance for instance in pending if instance not in ready]
        return order

    def sites(self):
        """Return every fault site, (instance, pin), in netlist order."""
        result = []
        for instance in self.instances:
            for pin in instance.cell.inputs + list(instance.cell.outputs):
                result.append((instance.name, pin))
        return result


# Simulation
# State holds each flop's Liberty state variable and each gate's internal node.
# The cell value of a scan flop is the complement of the kit's IQN variable,
# the value that the flop takes from its scan input.

class Simulator:
    def __init__(self, circuit, words):
        self.circuit = circuit
        self.words = words

    def evaluate(self, inputs, state, fault):
        """Evaluate every net from port values and state with a fault (instance, pin, value) or None.

        Return nets, the current internal node of each gate, and for each flop
        its next state and clock pin value.
        """
        words = self.words
        nets = {"1'b0": words.zero, "1'b1": words.one}
        nets.update(inputs)
        fault_value = words.constant(fault[2]) if fault else None

        def pin_value(instance, pin):
            if fault and fault[0] == instance.name and fault[1] == pin:
                return fault_value
            return nets[instance.pins[pin]]

        def drive(instance, pin, value):
            if fault and fault[0] == instance.name and fault[1] == pin:
                value = fault_value
            net = instance.pins.get(pin)
            if net:
                nets[net] = value

        for flop in self.circuit.flops:
            values = {flop.cell.state: state[flop.name], flop.cell.state_inverse: self.invert(state[flop.name])}
            for pin, function in flop.cell.outputs.items():
                drive(flop, pin, words.evaluate(function, values))
        current = {}
        for instance in self.circuit.order:
            values = {pin: pin_value(instance, pin) for pin in instance.cell.inputs}
            if instance.cell.kind == "gate":
                node = instance.cell.table["states"][0]
                values[node] = table_next(words, instance.cell, values, state[instance.name])
                current[instance.name] = values[node]
            for pin, function in instance.cell.outputs.items():
                drive(instance, pin, words.evaluate(function, values))
        captures = {}
        for flop in self.circuit.flops:
            values = {pin: pin_value(flop, pin) for pin in flop.cell.inputs}
            captures[flop.name] = (words.evaluate(flop.cell.next_state, values),
                                   words.evaluate(flop.cell.clocked_on, values))
        return nets, current, captures

    def invert(self, value):
        return (value[1], value[0])

    def pulse(self, inputs, state, fault, strobe=None, clocks=(CLOCK,)):
        """Apply phase L and, when clocks are given, phase H with them at 1; return the new state.

        strobe, if given, is a list that receives the phase L nets.
        """
        words = self.words
        low = dict(inputs, **{name: words.zero for name in (CLOCK,) + tuple(clocks)})
        nets, current, captures = self.evaluate(low, state, fault)
        if strobe is not None:
            strobe.append(nets)
        held = dict(state)
        held.update(current)
        if not clocks:
            return held
        high = dict(low, **{name: words.one for name in clocks})
        _, _, captures_high = self.evaluate(high, held, fault)
        after = dict(held)
        for flop in self.circuit.flops:
            data, clock_low = captures[flop.name]
            clock_high = captures_high[flop.name][1]
            old = held[flop.name]
            low_zero = clock_low[1]
            low_unknown = words.full & ~(clock_low[0] | clock_low[1])
            high_one = clock_high[0]
            high_unknown = words.full & ~(clock_high[0] | clock_high[1])
            edge = low_zero & high_one
            maybe = (low_zero | low_unknown) & (high_one | high_unknown) & ~edge
            keep = words.full & ~(edge | maybe)
            equal = (data[0] & old[0]) | (data[1] & old[1])
            after[flop.name] = ((edge & data[0]) | (maybe & equal & old[0]) | (keep & old[0]),
                                (edge & data[1]) | (maybe & equal & old[1]) | (keep & old[1]))
        _, current, _ = self.evaluate(high, after, fault)
        after.update(current)
        return after

    def capture(self, load, free, pulses, fault, cells, steps=None):
        """Simulate a scan load, the capture pulses or reset steps and the unload.

        load holds a value for each cell index, free maps free port bits to
        values, and steps, for a reset pattern, lists (assignments, pulsed
        clocks). Return the unload values and the output values, which are
        strobed in phase L of the last capture pulse (X for a reset pattern).
        """
        words = self.words
        state = {instance.name: words.unknown for instance in self.circuit.flops + self.circuit.gates}
        for index, flop in enumerate(cells):
            state[flop] = self.invert(load[index])
        shift = {port: words.unknown for port in self.circuit.design.inputs}
        shift.update({port: words.constant(value) for port, value in SHIFT_HELD.items()})
        shift[CLOCK] = words.one
        _, current, _ = self.evaluate(shift, state, fault)
        state.update(current)
        inputs = {port: words.constant(value) for port, value in CAPTURE_HELD.items()}
        inputs.update(free)
        outputs = [words.unknown for _ in self.circuit.design.outputs]
        if steps is not None:
            for assignments, clocks in steps:
                step_inputs = dict(inputs, **{port: words.constant(value) for port, value in assignments.items()})
                state = self.pulse(step_inputs, state, fault, clocks=tuple(clocks))
        else:
            for number in range(pulses):
                strobe = []
                state = self.pulse(inputs, state, fault, strobe)
                if number == pulses - 1:
                    outputs = [strobe[0][port] for port in self.circuit.design.outputs]
        return [self.invert(state[flop]) for flop in cells], outputs


# Reference analysis

class Reference:
    """Exhaustive facts for every single stuck-at fault of the circuit."""

    def __init__(self, circuit, cells):
        self.circuit = circuit
        self.cells = cells
        self.free = [port for port in circuit.design.inputs if port not in CAPTURE_HELD and port != CLOCK]
        self.faults = [(name, pin, value) for name, pin in circuit.sites() for value in (0, 1)]
        self.facts = {fault: {} for fault in self.faults}

    def run(self, pulses_extra=True):
        started = time.time()
        self.find_unused()
        self.find_tied()
        say(f"{len(self.faults)} faults on {len(self.circuit.sites())} pins of {len(self.circuit.instances)} cells; "
            f"{sum(f['unused'] for f in self.facts.values())} unused, "
            f"{sum(f['tied'] for f in self.facts.values())} tied")
        self.find_capture(1)
        if pulses_extra:
            self.find_capture(2)
        self.find_chain()
        self.find_redundant()
        say(f"reference analysis done in {time.time() - started:.1f} s")

    def find_unused(self):
        """Mark pins with no path to a sequential cell input or an output port."""
        circuit = self.circuit
        useful = set()
        pending = []
        for instance in circuit.instances:
            if instance.cell.kind in ("flop", "gate"):
                for pin in instance.cell.inputs:
                    pending.append((instance.name, pin))
        for port in circuit.design.outputs:
            driver = circuit.driver.get(port)
            if driver and driver[0] != "port":
                pending.append(driver)
        while pending:
            site = pending.pop()
            if site in useful:
                continue
            useful.add(site)
            instance = circuit.by_name[site[0]]
            if site[1] in instance.cell.outputs:
                if instance.cell.kind == "logic":
                    pending.extend((instance.name, pin) for pin in instance.cell.inputs)
            else:
                driver = circuit.driver.get(instance.pins[site[1]])
                if driver and driver[0] != "port":
                    pending.append(driver)
        for fault in self.faults:
            self.facts[fault]["unused"] = (fault[0], fault[1]) not in useful

    def site_value(self, nets, site):
        instance = self.circuit.by_name[site[0]]
        return nets.get(instance.pins.get(site[1]))

    def find_tied(self):
        """Mark pins held constant by test_mode and tie cells with everything else unknown."""
        words = Words(1)
        simulator = Simulator(self.circuit, words)
        inputs = {port: words.unknown for port in self.circuit.design.inputs}
        inputs.update({port: words.constant(value) for port, value in TIED.items()})
        state = {instance.name: words.unknown for instance in self.circuit.flops + self.circuit.gates}
        nets, _, _ = simulator.evaluate(inputs, state, None)
        for fault in self.faults:
            value = self.site_value(nets, fault)
            self.facts[fault]["tied"] = value is not None and value == words.constant(fault[2])

    def find_capture(self, pulses):
        """Try every load and every free input value with one or more capture pulses."""
        count = len(self.cells) + len(self.free)
        words = Words(1 << count)
        simulator = Simulator(self.circuit, words)
        load = [words.variable(index) for index in range(len(self.cells))]
        free = {port: words.variable(len(self.cells) + index) for index, port in enumerate(self.free)}
        unload, outputs = simulator.capture(load, free, pulses, None, self.cells)
        good = unload + outputs
        if pulses == 1:
            self.good_words = words
            self.good_observed = good
        key = "capture" if pulses == 1 else f"capture{pulses}"
        for fault in self.faults:
            unload, outputs = simulator.capture(load, free, pulses, fault, self.cells)
            masks = [words.differ(first, second) for first, second in zip(good, unload + outputs)]
            self.facts[fault][key] = any(masks)
            if pulses == 1:
                self.facts[fault]["masks"] = masks
                self.facts[fault]["output_only"] = any(masks) and not any(masks[:len(self.cells)])
        found = sum(facts[key] for facts in self.facts.values())
        say(f"{pulses}-pulse capture: {found} faults detected at the scan cells and output ports over "
            f"{1 << count} loads and input values")

    def combination(self, index):
        """Return the load and free input values of one exhaustive combination."""
        load = [(index >> bit) & 1 for bit in range(len(self.cells))]
        free = [(index >> (len(self.cells) + bit)) & 1 for bit in range(len(self.free))]
        return load, free

    def find_chain(self):
        """Shift a flush sequence from every power-up state and every held value of the free inputs.

        A strobe counts where the good value does not depend on the power-up
        state. A fault is chain-detected for a held value when every power-up
        state shows it.
        """
        circuit = self.circuit
        elements = [flop.name for flop in circuit.flops] + [gate.name for gate in circuit.gates]
        state_bits = len(elements)
        count = state_bits + len(self.free)
        words = Words(1 << count)
        simulator = Simulator(circuit, words)
        start = {name: words.variable(index) for index, name in enumerate(elements)}
        base = {port: words.constant(value) for port, value in SHIFT_HELD.items()}
        base.update({port: words.variable(state_bits + index) for index, port in enumerate(self.free)})
        sequence = [(cycle // 2) % 2 for cycle in range(FLUSH_CYCLES)]
        slice_mask = (1 << (1 << state_bits)) - 1

        def flush(fault):
            state = dict(start)
            strobes = []
            for bit in sequence:
                inputs = dict(base, **{SCAN_IN: words.constant(bit)})
                collected = []
                state = simulator.pulse(inputs, state, fault, collected)
                strobes.append(collected[0][SCAN_OUT])
            return strobes

        good = flush(None)
        known = []
        for value in good:
            mask = 0
            for held in range(1 << len(self.free)):
                shift = held << state_bits
                part = (value[0] >> shift) & slice_mask
                if part in (0, slice_mask):
                    mask |= slice_mask << shift
            known.append(mask)
        for fault in self.faults:
            faulty = flush(fault)
            detected = 0
            for value, faulty_value, mask in zip(good, faulty, known):
                detected |= mask & words.differ(value, faulty_value)
            held_detected = [((detected >> (held << state_bits)) & slice_mask) == slice_mask
                             for held in range(1 << len(self.free))]
            self.facts[fault]["chain"] = all(held_detected)
            self.facts[fault]["chain_some"] = any(held_detected)
            self.facts[fault]["chain_zero"] = held_detected[0]
        say(f"chain test: {sum(f['chain'] for f in self.facts.values())} faults detected from every power-up "
            f"state and held input value, {sum(f['chain_some'] for f in self.facts.values())} for some held value")

    def find_redundant(self):
        """Try every value of every port and state variable with every flop input and output port observed."""
        circuit = self.circuit
        elements = [flop.name for flop in circuit.flops] + [gate.name for gate in circuit.gates]
        ports = circuit.design.inputs
        count = len(ports) + len(elements)
        words = Words(1 << count)
        simulator = Simulator(circuit, words)
        inputs = {port: words.variable(index) for index, port in enumerate(ports)}
        state = {name: words.variable(len(ports) + index) for index, name in enumerate(elements)}

        def observe(fault):
            nets, current, captures = simulator.evaluate(inputs, state, fault)
            points = [nets[port] for port in circuit.design.outputs]
            points.extend(current[name] for name in sorted(current))
            for flop in circuit.flops:
                points.extend(captures[flop.name])
            return points

        good = observe(None)
        for fault in self.faults:
            faulty = observe(fault)
            self.facts[fault]["redundant"] = not any(words.differ(first, second)
                                                     for first, second in zip(good, faulty))
        say(f"without constraints: {sum(f['redundant'] for f in self.facts.values())} faults redundant over "
            f"{1 << count} values of {len(ports)} ports and {len(elements)} state variables")

    def expected(self, fault):
        """Return the class that the reference gives a fault."""
        facts = self.facts[fault]
        if facts["unused"]:
            return "UU"
        if facts["tied"]:
            return "TI"
        if facts["capture"]:
            return "DT"
        if facts["chain_some"]:
            return "DC"
        if facts["redundant"]:
            return "RE"
        return "BL"

    def exhaustive_patterns(self):
        """Return every combination as a one-pulse pattern with the reference's unload and outputs."""
        patterns = []
        for index in range(self.good_words.width):
            load, free = self.combination(index)
            observed = "".join("1" if (value[0] >> index) & 1 else "0" if (value[1] >> index) & 1 else "X"
                               for value in self.good_observed)
            patterns.append({"index": index, "kind": "single", "clock": CLOCK, "pulses": 1,
                             "load": "".join(map(str, load)), "pi": "".join(map(str, free)),
                             "unload": observed[:len(self.cells)], "po": observed[len(self.cells):]})
        header = {"cells": len(self.cells), "pis": list(self.free), "pos": list(self.circuit.design.outputs)}
        return header, patterns

    def simulate_pattern(self, header, pattern, fault):
        """Return the words and the unload and output values of one pattern of a result."""
        words = Words(1)
        simulator = Simulator(self.circuit, words)
        load = [words.constant(int(char)) for char in pattern["load"]]
        free = {name: words.constant(int(char)) for name, char in zip(header["pis"], pattern["pi"])}
        steps = pattern.get("steps") if pattern["kind"] == "reset" else None
        unload, outputs = simulator.capture(load, free, pattern["pulses"], fault, self.cells, steps)
        by_name = dict(zip(self.circuit.design.outputs, outputs))
        return words, unload + [by_name[name] for name in header["pos"]]


# Result files of the pattern generator

def read_step(words, path, number):
    """Return (assignments, pulsed clocks) of a reset pattern's step line."""
    assignments, clocks = {}, []
    pulsed = False
    for word in words[1:]:
        if word == "pulse":
            pulsed = True
        elif pulsed:
            clocks.append(port_name(word))
        elif re.match(r"^[^=]+=[01]$", word):
            port, value = word.split("=")
            assignments[port_name(port)] = int(value)
        else:
            raise CheckError(f"{path}:{number}: step not understood: {' '.join(words)}")
    return assignments, clocks


def read_patterns(path):
    patterns = []
    header = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cells":
                header["cells"] = int(words[1])
            elif words[0] in ("pis", "pos"):
                header[words[0]] = words[2:]
                if int(words[1]) != len(words) - 2:
                    raise CheckError(f"{path}:{number}: {words[0]} count {words[1]} for {len(words) - 2} names")
            elif words[0] == "pattern":
                patterns.append({"index": int(words[1]), "kind": words[2], "clock": words[3],
                                 "pulses": int(words[4]), "steps": []})
            elif words[0] in ("load", "pi", "unload", "po") and patterns:
                patterns[-1][words[0]] = words[1] if len(words) > 1 else ""
            elif words[0] == "step" and patterns:
                patterns[-1]["steps"].append(read_step(words, path, number))
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line.rstrip()}")
    if "cells" not in header or "pis" not in header or "pos" not in header:
        raise CheckError(f"{path}: no cells, pis or pos line")
    for position, pattern in enumerate(patterns):
        if pattern["index"] != position:
            raise CheckError(f"{path}: pattern {pattern['index']} out of order")
        for key, width in (("load", header["cells"]), ("pi", len(header["pis"])), ("unload", header["cells"]),
                           ("po", len(header["pos"]))):
            if len(pattern.get(key, "")) != width:
                raise CheckError(f"{path}: pattern {position} has no {key} of {width} characters")
        if (pattern["kind"] == "reset") != bool(pattern["steps"]):
            raise CheckError(f"{path}: pattern {position} of kind {pattern['kind']} with "
                             f"{len(pattern['steps'])} steps")
    return header, patterns


def read_faults(path):
    faults = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) not in (6, 8) or "/" not in words[3] or words[4] not in ("sa0", "sa1"):
                raise CheckError(f"{path}:{number}: line not understood: {line.rstrip()}")
            instance, pin = words[3].rsplit("/", 1)
            key = (instance, pin, int(words[4][2]))
            if key in faults:
                raise CheckError(f"{path}:{number}: fault {words[3]} {words[4]} listed twice")
            faults[key] = {"id": words[0], "class": words[5], "line": number,
                           "pattern": int(words[6]) if len(words) == 8 else None,
                           "cell": int(words[7]) if len(words) == 8 else None}
    return faults


def port_name(name):
    """Return the case's name of a port that the front end's copy renames."""
    return CLOCK if name == FRONT_END_CLOCK else name


def read_circuit_records(path):
    """Return the scan cells and test mode records of a circuit file."""
    records = {"scan": {}, "constrain": {}, "shift": {}, "clock": [], "tied": {}}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] in ("#", "n", "site", "fault", "po", "setup", "circuit", "macro"):
                continue
            if words[0] == "scan":
                records["scan"][int(words[1])] = words[7]
            elif words[0] in ("constrain", "shift", "tied"):
                records[words[0]][port_name(words[1])] = int(words[2])
            elif words[0] == "clock":
                records["clock"].append(port_name(words[1]))
    return records


# Comparison

def compare(reference, header, patterns, faults, cells_of_result):
    """Return the list of disagreements and notes between the reference and a result."""
    failures = []
    notes = []
    if cells_of_result != reference.cells:
        failures.append(f"scan cells {cells_of_result} in the result, {reference.cells} in the description")
        return failures, notes
    if header["cells"] != len(reference.cells):
        failures.append(f"patterns have {header['cells']} cells, the chain has {len(reference.cells)}")
    if sorted(header["pis"]) != sorted(reference.free):
        failures.append(f"free inputs {header['pis']} in the patterns, {reference.free} in the reference")
        return failures, notes
    if sorted(header["pos"]) != sorted(reference.circuit.design.outputs):
        failures.append(f"outputs {header['pos']} in the patterns, {reference.circuit.design.outputs} in the netlist")
        return failures, notes
    observed_names = reference.cells + [f"output {name}" for name in header["pos"]]

    # Check every unload and output strobe against the good machine
    decoded = []
    for pattern in patterns:
        if pattern["kind"] != "reset" and port_name(pattern["clock"]) != CLOCK:
            failures.append(f"pattern {pattern['index']} pulses {pattern['clock']}, not {CLOCK}")
        words, good = reference.simulate_pattern(header, pattern, None)
        for index, char in enumerate(pattern["unload"] + pattern["po"]):
            value = "1" if good[index] == words.one else "0" if good[index] == words.zero else "X"
            if char != "X" and char != value:
                failures.append(f"pattern {pattern['index']} cell {index} ({observed_names[index]}): "
                                f"expected {char}, reference {value}")
            elif char == "X" and value != "X" and pattern["kind"] != "reset":
                notes.append(f"pattern {pattern['index']} cell {index}: masked, reference knows {value}")
        decoded.append(good)

    # Check every fault class
    for fault in reference.faults:
        name = f"{fault[0]}/{fault[1]} sa{fault[2]}"
        facts = reference.facts[fault]
        if fault not in faults:
            failures.append(f"{name}: missing from the fault list")
            continue
        entry = faults[fault]
        found = entry["class"]
        expected = reference.expected(fault)
        if found not in CLASSES:
            failures.append(f"{name}: unknown class {found}")
        elif found == "DT":
            if entry["pattern"] is None or not 0 <= entry["pattern"] < len(patterns) or \
                    not 0 <= entry["cell"] < len(observed_names):
                failures.append(f"{name}: DT without a valid pattern and cell")
                continue
            pattern = patterns[entry["pattern"]]
            good = decoded[entry["pattern"]]
            words, faulty = reference.simulate_pattern(header, pattern, fault)
            cell = entry["cell"]
            if not words.differ(good[cell], faulty[cell]):
                failures.append(f"{name}: DT, but pattern {entry['pattern']} does not show it at cell {cell} "
                                f"({observed_names[cell]})")
            if pattern["kind"] != "reset" and pattern["pulses"] == 1 and not facts["capture"]:
                failures.append(f"{name}: DT by a one-pulse pattern, not detected by the exhaustive capture")
        elif found == "DC":
            if not facts["chain_some"]:
                failures.append(f"{name}: DC, but the flush does not detect it; reference {expected}")
            elif not facts["chain"]:
                held = "including all at 0" if not facts["chain_zero"] else "not all at 0"
                notes.append(f"{name}: DC, but a {FLUSH_CYCLES}-cycle 0011 flush misses it from some power-up "
                             f"states for some held values of the free inputs ({held})")
        elif found == "RE":
            if not facts["redundant"]:
                failures.append(f"{name}: RE, but the reference finds it testable without constraints; "
                                f"reference {expected}")
        elif found == "TI":
            if not facts["tied"]:
                failures.append(f"{name}: TI, but the pin is not tied; reference {expected}")
        elif found == "UU":
            if not facts["unused"]:
                failures.append(f"{name}: UU, but the pin reaches a flop or an output; reference {expected}")
        elif found in ("TK", "MS"):
            failures.append(f"{name}: {found}, but the circuit has no tck domain and no macro")
        if found not in ("DT", "DC") and (facts["capture"] or facts["chain_some"]):
            failures.append(f"{name}: {found}, but the reference detects it "
                            f"({'capture' if facts['capture'] else 'chain test'}); reference {expected}")
        if expected == "UU" and found not in ("UU", "TI"):
            failures.append(f"{name}: {found}, but the pin is unused")
        elif expected == "TI" and found != "TI":
            failures.append(f"{name}: {found}, but the pin is tied")
        if found in ("BL", "AB") and facts["redundant"] and expected == "RE":
            notes.append(f"{name}: {found}, the reference proves it redundant")
        if found == "AB" and expected == "BL":
            notes.append(f"{name}: AB, the reference proves no test exists under the constraints")
        if found in ("BL", "AB") and not facts["capture"] and facts.get("capture2"):
            notes.append(f"{name}: {found}, a two-pulse capture detects it")
    for fault in faults:
        if fault not in reference.facts:
            failures.append(f"{fault[0]}/{fault[1]} sa{fault[2]}: in the fault list, not a pin of the netlist")
    return failures, notes


def print_table(reference, faults):
    """Print the fault counts by the reference's class (rows) and the result's class (columns)."""
    found = [name for name in CLASSES if any(entry["class"] == name for entry in faults.values())]
    found += sorted({entry["class"] for entry in faults.values()} - set(CLASSES))
    say(f"{'reference':<10} {'faults':>6} " + " ".join(f"{name:>5}" for name in found + ['none']))
    for name in CLASSES:
        members = [fault for fault in reference.faults if reference.expected(fault) == name]
        if not members:
            continue
        counts = [sum(1 for fault in members if fault in faults and faults[fault]["class"] == column)
                  for column in found]
        counts.append(sum(1 for fault in members if fault not in faults))
        say(f"{name:<10} {len(members):>6} " + " ".join(f"{count:>5}" for count in counts))
    totals = [sum(1 for entry in faults.values() if entry["class"] == column) for column in found]
    say(f"{'result':<10} {len(faults):>6} " + " ".join(f"{count:>5}" for count in totals))


def print_facts(reference):
    facts = reference.facts.values()
    rows = [
        ("uncollapsed faults", len(reference.faults)),
        ("detected by one capture pulse", sum(f["capture"] for f in facts)),
        ("  of which only at an output port", sum(f["output_only"] for f in facts)),
        ("detected by two capture pulses", sum(f["capture2"] for f in facts)),
        ("detected by the flush, any held inputs", sum(f["chain"] for f in facts)),
        ("detected by the flush, some held inputs", sum(f["chain_some"] for f in facts)),
        ("detected by the flush only", sum(f["chain_some"] and not f["capture"] for f in facts)),
        ("redundant without constraints", sum(f["redundant"] for f in facts)),
        ("tied", sum(f["tied"] for f in facts)),
        ("unused", sum(f["unused"] for f in facts)),
        ("untestable, not redundant, not tied, not unused", sum(
            not (f["capture"] or f["chain_some"] or f["redundant"] or f["tied"] or f["unused"]) for f in facts)),
    ]
    for label, count in rows:
        say(f"  {label:<48} {count:>4}")


# Result of the reference itself
# The reference writes its own patterns and fault list in the generator's
# formats, so the comparison and the planted errors can run without the engine.

def write_reference_result(reference, folder):
    words = reference.good_words
    remaining = {fault for fault in reference.faults if reference.facts[fault]["capture"]
                 and reference.expected(fault) == "DT"}
    chosen = []
    while remaining:
        best, best_count = None, 0
        union = 0
        for fault in remaining:
            for mask in reference.facts[fault]["masks"]:
                union |= mask
        for index in range(words.width):
            if not (union >> index) & 1:
                continue
            count = sum(1 for fault in remaining
                        if any((mask >> index) & 1 for mask in reference.facts[fault]["masks"]))
            if count > best_count:
                best, best_count = index, count
        chosen.append(best)
        remaining = {fault for fault in remaining
                     if not any((mask >> best) & 1 for mask in reference.facts[fault]["masks"])}
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "patterns.txt"), "w") as handle:
        handle.write("# generated by tests/atpg/run_small.py from its exhaustive search\n")
        handle.write(f"cells {len(reference.cells)}\n")
        handle.write(f"pis {len(reference.free)} {' '.join(reference.free)}\n")
        outputs = reference.circuit.design.outputs
        handle.write(f"pos {len(outputs)} {' '.join(outputs)}\n")
        _, every = reference.exhaustive_patterns()
        for number, index in enumerate(chosen):
            handle.write(f"pattern {number} single {CLOCK} 1\n")
            for key in ("load", "pi", "unload", "po"):
                handle.write(f"{key} {every[index][key]}\n")
    with open(os.path.join(folder, "faults.txt"), "w") as handle:
        for number, fault in enumerate(reference.faults):
            expected = reference.expected(fault)
            line = f"{number} top {MODULE} {fault[0]}/{fault[1]} sa{fault[2]} {expected}"
            if expected == "DT":
                masks = reference.facts[fault]["masks"]
                pattern = next(position for position, index in enumerate(chosen)
                               if any((mask >> index) & 1 for mask in masks))
                cell = next(cell for cell, mask in enumerate(masks) if (mask >> chosen[pattern]) & 1)
                line += f" {pattern} {cell}"
            handle.write(line + "\n")
    say(f"wrote the reference's own result, {len(chosen)} patterns, to {folder}")


# Planted errors

def plant(kind, header, patterns, faults, reference):
    """Change one entry of a result so that a correct comparison must fail; return what was changed."""
    # Prefer faults off the scan path, which the simulator check also covers
    detected = sorted((fault for fault, entry in faults.items() if entry["class"] == "DT"),
                      key=lambda fault: (reference.facts.get(fault, {}).get("chain_some", True),
                                         int(faults[fault]["id"])))
    if kind in ("dt-to-re", "dt-to-bl", "dt-cell", "drop-fault") and not detected:
        raise CheckError(f"plant {kind}: the result has no DT fault")
    if kind == "dt-to-re":
        fault = detected[0]
        faults[fault].update({"class": "RE", "pattern": None, "cell": None})
        return f"{fault[0]}/{fault[1]} sa{fault[2]} DT -> RE"
    if kind == "dt-to-bl":
        fault = detected[-1]
        faults[fault].update({"class": "BL", "pattern": None, "cell": None})
        return f"{fault[0]}/{fault[1]} sa{fault[2]} DT -> BL"
    if kind == "drop-fault":
        fault = detected[len(detected) // 2]
        del faults[fault]
        return f"{fault[0]}/{fault[1]} sa{fault[2]} removed from the fault list"
    if kind == "dt-cell":
        for fault in detected:
            entry = faults[fault]
            pattern = patterns[entry["pattern"]]
            words, good = reference.simulate_pattern(header, pattern, None)
            _, faulty = reference.simulate_pattern(header, pattern, fault)
            for cell in range(len(good)):
                if not words.differ(good[cell], faulty[cell]):
                    old = entry["cell"]
                    entry["cell"] = cell
                    return f"{fault[0]}/{fault[1]} sa{fault[2]} reported at cell {cell} instead of {old}"
        raise CheckError("plant dt-cell: every DT fault shows at every cell of its pattern")
    if kind == "unload-bit":
        for pattern in patterns:
            for index, char in enumerate(pattern["unload"]):
                if char in "01":
                    flipped = "1" if char == "0" else "0"
                    pattern["unload"] = pattern["unload"][:index] + flipped + pattern["unload"][index + 1:]
                    return f"pattern {pattern['index']} unload bit {index} {char} -> {flipped}"
        raise CheckError("plant unload-bit: no known unload bit")
    raise CheckError(f"unknown plant {kind}")


# Flow of the project

def find_liberty():
    folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    paths = []
    for pattern in LIBERTY_FILES:
        matches = sorted(glob.glob(os.path.join(folder, pattern)))
        if not matches:
            raise CheckError(f"no Liberty file {pattern} in '{folder}' (is FLOW_HOME set?)")
        paths.append(matches[0])
    return paths


def run(command, log):
    say("run " + " ".join(command))
    with open(log, "w") as handle:
        process = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        tail = handle.read().splitlines()[-5:]
    for line in tail:
        say("  | " + line)
    if process.returncode != 0:
        raise CheckError(f"{command[0]} {command[1] if len(command) > 1 else ''} ended with status "
                         f"{process.returncode}, see {log}")


def engine_binary(arguments, out):
    """Return the engine, built from atpg/engine when no binary is given."""
    if arguments.engine:
        if not os.access(arguments.engine, os.X_OK):
            raise CheckError(f"no engine binary {arguments.engine}")
        return arguments.engine
    sources = sorted(glob.glob(os.path.join(ROOT, "atpg", "engine", "*.cpp")))
    if not sources:
        raise CheckError("no engine sources in atpg/engine")
    binary = os.path.join(out, "atpg")
    compiler = shutil.which("g++")
    if not compiler:
        raise CheckError("no g++ to build the engine")
    run([compiler, "-O2", "-std=c++17", "-pthread", "-o", binary] + sources, os.path.join(out, "engine_build.log"))
    return binary


def run_flow(arguments, liberty, out):
    """Write the circuit file and generate patterns with the project's own front end and engine."""

    # Write the circuit under the names that the front end reads
    # The front end reads a partition as module rfdac_channel, whose flops the
    # description names under u_ch0, with core_clk as its capture clock. The
    # copies differ from the case only in these names.
    inputs = os.path.join(out, "inputs")
    os.makedirs(inputs, exist_ok=True)
    with open(NETLIST) as handle:
        text = handle.read()
    text = re.sub(r"^module\s+" + MODULE + r"\b", f"module {FRONT_END_MODULE}", text, count=1, flags=re.M)
    text = re.sub(r"\b" + CLOCK + r"\b", FRONT_END_CLOCK, text)
    netlist = os.path.join(inputs, f"{FRONT_END_MODULE}.v")
    with open(netlist, "w") as handle:
        handle.write(f"// generated by tests/atpg/run_small.py from {NETLIST}\n" + text)
    with open(DESCRIPTION) as handle:
        description = json.load(handle)
    for chain in description["chains"]:
        chain["level"] = f"u_ch0 ({FRONT_END_MODULE}) chain {chain['scan_in']}"
        chain["clocks"] = [FRONT_END_CLOCK]
        for flop in chain["flops"]:
            flop["name"] = "u_ch0." + flop["name"]
            flop["clock"] = FRONT_END_CLOCK
    description["generated_by"] = f"tests/atpg/run_small.py from {DESCRIPTION}"
    description_path = os.path.join(inputs, "scan_description.json")
    with open(description_path, "w") as handle:
        json.dump(description, handle, indent=1)

    # Run the front end and the engine
    circuit_folder = os.path.join(out, "circuit")
    result_folder = os.path.join(out, "engine")
    run([sys.executable, os.path.join(ROOT, "atpg", "circuit.py"), "--level", "partition",
         "--channel-netlist", netlist, "--description", description_path,
         "--liberty"] + liberty + ["--out", circuit_folder], os.path.join(out, "circuit.log"))
    circuit_file = os.path.join(circuit_folder, "circuit.txt")
    binary = engine_binary(arguments, out)
    run([binary, "generate", "--circuit", circuit_file, "--out", result_folder, "--threads",
         str(arguments.threads), "--seed", str(arguments.seed)], os.path.join(out, "generate.log"))
    return circuit_file, result_folder


# Serial check on the kit's cell models
# Every pattern is shifted in through scan_in, captured and shifted out, so the
# unload values are checked by the simulator without either model of the cells.

def write_bench(path, design, header, patterns, chain):
    inversions = [flop["inversion"] for flop in chain["flops"]]
    length = len(inversions)
    lines = ["// generated by tests/atpg/run_small.py", "`timescale 1ns/1ps", f"module {MODULE}_tb;"]
    for port in design.inputs:
        if not port.endswith("]"):
            lines.append(f"  reg {port};")
    for name, (high, low) in design.widths.items():
        kind = "reg" if f"{name}[{low}]" in design.inputs else "wire"
        lines.append(f"  {kind} [{high}:{low}] {name};")
    for port in design.outputs:
        if not port.endswith("]"):
            lines.append(f"  wire {port};")
    ports = sorted({re.sub(r"\[\d+\]$", "", port) for port in design.inputs + design.outputs})
    lines.append("  integer checked;")
    lines.append("  integer mismatches;")
    lines.append(f"  {MODULE} dut ({', '.join(f'.{port}({port})' for port in ports)});")
    lines += ["",
              "  task shift(input value);",
              "    begin",
              f"      {SCAN_IN} = value;",
              f"      #4 {CLOCK} = 1;",
              f"      #5 {CLOCK} = 0;",
              "      #1;",
              "    end",
              "  endtask",
              "",
              "  task strobe(input integer pattern, input integer index, input actual, input expected);",
              "    begin",
              "      checked = checked + 1;",
              "      if (actual !== expected) begin",
              "        mismatches = mismatches + 1;",
              "        $display(\"small_tb: pattern %0d cell %0d: %b, expected %b\", pattern, index, actual, "
              "expected);",
              "      end",
              "    end",
              "  endtask",
              "",
              "  initial begin",
              "    checked = 0;",
              "    mismatches = 0;",
              f"    {CLOCK} = 0;"]
    for port in design.inputs:
        if port != CLOCK:
            lines.append(f"    {port} = {SHIFT_HELD.get(port, 0)};")
    lines.append("    #10;")
    for pattern in patterns:
        lines.append(f"    // pattern {pattern['index']}")
        lines.append("    scan_en = 1;")
        for cycle in range(length):
            position = length - cycle
            bit = int(pattern["load"][position - 1]) ^ inversions[position - 1]
            lines.append(f"    shift({bit});")
        for port, value in CAPTURE_HELD.items():
            lines.append(f"    {port} = {value};")
        for name, char in zip(header["pis"], pattern["pi"]):
            lines.append(f"    {name} = {char};")
        for number in range(pattern["pulses"] if pattern["kind"] != "reset" else 0):
            lines.append("    #3;")
            if number == pattern["pulses"] - 1:
                for position, (name, char) in enumerate(zip(header["pos"], pattern["po"])):
                    if char != "X":
                        lines.append(f"    strobe({pattern['index']}, {length + position}, {name}, {char});")
            lines.append(f"    #1 {CLOCK} = 1;")
            lines.append(f"    #5 {CLOCK} = 0;")
            lines.append("    #1;")
        for assignments, clocks in (pattern["steps"] if pattern["kind"] == "reset" else []):
            for port, value in assignments.items():
                lines.append(f"    {port} = {value};")
            lines.append("    #4;")
            for clock in clocks:
                lines.append(f"    {clock} = 1;")
            lines.append("    #5;")
            for clock in clocks:
                lines.append(f"    {clock} = 0;")
            lines.append("    #1;")
            for port in assignments:
                lines.append(f"    {port} = {CAPTURE_HELD.get(port, 0)};")
        for name in header["pis"]:
            lines.append(f"    {name} = 0;")
        lines.append("    scan_en = 1;")
        for cycle in range(length):
            position = length - cycle
            char = pattern["unload"][position - 1]
            if char != "X":
                bit = int(char) ^ inversions[position - 1] ^ int(chain["inverting"])
                lines.append(f"    strobe({pattern['index']}, {position - 1}, {SCAN_OUT}, {bit});")
            lines.append("    shift(0);")
    lines += ["    $display(\"small_tb: %0d unload and output bits checked, %0d mismatches\", checked, mismatches);",
              "    $finish;",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_bench(out, design, header, patterns, netlist, quiet=False):
    """Run the serial bench of some patterns on a netlist; return the mismatching (pattern, cell) pairs."""
    with open(DESCRIPTION) as handle:
        chain = json.load(handle)["chains"][0]
    folder = os.environ.get("KIT_VERILOG") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                           "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not models:
        raise CheckError(f"no cell models in '{folder}' (set KIT_VERILOG)")
    bench = os.path.join(out, f"{MODULE}_tb.v")
    write_bench(bench, design, header, patterns, chain)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(models + [netlist, bench]) + "\n")
    command = os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh")).split()
    log = os.path.join(out, "simulate.log")
    if not quiet:
        say(f"simulating {len(patterns)} patterns through the chain, log in {log}")
    with open(log, "w") as handle:
        process = subprocess.run(command + [file_list, f"{MODULE}_tb"], cwd=ROOT, stdout=handle,
                                 stderr=subprocess.STDOUT, env=dict(os.environ, SIM_THREADS="1"))
    with open(log) as handle:
        text = handle.read()
    mismatches = [(int(pattern), int(cell)) for pattern, cell in
                  re.findall(r"^small_tb: pattern (\d+) cell (\d+):", text, re.M)]
    summary = re.search(r"small_tb: (\d+) unload and output bits checked, (\d+) mismatches", text)
    if process.returncode != 0 or not summary:
        raise CheckError(f"the simulator ended with status {process.returncode} and no summary, see {log}")
    expected = sum(len((pattern["unload"] + pattern["po"]).replace("X", "")) for pattern in patterns)
    if int(summary.group(1)) != expected or int(summary.group(2)) != len(mismatches):
        raise CheckError(f"the bench checked {summary.group(1)} unload and output bits of {expected}, see {log}")
    if not quiet:
        say(f"simulator: {summary.group(1)} unload and output bits checked, {summary.group(2)} mismatches")
    return mismatches


def simulate_patterns(out, design, header, patterns):
    """Check the unloads of a pattern set on the kit's cell models; return the disagreements."""
    mismatches = run_bench(out, design, header, patterns, NETLIST)
    return [f"simulator: pattern {pattern} cell {cell}: unload or output differs on the cell models"
            for pattern, cell in mismatches]


def simulate_faults(out, design, header, patterns, faults, reference, jobs):
    """Plant every DT fault off the scan path in a netlist copy and shift its pattern through.

    A fault that the flush can see is left out, because the copy has the
    fault during the load and unload as well.
    """
    sys.dont_write_bytecode = True
    sys.path.insert(0, HERE)
    import run_planted
    with open(NETLIST) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + MODULE + r"\b", text, re.M).start()
    jobs_list = []
    for fault, entry in sorted(faults.items(), key=lambda item: int(item[1]["id"])):
        if entry["class"] not in ("DT", "RE") or reference.facts.get(fault, {}).get("chain_some", True):
            continue
        folder = os.path.join(out, f"fault_{entry['id']}")
        os.makedirs(folder, exist_ok=True)
        planted, _ = run_planted.plant_in_module(text[start:], fault[0], fault[1], fault[2])
        netlist = os.path.join(folder, f"{MODULE}.v")
        with open(netlist, "w") as handle:
            handle.write(f"// generated by tests/atpg/run_small.py: {fault[0]}/{fault[1]} sa{fault[2]} planted\n"
                         + text[:start] + planted)
        jobs_list.append((fault, entry, folder, netlist))
    say(f"simulating {len(jobs_list)} planted DT and RE faults off the scan path, {jobs} at a time")

    def one(job):
        fault, entry, folder, netlist = job
        chosen = [patterns[entry["pattern"]]] if entry["class"] == "DT" else patterns
        return job, run_bench(folder, design, header, chosen, netlist, quiet=True)

    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        for (fault, entry, folder, _), mismatches in pool.map(one, jobs_list):
            name = f"{fault[0]}/{fault[1]} sa{fault[2]}"
            if entry["class"] == "DT" and (entry["pattern"], entry["cell"]) not in mismatches:
                failures.append(f"simulator: {name} planted: pattern {entry['pattern']} does not differ at cell "
                                f"{entry['cell']} (differs at {sorted(cell for _, cell in mismatches)}), see {folder}")
            elif entry["class"] == "RE" and mismatches:
                failures.append(f"simulator: {name} (RE) planted: {len(mismatches)} unload bits differ, "
                                f"see {folder}")
    say(f"simulator: {len(jobs_list) - len(failures)} of {len(jobs_list)} planted faults behave as reported "
        f"(DT at the predicted cell of its pattern, RE on no pattern)")
    return failures


# Chain of the description

def scan_step(circuit, net):
    """Follow a net through buffers and inverters; return the one scan input or scan_out it reaches."""
    found = []
    pending = [(net, 0)]
    while pending:
        current, inversion = pending.pop()
        if current == SCAN_OUT:
            found.append((None, inversion))
        for name, pin in circuit.readers.get(current, []):
            cell = circuit.by_name[name].cell.name
            if pin == "SI":
                found.append((name, inversion))
            elif cell.startswith(("BUFx", "INVx")):
                pending.append((circuit.by_name[name].pins["Y"], inversion ^ cell.startswith("INVx")))
    if len(found) != 1:
        raise CheckError(f"chain: net {net} reaches {len(found)} scan inputs or ports, not one")
    return found[0]


def check_chain(circuit, description):
    """Trace the chain from scan_in and hold it to the description."""
    with open(description) as handle:
        chains = json.load(handle)["chains"]
    if len(chains) != 1:
        raise CheckError(f"{description}: {len(chains)} chains, expected one")
    chain = chains[0]
    net, inversion, traced = SCAN_IN, 0, []
    for _ in range(len(circuit.flops) + 1):
        name, step = scan_step(circuit, net)
        inversion ^= step
        if name is None:
            break
        traced.append({"name": name, "inversion": inversion})
        net = circuit.by_name[name].pins["QN"]
        inversion ^= 1
    else:
        raise CheckError("chain: does not reach scan_out")
    listed = [{"name": flop["name"], "inversion": flop["inversion"]} for flop in chain["flops"]]
    if traced != listed or chain["length"] != len(traced) or chain["inverting"] != bool(inversion):
        raise CheckError(f"chain: traced {traced} (inverting {bool(inversion)}), description lists {listed}")
    if len(traced) != len(circuit.flops):
        raise CheckError(f"chain: {len(traced)} of {len(circuit.flops)} flops are on the chain")
    say(f"chain: {SCAN_IN} to {SCAN_OUT} through {', '.join(flop['name'] for flop in traced)} "
        f"matches the description")
    return [flop["name"] for flop in traced]


def main():
    parser = argparse.ArgumentParser(description="Check the pattern generator against an exhaustive reference "
                                                 "on the small circuit.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "atpg", "small"))
    parser.add_argument("--engine", help="engine binary; built from atpg/engine when not given")
    parser.add_argument("--result", help="folder with faults.txt and patterns.txt to compare instead of running "
                                         "the flow")
    parser.add_argument("--circuit-file", help="circuit file of --result, for its scan cells")
    parser.add_argument("--self", action="store_true", dest="self_result",
                        help="compare the reference's own result (a check of the comparison)")
    parser.add_argument("--plant", choices=PLANTS, help="change the result before the comparison")
    parser.add_argument("--negative", action="store_true",
                        help="plant each error in turn; pass only if every one makes the comparison fail")
    parser.add_argument("--simulate", action="store_true",
                        help="also shift every pattern through the chain on the kit's cell models")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()
    try:
        os.makedirs(arguments.out, exist_ok=True)
        liberty = find_liberty()
        design = Design(NETLIST, MODULE)
        wanted = {cell for cell, _, _ in design.statements}
        library = read_liberty(liberty, wanted)
        say(f"read {NETLIST}: {len(design.statements)} cells of {len(wanted)} kinds, "
            f"{len(design.inputs)} input and {len(design.outputs)} output bits")
        circuit = Circuit(design, library)
        cells = check_chain(circuit, DESCRIPTION)
        reference = Reference(circuit, cells)
        reference.run()
        say("reference counts:")
        print_facts(reference)

        # Check the reference's good machine on the kit's cell models
        if arguments.simulate:
            header, patterns = reference.exhaustive_patterns()
            folder = os.path.join(arguments.out, "exhaustive")
            os.makedirs(folder, exist_ok=True)
            problems = simulate_patterns(folder, design, header, patterns)
            if problems:
                for problem in problems[:20]:
                    say("disagree: reference " + problem)
                raise CheckError(f"the reference's good machine differs from the cell models in {len(problems)} "
                                 f"unload bits")

        # Get the result to compare
        if arguments.self_result:
            folder = os.path.join(arguments.out, "reference")
            write_reference_result(reference, folder)
            result_cells = cells
        elif arguments.result:
            folder = arguments.result
            if not arguments.circuit_file:
                raise CheckError("--result needs --circuit-file")
            records = read_circuit_records(arguments.circuit_file)
            result_cells = [records["scan"][index] for index in sorted(records["scan"])]
        else:
            circuit_file, folder = run_flow(arguments, liberty, arguments.out)
            records = read_circuit_records(circuit_file)
            result_cells = [records["scan"][index] for index in sorted(records["scan"])]
        # Hold the circuit file's test mode to the reference's
        mode_failures = []
        if not arguments.self_result:
            for key, values in (("constrain", CAPTURE_HELD), ("shift", SHIFT_HELD), ("tied", TIED)):
                found = {port: records[key].get(port) for port in values}
                if found != values:
                    mode_failures.append(f"circuit file {key} records {records[key]}, the reference holds {values}")
            if records["clock"] != [CLOCK]:
                mode_failures.append(f"circuit file clocks {records['clock']}, the reference pulses {CLOCK}")
        for name in ("patterns.txt", "faults.txt"):
            if not os.path.isfile(os.path.join(folder, name)):
                raise CheckError(f"no {name} in {folder}")

        # Compare, with each planted error in turn when asked
        kinds = [None] + list(PLANTS) if arguments.negative else [arguments.plant]
        outcomes = []
        for kind in kinds:
            header, patterns = read_patterns(os.path.join(folder, "patterns.txt"))
            faults = read_faults(os.path.join(folder, "faults.txt"))
            if kind:
                say(f"plant {kind}: {plant(kind, header, patterns, faults, reference)}")
            failures, notes = compare(reference, header, patterns, faults, result_cells)
            failures = mode_failures + failures
            if arguments.simulate and kind in (None, "unload-bit"):
                failures += simulate_patterns(arguments.out, design, header, patterns)
            if arguments.simulate and kind in (None, "dt-cell", "dt-to-re"):
                failures += simulate_faults(os.path.join(arguments.out, "planted"), design, header, patterns,
                                            faults, reference, arguments.threads)
            if not kind:
                print_table(reference, faults)
            for note in (notes if not kind else [])[:40]:
                say("note: " + note)
            if len(notes) > 40 and not kind:
                say(f"note: {len(notes) - 40} more notes")
            if arguments.negative and kind:
                known = set(outcomes[0][1])
                failures = [failure for failure in failures if failure not in known]
                say(f"plant {kind}: {len(failures)} disagreements that the unplanted result does not have")
            for failure in failures:
                say("disagree: " + failure)
            say(f"{len(patterns)} patterns, {len(faults)} faults compared: {len(failures)} disagreements"
                + (f" with plant {kind}" if kind else ""))
            outcomes.append((kind, failures))
    except (OSError, CheckError, KeyError, ValueError) as error:
        say(f"FAIL {type(error).__name__}: {error}")
        return 1

    if arguments.negative:
        missed = [kind for kind, failures in outcomes[1:] if not failures]
        for kind, failures in outcomes[1:]:
            say(f"plant {kind}: {'caught' if failures else 'NOT caught'}")
        say(f"{'PASS' if not missed else 'FAIL'} negative runs in {time.time() - started:.0f} s")
        return 1 if missed else 0
    failures = outcomes[0][1]
    say(f"{'PASS' if not failures else 'FAIL'} in {time.time() - started:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
