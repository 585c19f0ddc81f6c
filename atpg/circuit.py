#!/usr/bin/env python3
"""Circuit file for the stuck-at pattern generator."""

import argparse
import gzip
import json
import os
import re
import sys
import time
from collections import deque

PARTITION_CELL = "rfdac_channel"
PARTITIONS = 8
MACRO_CELL = "fakeram7_256x32"
CELL_NAME = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SEQUENTIAL = {
    "SDFH": ("sdff", ["D", "SI", "SE", "CLK"], ["QN"]),
    "DFFHQN": ("dff", ["D", "CLK"], ["QN"]),
    "DFFASRHQN": ("dffsr", ["D", "CLK", "SETN", "RESETN"], ["QN"]),
    "DHL": ("latch_high", ["D", "CLK"], ["Q"]),
    "DLL": ("latch_low", ["D", "CLK"], ["Q"]),
    "ICG": ("clock_gate", ["ENA", "SE", "CLK"], ["GCLK"]),
}
TIES = {"TIEHI": "H", "TIELO": "L"}
SKIP_STATEMENTS = ("wire", "reg", "module", "endmodule", "supply0", "supply1", "tri")


class CircuitError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def base_type(cell):
    """Return the kit cell's function name without its size and threshold."""
    match = CELL_NAME.match(cell)
    if not match:
        return None
    stem = match.group(1)
    size = re.match(r"^(.*?)(x\d+\w*|xp\d+\w*)$", stem)
    return size.group(1) if size else stem


# Liberty functions

def read_liberty_functions(paths, wanted):
    """Return {cell: (inputs, {output: function})} for the wanted regular-threshold cells."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in found:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            inputs, outputs = [], {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                    outputs[pin.group(1)] = function.group(1) if function else None
            found[name] = (inputs, outputs)
    return found


def parse_function(text):
    """Parse a Liberty function into a tree of ('var', n), ('not', t), ('and', ts), ('or', ts), ('xor', ts)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()']|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise CircuitError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        factors = [primary()]
        while peek() == "*" or (peek() is not None and peek() not in ("+", "^", ")")):
            if peek() == "*":
                take()
            factors.append(primary())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def xor_term():
        terms = [term()]
        while peek() == "^":
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def expression():
        terms = [xor_term()]
        while peek() == "+":
            take()
            terms.append(xor_term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    if position[0] != len(tokens):
        raise CircuitError(f"function not understood: {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(child, values) for child in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def truth_table(tree, inputs):
    table = []
    for index in range(1 << len(inputs)):
        values = {name: (index >> bit) & 1 for bit, name in enumerate(inputs)}
        table.append(evaluate(tree, values))
    return table


def minimal_terms(table, count):
    """Return the prime implicants of a positive unate function, or None if it is not one."""
    for index in range(1 << count):
        for bit in range(count):
            if table[index] and not table[index | (1 << bit)]:
                return None
    terms = []
    for index in range(1 << count):
        if table[index] and all(not table[index & ~(1 << bit)] for bit in range(count) if index >> bit & 1):
            terms.append([bit for bit in range(count) if index >> bit & 1])
    return terms


def cell_recipe(inputs, function):
    """Return a recipe of primitive steps for one output of a combinational cell.

    Each step is (op, operands); operands are ('pin', index) or ('step', index);
    the last step is the output.
    """
    tree = parse_function(function)
    used = [name for name in inputs if re.search(r"\b" + name + r"\b", function)]
    table = truth_table(tree, used)
    count = len(used)
    index = {name: inputs.index(name) for name in used}
    if count == 0:
        return [("C1" if table[0] else "C0", [])], used, table
    pins = [("pin", index[name]) for name in used]
    if count == 1:
        return [("BUF" if table == [0, 1] else "NOT", pins)], used, table
    full = (1 << count) - 1
    simple = {
        "AND": [int(value == full) for value in range(1 << count)],
        "NAND": [int(value != full) for value in range(1 << count)],
        "OR": [int(value != 0) for value in range(1 << count)],
        "NOR": [int(value == 0) for value in range(1 << count)],
    }
    if count == 2:
        simple["XOR"] = [0, 1, 1, 0]
        simple["XNOR"] = [1, 0, 0, 1]
    for op, pattern in simple.items():
        if table == pattern:
            return [(op, pins)], used, table

    # Build an AND-OR form for unate cells
    for inverted in (False, True):
        terms = minimal_terms([1 - value for value in table] if inverted else table, count)
        if terms is None:
            continue
        steps = []
        operands = []
        for term in terms:
            if len(term) == 1:
                operands.append(pins[term[0]])
            else:
                steps.append(("AND", [pins[bit] for bit in term]))
                operands.append(("step", len(steps) - 1))
        steps.append(("NOR" if inverted else "OR", operands))
        return steps, used, table

    # Build the Liberty form for the rest
    steps = []

    def emit(node):
        kind = node[0]
        if kind == "var":
            return ("pin", index[node[1]])
        if kind == "const":
            steps.append(("C1" if node[1] else "C0", []))
            return ("step", len(steps) - 1)
        if kind == "not":
            steps.append(("NOT", [emit(node[1])]))
            return ("step", len(steps) - 1)
        operands = [emit(child) for child in node[1]]
        if kind == "xor":
            while len(operands) > 2:
                steps.append(("XOR", operands[:2]))
                operands = [("step", len(steps) - 1)] + operands[2:]
            steps.append(("XOR", operands))
        else:
            steps.append(("AND" if kind == "and" else "OR", operands))
        return ("step", len(steps) - 1)

    last = emit(tree)
    if last[0] == "pin":
        steps.append(("BUF", [last]))
    return steps, used, table


# Netlists

def split_nets(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)] if text else []


class Module:
    """Ports, bus widths and instances of one module of a flat netlist."""

    def __init__(self, path, name):
        self.path = path
        self.name = name
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = []
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^module\s+" + re.escape(name) + r"\b", text, re.M)
        if not start:
            raise CircuitError(f"{path}: no module {name}")
        end = text.find("\nendmodule", start.end())
        body = re.sub(r"//[^\n]*", "", text[start.end():end if end >= 0 else len(text)])
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            if words[0] in ("input", "output", "inout", "wire"):
                declaration = re.match(r"^(\w+)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
                for port in declaration.group(4).split(","):
                    port = plain(port)
                    if declaration.group(2) is not None:
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        self.widths[port] = (high, low)
                        bits = [f"{port}[{bit}]" for bit in range(low, high + 1)]
                    else:
                        bits = [port]
                    if words[0] == "input":
                        self.inputs.extend(bits)
                    elif words[0] == "output":
                        self.outputs.extend(bits)
                continue
            if words[0] in SKIP_STATEMENTS:
                continue
            if words[0] == "assign":
                raise CircuitError(f"{path}: assign statements are not supported: {statement[:80]}")
            match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise CircuitError(f"{path}: statement not understood: {statement[:80]}")
            pins = {}
            for pin, nets in re.findall(r"\.\s*(\\\S+|\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", match.group(3)):
                pins[plain(pin)] = self.expand(split_nets(nets))
            self.instances.append((match.group(1), plain(match.group(2)), pins))
        if not self.instances:
            raise CircuitError(f"{path}: module {name} has no instances")

    def expand(self, nets):
        """Return bit nets, expanding a whole bus named without a range."""
        bits = []
        for net in nets:
            if net in self.widths:
                high, low = self.widths[net]
                bits.extend(f"{net}[{bit}]" for bit in range(high, low - 1, -1))
            else:
                bits.append(net)
        return bits


class Builder:
    """Flat node graph of the design with its fault sites."""

    def __init__(self, functions):
        self.functions = functions
        self.recipes = {}
        self.nodes = []
        self.driver = {}
        self.loads = {}
        self.sites = []
        self.cells = []
        self.flops = {}
        self.macros = []
        self.pos = []
        self.constants = {}

    def node(self, op, *operands):
        self.nodes.append((op, list(operands)))
        return len(self.nodes) - 1

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.node("C1" if value else "C0")
        return self.constants[value]

    def net_node(self, net):
        """Return the node that drives a net, resolved after every driver is known."""
        if net.startswith("1'b") or net.startswith("1'h"):
            return ("const", int(net[-1]))
        return ("net", net)

    def recipe(self, cell):
        if cell not in self.recipes:
            regular = CELL_NAME.sub(lambda match: match.group(1) + "_ASAP7_75t_R", cell)
            if regular not in self.functions:
                raise CircuitError(f"no Liberty function for {cell}")
            inputs, outputs = self.functions[regular]
            recipes = {}
            for output, function in outputs.items():
                if function is None:
                    raise CircuitError(f"{cell} output {output} has no function")
                recipes[output] = cell_recipe(inputs, function)
            self.recipes[cell] = (inputs, recipes)
        return self.recipes[cell]

    def add_site(self, node, group, instance, pin, kind):
        self.sites.append({"node": node, "group": group, "instance": instance, "pin": pin, "kind": kind})
        return len(self.sites) - 1

    def pin_node(self, cell_record, pin, net):
        """Return the BUF node of one input pin."""
        if not net:
            raise CircuitError(f"{cell_record['name']} pin {pin} is not connected")
        node = self.node("BUF", self.net_node(net))
        site = self.add_site(node, cell_record["group"], cell_record["name"], pin, "input")
        cell_record["inputs"][pin] = site
        if net and not net.startswith("1'b"):
            self.loads.setdefault(net, []).append(site)
        return node

    def drive(self, net, node, what):
        if not net:
            return
        if net in self.driver:
            raise CircuitError(f"net {net} has two drivers ({what})")
        self.driver[net] = node

    def add_module(self, module, prefix, group, port_map):
        """Add every instance of a module; port_map gives the outer net of each port bit."""

        def outer(net):
            if net in port_map:
                return port_map[net]
            if net.startswith("1'b") or net.startswith("1'h"):
                return net
            return prefix + net

        for cell, name, pins in module.instances:
            full = prefix + name
            if cell == PARTITION_CELL:
                if prefix:
                    raise CircuitError("a partition inside a partition")
                continue
            if cell == MACRO_CELL:
                self.add_macro(full, {pin: [outer(net) for net in nets] for pin, nets in pins.items()})
                continue
            kind = base_type(cell)
            if kind is None:
                raise CircuitError(f"{module.path}: unknown cell {cell} ({name})")
            if PHYSICAL.match(kind):
                if pins:
                    raise CircuitError(f"{full}: physical cell {cell} has signal pins")
                continue
            connections = {pin: (outer(nets[0]) if nets else None) for pin, nets in pins.items()}
            record = {"name": full, "cell": cell, "kind": kind, "group": group, "inputs": {}, "outputs": {}}
            self.cells.append(record)
            if kind in TIES:
                value = 1 if kind == "TIEHI" else 0
                node = self.node("C1" if value else "C0")
                pin = TIES[kind]
                record["outputs"][pin] = self.add_site(node, group, full, pin, "output")
                self.drive(connections.get(pin), node, full)
                continue
            sequential = next((entry for key, entry in SEQUENTIAL.items() if kind == key), None)
            if sequential:
                self.add_sequential(record, sequential, connections)
                continue
            inputs, recipes = self.recipe(cell)
            pin_nodes = [self.pin_node(record, pin, connections.get(pin)) for pin in inputs]
            for output, (steps, _, _) in recipes.items():
                made = []
                for op, operands in steps:
                    resolved = [pin_nodes[value] if source == "pin" else made[value] for source, value in operands]
                    made.append(self.node(op, *resolved))
                record["outputs"][output] = self.add_site(made[-1], group, full, output, "output")
                self.drive(connections.get(output), made[-1], full)

    def add_sequential(self, record, sequential, connections):
        kind, inputs, outputs = sequential
        pins = {pin: self.pin_node(record, pin, connections.get(pin)) for pin in inputs}
        if kind == "sdff":
            data = self.node("MUX", pins["SE"], pins["D"], pins["SI"])
            state = self.node("DFF", data, pins["CLK"], -1, -1)
        elif kind == "dff":
            state = self.node("DFF", pins["D"], pins["CLK"], -1, -1)
        elif kind == "dffsr":
            # The kit sets the flop when both SETN and RESETN are low
            set_low = self.node("NOT", pins["SETN"])
            reset = self.node("OR", pins["RESETN"], set_low)
            state = self.node("DFF", pins["D"], pins["CLK"], pins["SETN"], reset)
        elif kind == "latch_high":
            state = self.node("LATCH", pins["D"], pins["CLK"], 1)
        elif kind == "latch_low":
            state = self.node("LATCH", pins["D"], pins["CLK"], 0)
        else:
            enable = self.node("OR", pins["ENA"], pins["SE"])
            held = self.node("LATCH", enable, pins["CLK"], 0)
            state = self.node("AND", pins["CLK"], held)
        record["state"] = state
        output = outputs[0]
        node = self.node("NOT", state) if output == "QN" else state
        record["outputs"][output] = self.add_site(node, record["group"], record["name"], output, "output")
        record["sequential"] = kind
        self.drive(connections.get(output), node, record["name"])
        if kind in ("sdff", "dff", "dffsr"):
            self.flops[record["name"]] = record

    def add_macro(self, name, pins):
        index = len(self.macros)
        outputs = pins.get("rd_out", [])
        if len(outputs) != 32:
            raise CircuitError(f"{name}: rd_out has {len(outputs)} bits")
        for bit, net in enumerate(reversed(outputs)):
            self.drive(net, self.node("RAMOUT", index, bit), name)
        macro = {"name": name, "inputs": {}}
        for pin in ("clk", "ce_in", "we_in", "addr_in", "wd_in"):
            nets = pins.get(pin)
            if not nets:
                raise CircuitError(f"{name}: pin {pin} not connected")
            macro["inputs"][pin] = list(reversed(nets))
            for net in nets:
                self.loads.setdefault(net, []).append(None)
        self.macros.append(macro)

    def resolve(self):
        """Replace net references by their driver nodes."""
        for index, (op, operands) in enumerate(self.nodes):
            resolved = []
            for operand in operands:
                if isinstance(operand, tuple):
                    if operand[0] == "const":
                        resolved.append(self.constant(operand[1]))
                    elif operand[1] in self.driver:
                        resolved.append(self.driver[operand[1]])
                    else:
                        raise CircuitError(f"net {operand[1]} has no driver")
                else:
                    resolved.append(operand)
            self.nodes[index] = (op, resolved)
        for macro in self.macros:
            for pin, nets in macro["inputs"].items():
                macro["inputs"][pin] = [self.driver[net] if net in self.driver else
                                        self.constant(int(net[-1])) for net in nets]


# Design

def build(args):
    started = time.time()
    partition = Module(args.channel_netlist, PARTITION_CELL)
    print(f"circuit: read {partition.name}, {len(partition.instances)} instances", flush=True)
    top = Module(args.top_netlist, "rfdac_top") if args.level == "top" else None
    if top:
        print(f"circuit: read {top.name}, {len(top.instances)} instances", flush=True)
    wanted = set()
    for module in (partition, top):
        if module:
            for cell, _, _ in module.instances:
                if CELL_NAME.match(cell):
                    wanted.add(CELL_NAME.sub(lambda match: match.group(1) + "_ASAP7_75t_R", cell))
    functions = read_liberty_functions(args.liberty, wanted)
    builder = Builder(functions)
    ports = top if top else partition
    inputs = ports.inputs
    for port in inputs:
        builder.drive(port, builder.node("PI", port), "port")

    # Flatten the partitions into the top
    if top:
        for cell, name, pins in top.instances:
            if cell != PARTITION_CELL:
                continue
            group = int(re.match(r"^u_ch(\d)$", name).group(1))
            port_map = {}
            for pin, nets in pins.items():
                bits = [f"{pin}[{bit}]" for bit in range(partition.widths[pin][0], partition.widths[pin][1] - 1, -1)] \
                    if pin in partition.widths else [pin]
                if len(bits) != len(nets):
                    raise CircuitError(f"{name}.{pin}: {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    port_map[bit] = net
            for bit in partition.inputs + partition.outputs:
                port_map.setdefault(bit, f"{name}/unconnected/{bit}")
            builder.add_module(partition, name + ".", group, port_map)
            print(f"circuit: flattened {name}, {len(builder.nodes)} nodes so far", flush=True)
        builder.add_module(top, "", "top", {})
    else:
        builder.add_module(partition, "", 0, {})
    builder.resolve()
    for port in ports.outputs:
        if port not in builder.driver:
            raise CircuitError(f"output {port} has no driver")
        builder.pos.append((builder.driver[port], port))
    print(f"circuit: {len(builder.nodes)} nodes, {len(builder.cells)} cells, {len(builder.sites)} pin sites, "
          f"{len(builder.macros)} macros, {time.time() - started:.0f} s", flush=True)
    return builder, ports


def scan_cells(builder, description, level):
    """Return the scan cells in chain order: (chain, position, flop record, inversion, clock)."""
    with open(description) as handle:
        chains = json.load(handle)["chains"]
    cells = []
    if level == "partition":
        chains = [chain for chain in chains if chain["level"].startswith("u_ch0 ")]
    for chain in sorted(chains, key=lambda entry: entry["scan_in"]):
        for position, flop in enumerate(chain["flops"], 1):
            name = flop["name"]
            inversion = flop["inversion"]
            number = chain["scan_in"]
            if level == "partition":
                name = name[len("u_ch0."):]
                number = chain["scan_in"] % 4
            if name not in builder.flops:
                raise CircuitError(f"scan flop {name} is not in the netlist")
            cells.append((number, position, builder.flops[name], inversion, flop["clock"]))
    flop_count = sum(1 for record in builder.flops.values() if record["kind"] == "SDFH")
    if len(cells) != flop_count:
        raise CircuitError(f"{len(cells)} scan cells in the description, {flop_count} scan flops in the netlist")
    return cells


def classify_sites(builder, cells):
    """Return region and module of every site, and the chain faults."""
    site_of_node = {}
    for index, site in enumerate(builder.sites):
        site_of_node.setdefault(site["node"], []).append(index)
    cell_of_site = {}
    for record in builder.cells:
        for site in list(record["inputs"].values()) + list(record["outputs"].values()):
            cell_of_site[site] = record

    # Trace clock roots of sequential cells
    def root_of(site):
        node = builder.sites[site]["node"]
        for _ in range(200):
            op, operands = builder.nodes[node]
            if op == "PI":
                return operands[0] if isinstance(operands[0], str) else None
            if op in ("BUF", "NOT"):
                node = operands[0]
            elif op == "AND" and len(operands) == 2 and builder.nodes[operands[1]][0] == "LATCH":
                node = operands[0]
            else:
                return None
        return None

    clocks = {}
    for record in builder.cells:
        if "sequential" in record:
            clocks[record["name"]] = root_of(record["inputs"]["CLK"])

    # Mark the tck domain
    # A cell is in it when it is clocked by tck, or when everything it drives
    # through logic ends at cells of the domain.
    readers_of_net = builder.loads
    cell_net = {}
    for record in builder.cells:
        for pin, site in record["outputs"].items():
            cell_net[site] = record
    tck_cells = {record["name"] for record in builder.cells if clocks.get(record["name"]) == "tck"}
    node_readers = {}
    for net, sites in readers_of_net.items():
        driver = builder.driver.get(net)
        node_readers.setdefault(driver, []).extend(sites)
    changed = True
    while changed:
        changed = False
        for record in builder.cells:
            if record["name"] in tck_cells or not record["outputs"]:
                continue
            readers = []
            for site in record["outputs"].values():
                readers.extend(node_readers.get(builder.sites[site]["node"], []))
            if readers and all(site is not None and cell_of_site[site]["name"] in tck_cells for site in readers):
                tck_cells.add(record["name"])
                changed = True

    # Name the module of every cell
    # Most gates carry a generated name, so a gate takes the module of the first
    # named cell that it drives.
    def module_of(record):
        name = record["name"]
        prefix = ""
        if record["group"] != "top" and re.match(r"^u_ch\d\.", name):
            prefix, name = name[:6], name[6:]
        if "." not in name:
            return None
        return prefix + name.split(".")[0]

    module = {}
    for record in builder.cells:
        module[record["name"]] = module_of(record)
    pending = [record for record in builder.cells if module[record["name"]] is None]
    for _ in range(60):
        if not pending:
            break
        still = []
        for record in pending:
            named = None
            for site in record["outputs"].values():
                for reader in node_readers.get(builder.sites[site]["node"], []):
                    if reader is not None and module[cell_of_site[reader]["name"]]:
                        named = module[cell_of_site[reader]["name"]]
                        break
                if named:
                    break
            if named:
                module[record["name"]] = named
            else:
                still.append(record)
        if len(still) == len(pending):
            break
        pending = still
    for record in pending:
        prefix = f"u_ch{record['group']}." if record["group"] != "top" and record["name"].startswith("u_ch") else ""
        module[record["name"]] = prefix + "(unattributed)"
    return tck_cells, module, clocks, cell_of_site, node_readers


def chain_faults(builder, cells, cell_of_site, node_readers, clocks):
    """Return the faults that the chain test detects by implication, as (site, value)."""
    marked = set()
    scan_records = [cell[2] for cell in cells]
    scan_names = {record["name"] for record in scan_records}
    for record in scan_records:
        for value in (0, 1):
            marked.add((record["inputs"]["SI"], value))
            marked.add((record["outputs"]["QN"], value))
            marked.add((record["inputs"]["CLK"], value))
        marked.add((record["inputs"]["SE"], 0))

    # Follow the serial path through buffers, inverters and lockup latches
    for record in scan_records:
        frontier = [record["inputs"]["SI"]]
        seen = set()
        while frontier:
            site = frontier.pop()
            node = builder.nodes[builder.sites[site]["node"]][1][0]
            driver_site = next((index for index in (builder.site_index_of_node.get(node, []))
                                if builder.sites[index]["kind"] == "output"), None)
            if driver_site is None or driver_site in seen:
                continue
            seen.add(driver_site)
            driver = cell_of_site[driver_site]
            if driver["name"] in scan_names:
                continue
            if driver["kind"] in ("BUF", "INV", "HB1", "DLL") or driver["kind"].startswith(("BUF", "INV")):
                for value in (0, 1):
                    marked.add((driver_site, value))
                    for pin, input_site in driver["inputs"].items():
                        if pin != "CLK":
                            marked.add((input_site, value))
                if driver["kind"] == "DLL":
                    marked.add((driver["inputs"]["CLK"], 1))
                frontier.extend(site for pin, site in driver["inputs"].items() if pin != "CLK")

    # Mark the clock tree of the scan flops
    clock_sites = [record["inputs"]["CLK"] for record in scan_records]
    seen = set()
    while clock_sites:
        site = clock_sites.pop()
        node = builder.nodes[builder.sites[site]["node"]][1][0]
        driver_site = next((index for index in builder.site_index_of_node.get(node, [])
                            if builder.sites[index]["kind"] == "output"), None)
        if driver_site is None or driver_site in seen:
            continue
        seen.add(driver_site)
        driver = cell_of_site[driver_site]
        if driver["kind"].startswith(("BUF", "INV", "CKINV")):
            for value in (0, 1):
                marked.add((driver_site, value))
                marked.add((driver["inputs"]["A"], value))
            clock_sites.append(driver["inputs"]["A"])
        elif driver["kind"] == "ICG":
            for value in (0, 1):
                marked.add((driver_site, value))
                marked.add((driver["inputs"]["CLK"], value))
            clock_sites.append(driver["inputs"]["CLK"])

    # Mark the scan enable tree
    # The scan enable of a clock gate in front of scan flops at 0 stops their
    # shift clock whenever its functional enable is low, so it counts with the
    # scan flops' own. The alignment arrays' gates clock latches only.
    gates = [cell_of_site[site] for site in seen if cell_of_site[site]["kind"] == "ICG"]
    for record in gates:
        marked.add((record["inputs"]["SE"], 0))
    se_sites = {record["inputs"]["SE"] for record in scan_records + gates}
    changed = True
    while changed:
        changed = False
        for record in builder.cells:
            if not record["kind"].startswith("BUF") or (record["outputs"]["Y"], 0) in marked:
                continue
            readers = node_readers.get(builder.sites[record["outputs"]["Y"]]["node"], [])
            if readers and all(reader in se_sites for reader in readers):
                marked.add((record["outputs"]["Y"], 0))
                marked.add((record["inputs"]["A"], 0))
                se_sites.add(record["inputs"]["A"])
                changed = True
    return marked


def collapse(builder, node_readers):
    """Return the representative of every fault, by cell rules and fanout-free nets."""
    count = 2 * len(builder.sites)
    parent = list(range(count))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    # Join input faults that fix a cell's output
    for record in builder.cells:
        if "sequential" in record or record["kind"] in TIES or len(record["outputs"]) != 1:
            continue
        inputs, recipes = builder.recipe(record["cell"])
        output, (steps, used, table) = next(iter(recipes.items()))
        out_site = record["outputs"][output]
        for position, name in enumerate(used):
            for value in (0, 1):
                results = {table[index] for index in range(len(table)) if (index >> position) & 1 == value}
                if len(results) == 1:
                    join(2 * record["inputs"][name] + value, 2 * out_site + results.pop())

    # Join a driver with its only reader
    po_nodes = {node for node, _ in builder.pos}
    for record in builder.cells:
        for site in record["outputs"].values():
            node = builder.sites[site]["node"]
            readers = node_readers.get(node, [])
            if len(readers) == 1 and readers[0] is not None and node not in po_nodes:
                for value in (0, 1):
                    join(2 * site + value, 2 * readers[0] + value)
    return [find(index) for index in range(count)]


def patch_tck_scan(builder, cells, clocks):
    """Make every flop of the tck domain a scan cell, on a chain of its own."""
    chain = max(cell[0] for cell in cells) + 1
    added = 0
    for record in builder.cells:
        if record.get("sequential") in ("dff", "dffsr") and clocks.get(record["name"]) == "tck":
            added += 1
            cells.append((chain, added, record, 0, "tck"))
    return added


def patch_reset_control(builder, cells):
    """Take the core and APB resets from a scan flop of their own clock in test mode.

    The flop holds its loaded value through the captures, so a pattern can
    assert a synchronous reset while the reset pins stay high.
    """
    chain = max(cell[0] for cell in cells) + 1
    added = 0
    for port, clock in (("core_rst_n", "core_clk"), ("presetn", "pclk")):
        if port not in builder.driver or clock not in builder.driver:
            continue
        pin = builder.driver[port]
        flop = builder.node("DFF", -1, builder.driver[clock], -1, -1)
        builder.nodes[flop] = ("DFF", [flop, builder.driver[clock], -1, -1])
        for index, (op, operands) in enumerate(builder.nodes):
            if index != flop and op not in ("PI", "C0", "C1", "RAMOUT"):
                for position, operand in enumerate(operands):
                    if operand == pin and not (op == "LATCH" and position == 2):
                        operands[position] = flop
        for macro in builder.macros:
            for nodes in macro["inputs"].values():
                for position, node in enumerate(nodes):
                    if node == pin:
                        nodes[position] = flop
        added += 1
        cells.append((chain, added, {"state": flop, "name": f"test_point.{port}"}, 0, clock))
    return added


def patch_macro_bypass(builder, cells):
    """Add a registered bypass and an input observer to every macro in test mode.

    Each read data bit comes from a scan flop that captures the write data bit
    while test_mode is 1, and one scan flop captures the parity of the address,
    enable and write pins.
    """
    test_mode = builder.driver["test_mode"]
    readers = {}
    for index, (op, operands) in enumerate(builder.nodes):
        if op in ("PI", "C0", "C1", "RAMOUT"):
            continue
        for position, operand in enumerate(operands[:2] if op == "LATCH" else operands):
            if isinstance(operand, int) and operand >= 0 and builder.nodes[operand][0] == "RAMOUT":
                readers.setdefault(operand, []).append((index, position))
    chain = max(cell[0] for cell in cells) + 1
    added = 0
    ram_nodes = {}
    for index, (op, operands) in enumerate(builder.nodes):
        if op == "RAMOUT":
            ram_nodes[(operands[0], operands[1])] = index
    for number, macro in enumerate(builder.macros):
        pins = macro["inputs"]
        clock = pins["clk"][0]
        for bit in range(32):
            flop = builder.node("DFF", pins["wd_in"][bit], clock, -1, -1)
            select = builder.node("MUX", test_mode, ram_nodes[(number, bit)], flop)
            for reader, position in readers.get(ram_nodes[(number, bit)], []):
                builder.nodes[reader][1][position] = select
            added += 1
            cells.append((chain, added, {"state": flop, "name": f"test_point.macro{number}.bypass[{bit}]"}, 0,
                          "core_clk"))
        parity = pins["ce_in"][0]
        for node in pins["addr_in"] + pins["we_in"]:
            parity = builder.node("XOR", parity, node)
        flop = builder.node("DFF", parity, clock, -1, -1)
        added += 1
        cells.append((chain, added, {"state": flop, "name": f"test_point.macro{number}.observe"}, 0, "core_clk"))
    return added


def patch_align_gates(builder, cells):
    """Add a control and an observation test point to each channel's alignment entry gates.

    A scan flop of each channel is ORed into the scan enable at every entry
    gate's SE pin, so that a pattern can open the gates in a capture, and a
    scan flop of each channel captures the parity of its sixteen gates'
    functional enables, so that a reset capture sees an enable that stays
    low while the reset clears the entries.
    """
    clock = builder.driver["core_clk"]
    pattern = re.compile(r"u_align(\d+)\.g_entry\[(\d+)\]\.u_gate\.u_icg$")
    gates = {}
    for record in builder.cells:
        match = pattern.match(record["name"])
        if match and record.get("sequential") == "clock_gate":
            gates.setdefault(int(match.group(1)), []).append(record)
    chain = max(cell[0] for cell in cells) + 1
    added = 0
    for channel in sorted(gates):
        control = builder.node("DFF", -1, clock, -1, -1)
        builder.nodes[control] = ("DFF", [control, clock, -1, -1])
        parity = None
        for record in gates[channel]:
            pin = builder.sites[record["inputs"]["SE"]]["node"]
            op, operands = builder.nodes[pin]
            builder.nodes[pin] = (op, [builder.node("OR", operands[0], control)])
            enable = builder.sites[record["inputs"]["ENA"]]["node"]
            parity = enable if parity is None else builder.node("XOR", parity, enable)
        observe = builder.node("DFF", parity, clock, -1, -1)
        for node, role in ((control, "control"), (observe, "observe")):
            added += 1
            cells.append((chain, added, {"state": node, "name": f"test_point.align{channel}.{role}"}, 0, "core_clk"))
    if not gates:
        raise CircuitError("no alignment entry gate found")
    return added


def write(args, builder, ports, cells):
    started = time.time()
    builder.site_index_of_node = {}
    for index, site in enumerate(builder.sites):
        builder.site_index_of_node.setdefault(site["node"], []).append(index)
    tck_cells, module, clocks, cell_of_site, node_readers = classify_sites(builder, cells)
    marked = chain_faults(builder, cells, cell_of_site, node_readers, clocks)
    representative = collapse(builder, node_readers)

    # Give the chain mark to every member of a marked class
    marked_classes = {representative[2 * site + value] for site, value in marked}
    marked = {divmod(index, 2) for index in range(len(representative)) if representative[index] in marked_classes}
    print(f"circuit: {len(tck_cells)} cells in the tck domain, {len(marked)} chain faults, "
          f"{len(set(representative))} fault classes, {time.time() - started:.0f} s", flush=True)
    cells = list(cells)
    clock_ports = [port for port in ("core_clk", "pclk") if port in ports.inputs]
    constrained_tck = True
    for patch in filter(None, args.patch.split(",")):
        if patch == "tck-scan":
            constrained_tck = False
            clock_ports.append("tck")
            added = patch_tck_scan(builder, cells, clocks)
        elif patch == "macro-bypass":
            added = patch_macro_bypass(builder, cells)
        elif patch == "reset-control":
            added = patch_reset_control(builder, cells)
        elif patch == "align-gates":
            added = patch_align_gates(builder, cells)
        else:
            raise CircuitError(f"unknown patch {patch}")
        print(f"circuit: patch {patch} adds {added} scan cells", flush=True)

    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "circuit.txt")
    with open(path, "w") as handle:
        handle.write(f"# generated by atpg/circuit.py from {args.channel_netlist}"
                     + (f" and {args.top_netlist}" if args.top_netlist and args.level == "top" else "") + "\n")
        handle.write(f"circuit {'rfdac_top' if args.level == 'top' else PARTITION_CELL} {len(builder.nodes)}\n")
        for index, (op, operands) in enumerate(builder.nodes):
            handle.write(f"n {index} {op}" + "".join(f" {value}" for value in operands) + "\n")
        for index, macro in enumerate(builder.macros):
            pins = macro["inputs"]
            handle.write(f"macro {index} {macro['name']} clk {pins['clk'][0]} ce {pins['ce_in'][0]} "
                         f"we {pins['we_in'][0]} addr {' '.join(map(str, pins['addr_in']))} "
                         f"wd {' '.join(map(str, pins['wd_in']))}\n")
        for node, port in builder.pos:
            handle.write(f"po {node} {port}\n")
        for index, (chain, position, record, inversion, clock) in enumerate(cells):
            handle.write(f"scan {index} {chain} {position} {record['state']} {inversion} {clock} {record['name']}\n")
        for index, site in enumerate(builder.sites):
            record = cell_of_site[index]
            region = "tck" if record["name"] in tck_cells else "logic"
            handle.write(f"site {index} {site['node']} {site['group']} {region} {module[record['name']]} "
                         f"{site['instance']}/{site['pin']}\n")
        for index in range(2 * len(builder.sites)):
            site, value = divmod(index, 2)
            handle.write(f"fault {index} {site} {value} {representative[index]}"
                         + (" chain" if (site, value) in marked else "") + "\n")

        # Write the test constraints
        scan_ports = [port for port in ports.inputs if port.startswith("scan_in")]
        resets = [port for port in ("core_rst_n", "presetn", "trst_n") if port in ports.inputs]
        held = {"test_mode": 1, "scan_en": 0, "tck": 0, "tap_tms": 1, "tap_tdi": 0}
        if not constrained_tck:
            del held["tck"]
        held.update({port: 1 for port in resets})
        held.update({port: 0 for port in scan_ports})
        for port, value in held.items():
            if port in ports.inputs:
                handle.write(f"constrain {port} {value}\n")
        shift = dict(held, scan_en=1)
        for port, value in shift.items():
            if port in ports.inputs:
                handle.write(f"shift {port} {value}\n")
        for port in clock_ports:
            handle.write(f"clock {port}\n")
        handle.write("tied test_mode 1\n")

        # Write the test setup
        # The resets are low as static levels while each clock pulses, and every
        # clock stands low around each reset edge.
        low = " ".join(f"{port}=0" for port in resets)
        high = " ".join(f"{port}=1" for port in resets)
        handle.write(f"setup test_mode=1 scan_en=0 {low}\n")
        if "tck" in ports.inputs:
            handle.write(f"setup test_mode=1 scan_en=0 {low} pulse tck\n" * 2)
        clocks_present = " ".join(port for port in ("core_clk", "pclk") if port in ports.inputs)
        handle.write(f"setup test_mode=1 scan_en=0 {low} pulse {clocks_present}\n" * 4)
        handle.write(f"setup test_mode=1 scan_en=0 {low}\n")
        handle.write(f"setup test_mode=1 scan_en=0 {high}\n")
    print(f"circuit: wrote {path} in {time.time() - started:.0f} s", flush=True)

    # Write the scan cells for readers
    with open(os.path.join(args.out, "scan_cells.txt"), "w") as handle:
        handle.write("# generated by atpg/circuit.py: cell index, chain, position, inversion, clock, flop\n")
        for index, (chain, position, record, inversion, clock) in enumerate(cells):
            handle.write(f"{index} {chain} {position} {inversion} {clock} {record['name']}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the circuit file of the stuck-at pattern generator.")
    parser.add_argument("--level", choices=("top", "partition"), default="top")
    parser.add_argument("--top-netlist")
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--description", required=True, help="scan_description.json of the top")
    parser.add_argument("--liberty", nargs="+", required=True, help="the kit's regular-threshold Liberty files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", default="", help="test points for a coverage study: tck-scan, macro-bypass, reset-control, align-gates")
    args = parser.parse_args()
    try:
        if args.level == "top" and not args.top_netlist:
            raise CircuitError("--top-netlist is needed at the top level")
        for path in [args.channel_netlist, args.description] + args.liberty + \
                ([args.top_netlist] if args.level == "top" else []):
            if not os.path.isfile(path):
                raise CircuitError(f"no file {path}")
        builder, ports = build(args)
        cells = scan_cells(builder, args.description, args.level)
        write(args, builder, ports, cells)
    except (OSError, CircuitError, KeyError, ValueError) as error:
        print(f"circuit: FAIL {type(error).__name__}: {error}", flush=True)
        return 1
    print("circuit: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
