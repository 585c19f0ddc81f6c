#!/usr/bin/env python3
"""Functional ECO patch of a routed netlist."""

import argparse
import gzip
import random
import re
import sys

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1


# Read the cell libraries
def group_body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for match in BRACES.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return text[start + 1:match.start()]
    raise SystemExit("cones: unbalanced braces in a library")


BRACES = re.compile(r"[{}]")


def subgroups(text, kind):
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)\s*\{")
    done = 0
    for match in pattern.finditer(text):
        if match.start() < done:
            continue
        body = group_body(text, match.end() - 1)
        done = match.end() + len(body)
        yield match.group(1), body


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        library = group_body(text, text.index("{"))
        for name, body in subgroups(library, "cell"):
            if name in cells:
                continue
            pins = {}
            for kind in ("pin", "bus"):
                for pin, pin_body in subgroups(body, kind):
                    own = re.sub(r"\{[^{}]*\}", "", pin_body)
                    while re.search(r"\{[^{}]*\}", own):
                        own = re.sub(r"\{[^{}]*\}", "", own)
                    direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                    pins[pin] = (direction.group(1) if direction else "", function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def pin_direction(cells, master, pin):
    pins = cells[master]["pins"]
    if pin not in pins:
        pin = re.sub(r"\[\d+\]$", "", pin)
    return pins.get(pin, ("", None))[0]


# Compile a Liberty function
def compile_function(text):
    tokens = re.findall(r"\w+|[!'*&+|^()]|1|0", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            take()
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        return ("pin", token)

    tree = parse_or()

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return MASK if node[1] else 0
        if kind == "not":
            return ~evaluate(node[1], values) & MASK
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


# Read a flat gate-level netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = {}
    for direction, bus, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", module):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", module):
        raise SystemExit(f"cones: {path} has assign statements, which this reader does not take")
    instances = {}
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(identifier + r"\s+" + identifier + r"\s*\((.*?)\)\s*;", module, re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


# Read the register record
def read_registers(path):
    sources = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 3 and fields[1] == "kept":
                sources[fields[2]] = fields[0]
    return sources


class Design:
    """A netlist with its drivers and loads."""

    def __init__(self, ports, instances, cells, registers):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.registers = registers
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in list(instances.items()):
            cell = cells.get(master)
            if cell is None and re.match(r"(FILLER|DECAP|TAPCELL)", master):
                del instances[name]
                continue
            if cell is None:
                raise SystemExit(f"cones: no library cell {master} for {name}")
            for pin, net in pins.items():
                direction = pin_direction(cells, master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.functions = {}

    def is_sequential(self, name):
        master = self.instances[name][0]
        cell = self.cells[master]
        return cell["sequential"] or not any(
            direction == "output" and function for direction, function in cell["pins"].values())

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.cells[master]["pins"][pin][1])
        return self.functions[key]

    def boundary_key(self, net):
        """Name of a signal that the cones start from, or None inside a cone."""
        if net in self.ports and self.ports[net] == "input":
            return "port:" + net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        if self.is_sequential(name):
            return "reg:" + self.registers.get(name, name) + "/" + pin
        return None

    def simulate(self, seed):
        """Values of nets under random patterns; every third round draws ones
        rarely and every third often, so that wide compares are hit."""
        values = {}
        keys = {}

        def boundary_value(key):
            if key not in keys:
                generator = random.Random(f"{seed}:{key}")
                words = [generator.getrandbits(WIDTH) for _ in range(3)]
                keys[key] = [words[0], words[0] & words[1] & words[2], words[0] | words[1] | words[2]][seed % 3]
            return keys[key]

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                key = self.boundary_key(current)
                if key is not None:
                    values[current] = boundary_value(key)
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                master, pins = self.instances[name]
                missing = [net for input_pin, net in pins.items()
                           if pin_direction(self.cells, master, input_pin) == "input" and net not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {input_pin: values[net] for input_pin, net in pins.items()
                          if pin_direction(self.cells, master, input_pin) == "input"}
                values[current] = self.function(master, pin)(inputs)
                stack.pop()
            return values[net]

        return value


# List the ends of the cones
# Every input pin of a register, latch, clock gate or macro, and every output
# port, keyed by register source name and pin.
def endpoints(design):
    ends = {}
    for name, (master, pins) in design.instances.items():
        if not design.is_sequential(name):
            continue
        for pin, net in pins.items():
            if pin_direction(design.cells, master, pin) == "input":
                ends[design.registers.get(name, name) + "/" + pin] = (net, name, pin)
    for port, direction in design.ports.items():
        if direction == "output":
            ends["port:" + port] = (port, None, None)
    return ends


# Name a cell's function apart from size and threshold
def family(master):
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_(R|L|SL)$", "", master)


SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")


def structure_key(master, inputs):
    """Key of a gate by its function and the nets at its input groups."""
    base = family(master)
    if SYMMETRIC.match(base):
        return (base, tuple(sorted(inputs.values())))
    groups = {}
    for pin, net in inputs.items():
        groups.setdefault(re.sub(r"\d+$", "", pin), []).append(net)
    return (base, tuple(sorted((group, tuple(sorted(nets))) for group, nets in groups.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released synthesis netlist")
    parser.add_argument("--released-registers", required=True)
    parser.add_argument("--patched", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--patched-registers", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    released = Design(*read_netlist(arguments.released), cells, read_registers(arguments.released_registers))
    patched = Design(*read_netlist(arguments.patched), cells, read_registers(arguments.patched_registers))
    layout_ports, layout_instances = read_netlist(arguments.layout)
    layout = Design(layout_ports, layout_instances, cells, released.registers)
    print(f"cones: released {len(released.instances)} cells, patched {len(patched.instances)}, "
          f"layout {len(layout.instances)}")

    # Compare the ends by simulation
    released_ends = endpoints(released)
    patched_ends = endpoints(patched)
    added = sorted(set(patched_ends) - set(released_ends))
    dropped = sorted(set(released_ends) - set(patched_ends))
    if dropped:
        raise SystemExit(f"cones: the patched netlist lacks {len(dropped)} ends, such as {dropped[:3]}")
    changed = set()
    for round_index in range(arguments.rounds):
        released_value = released.simulate(round_index)
        patched_value = patched.simulate(round_index)
        for key in sorted(set(patched_ends) & set(released_ends)):
            if released_value(released_ends[key][0]) != patched_value(patched_ends[key][0]):
                changed.add(key)
        print(f"cones: round {round_index + 1} of {arguments.rounds} with {WIDTH} patterns, "
              f"{len(changed)} changed ends")
    for key in added:
        print(f"cones: new end {key}")
    for key in sorted(changed):
        print(f"cones: changed end {key}")
    odd = [key for key in changed if not key.endswith("/D")] + \
        [key for key in added if not key.endswith(("/D", "/CLK"))]
    if odd:
        raise SystemExit(f"cones: ends other than register inputs changed: {sorted(odd)}")

    # Find layout nets of the same function
    # Each net inside the new cones is compared with every layout net under
    # the same patterns, and a net that agrees in every round is reused.
    # The final netlist is proved equal to the patched synthesis at sign-off.
    cone_nets = []
    seen = set()
    stack = [patched_ends[key][0] for key in sorted(changed) + added if not key.endswith("/CLK")]
    while stack:
        net = stack.pop()
        if net in seen or patched.boundary_key(net) is not None:
            continue
        seen.add(net)
        cone_nets.append(net)
        name, _ = patched.driver[net]
        master, pins = patched.instances[name]
        stack.extend(input_net for pin, input_net in pins.items() if pin_direction(cells, master, pin) == "input")
    layout_nets = [net for net in layout.driver if not layout.is_sequential(layout.driver[net][0])]
    layout_nets += [net for net in layout.driver if layout.is_sequential(layout.driver[net][0])]
    equals = None
    for round_index in range(arguments.rounds):
        patched_value = patched.simulate(round_index)
        layout_value = layout.simulate(round_index)
        wanted = {}
        for net in cone_nets:
            wanted.setdefault(patched_value(net), []).append(net)
        found = {}
        for net in layout_nets:
            value = layout_value(net)
            for patched_net in wanted.get(value, ()):
                found.setdefault(patched_net, set()).add(net)
        equals = found if equals is None else {net: equals[net] & found.get(net, set()) for net in equals}
        print(f"cones: round {round_index + 1} of {arguments.rounds}, "
              f"{sum(1 for nets in equals.values() if nets)} of {len(cone_nets)} cone nets found in the layout")
        del patched_value, layout_value, wanted

    # Index the layout's gates by structure
    # A buffer or an inverter pair passes its input on, so that repair
    # buffers do not hide a gate that synthesis would build again.
    def layout_root(net):
        seen = 0
        while net in layout.driver and seen < 64:
            name, pin = layout.driver[net]
            master, pins = layout.instances[name]
            base = family(master)
            if base == "BUF" and "A" in pins:
                net = pins["A"]
            elif base == "INV" and "A" in pins and pins["A"] in layout.driver and \
                    family(layout.instances[layout.driver[pins["A"]][0]][0]) == "INV":
                net = layout.instances[layout.driver[pins["A"]][0]][1]["A"]
            else:
                break
            seen += 1
        return net

    layout_gates = {}
    for name, (master, pins) in layout.instances.items():
        if layout.is_sequential(name) or family(master) in ("BUF", "TIEHI", "TIELO"):
            continue
        inputs = {pin: layout_root(net) for pin, net in pins.items()
                  if pin_direction(cells, master, pin) == "input"}
        outputs = [net for pin, net in pins.items() if pin_direction(cells, master, pin) == "output"]
        if len(outputs) == 1:
            layout_gates.setdefault(structure_key(master, inputs), outputs[0])
    layout_register = {source: name for name, source in released.registers.items()}

    # Map a net of the patched netlist onto the layout
    new_cells = []
    connections = []
    mapped = {}
    counter = [0]
    reused = [0]

    def map_boundary(net):
        key = patched.boundary_key(net)
        kind, rest = key.split(":", 1)
        if kind == "port":
            if rest not in layout.ports:
                raise SystemExit(f"cones: port {rest} is not in the layout")
            # Take an input behind its port buffer
            port_loads = layout.loads.get(rest, [])
            if len(port_loads) == 1 and family(layout.instances[port_loads[0][0]][0]) == "BUF":
                return ("net", layout.instances[port_loads[0][0]][1]["Y"])
            return ("net", rest)
        if kind == "reg":
            source, pin = rest.rsplit("/", 1)
            instance = layout_register.get(source, source)
            if instance in layout.instances:
                net = layout.instances[instance][1].get(pin)
                if net is None:
                    raise SystemExit(f"cones: {instance}/{pin} has no net in the layout")
                return ("net", net)
            if source in patched.registers.values():
                instance = [name for name, value in patched.registers.items() if value == source][0]
                return ("new_register", instance, pin)
        raise SystemExit(f"cones: no layout signal for {key}")

    def map_net(net):
        if net in mapped:
            return mapped[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            if patched.boundary_key(current) is not None:
                mapped[current] = map_boundary(current)
                stack.pop()
                continue
            if equals.get(current):
                candidates = sorted(equals[current], key=lambda net: (layout_root(net) != net, net))
                mapped[current] = ("net", candidates[0])
                reused[0] += 1
                stack.pop()
                continue
            name, pin = patched.driver[current]
            master, pins = patched.instances[name]
            inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                      if pin_direction(cells, master, input_pin) == "input"}
            missing = [input_net for input_net in inputs.values() if input_net not in mapped]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if family(master) == "BUF":
                mapped[current] = mapped[inputs["A"]]
                continue
            layout_inputs = {}
            for input_pin, input_net in inputs.items():
                target = mapped[input_net]
                layout_inputs[input_pin] = layout_root(target[1]) if target[0] == "net" else target
            key = structure_key(master, {pin_name: (value if isinstance(value, str) else "|".join(value))
                                         for pin_name, value in layout_inputs.items()})
            if all(isinstance(value, str) for value in layout_inputs.values()) and key in layout_gates:
                mapped[current] = ("net", layout_gates[key])
                reused[0] += 1
                continue
            counter[0] += 1
            cell_name = f"eco_gate_{counter[0]}"
            new_cells.append((cell_name, master))
            for input_pin, input_net in inputs.items():
                connections.append((cell_name, input_pin, mapped[input_net]))
            mapped[current] = ("new", cell_name, pin)
        return mapped[net]

    register_inputs = []
    for key in sorted(changed):
        source, pin = key.rsplit("/", 1)
        register_inputs.append((layout_register.get(source, source), pin, map_net(patched_ends[key][0])))
    new_registers = []
    for key in added:
        net, instance, pin = patched_ends[key]
        if pin == "CLK":
            continue
        if not any(entry[0] == instance for entry in new_registers):
            master, pins = patched.instances[instance]
            outputs = {output_pin: output_net for output_pin, output_net in pins.items()
                       if pin_direction(cells, master, output_pin) == "output"}
            new_registers.append((instance, master, outputs))
        register_inputs.append((instance, pin, map_net(net)))

    # Write the patch
    def reference_text(reference):
        if reference[0] == "new":
            return f"{{cell {reference[1]} {reference[2]}}}"
        if reference[0] == "new_register":
            return f"{{cell {{{reference[1]}}} {reference[2]}}}"
        return f"{{net {{{reference[1]}}}}}"

    with open(arguments.out, "w") as handle:
        handle.write("# Functional ECO patch, generated by flow/eco/cones.py\n")
        handle.write(f"# {len(changed)} changed and {len(new_registers)} new registers, "
                     f"{len(new_cells)} new gates, {reused[0]} gates found in the layout\n")
        handle.write("set eco_registers {\n")
        for instance, master, outputs in new_registers:
            handle.write(f"    {{{{{instance}}} {master} {{{' '.join(outputs)}}}}}\n")
        handle.write("}\nset eco_cells {\n")
        for name, master in new_cells:
            handle.write(f"    {{{name} {master}}}\n")
        handle.write("}\nset eco_connections {\n")
        for name, pin, reference in connections:
            handle.write(f"    {{{name} {pin} {reference_text(reference)}}}\n")
        handle.write("}\nset eco_inputs {\n")
        for name, pin, reference in register_inputs:
            handle.write(f"    {{{{{name}}} {pin} {reference_text(reference)}}}\n")
        handle.write("}\n")
    print(f"cones: {len(changed)} changed and {len(new_registers)} new registers, {len(new_cells)} new gates, "
          f"{reused[0]} gates found in the layout")
    print(f"cones: wrote {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
