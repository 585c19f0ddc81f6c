#!/usr/bin/env python3
# Scan description at the top's ports

import argparse
import json
import os
import re
import sys
import time

PARTITION_CELL = "rfdac_channel"
PARTITIONS = 8
PARTITION_CHAINS = 4
TOP_CHAINS = 4
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^BUFx\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx|CKINVDCx)\w+_ASAP7_75t_(R|L|SL)$")
HEADER = re.compile(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\S+)$")
STATEMENT_SKIP = ("input", "output", "inout", "wire", "reg", "module", "endmodule", "assign", "supply0",
                  "supply1", "tri")


class DescriptionError(Exception):
    pass


def plain(name):
    """Return a name without Verilog escapes."""
    return name.replace("\\", "").strip()


def split_nets(text):
    """Return the bit nets of a pin connection, most significant first."""
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)] if text else []


class Netlist:
    """Instances and nets of one module of a flat netlist."""

    def __init__(self, path, module, block_outputs=()):
        self.path = path
        self.module = module
        self.block_outputs = set(block_outputs)
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.read()

    def read(self):
        with open(self.path) as handle:
            text = handle.read()
        start = re.search(r"^module\s+" + re.escape(self.module) + r"\b", text, re.M)
        if not start:
            raise DescriptionError(f"{self.path}: no module {self.module}")
        end = text.find("\nendmodule", start.end())
        body = text[start.end():end if end >= 0 else len(text)]
        body = re.sub(r"//[^\n]*", "", body)
        for statement in body.split(";")[1:]:
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not match:
                words = statement.split()
                if words[0] == "output":
                    names = re.sub(r"^output\s+(wire\s+)?(\[[^]]*\]\s*)?", "", statement)
                    self.outputs.update(plain(name) for name in names.split(","))
                if words[0] in STATEMENT_SKIP:
                    continue
                raise DescriptionError(f"{self.path}: statement not understood: {statement[:80]}")
            cell, name, connections = match.group(1), plain(match.group(2)), match.group(3)
            if cell in STATEMENT_SKIP:
                continue
            self.cells[name] = cell
            pins = {}
            for pin, nets in re.findall(r"\.\s*(\\\S+|\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", connections):
                pins[plain(pin)] = split_nets(nets)
            self.pins[name] = pins
        if not self.cells:
            raise DescriptionError(f"{self.path}: module {self.module} has no instances")

        # Index the nets
        # A kit cell drives from Y, Q or QN (and GCLK); a partition's outputs are
        # named in the caller, so its pins are indexed by name and bit.
        for name, pins in self.pins.items():
            for pin, nets in pins.items():
                width = len(nets)
                for index, net in enumerate(nets):
                    if not net or net.startswith(("1'b", "1'h")):
                        continue
                    bit_pin = f"{pin}[{width - 1 - index}]" if width > 1 or self.cells[name] == PARTITION_CELL \
                        else pin
                    if self.is_output(name, pin):
                        self.drivers[net] = (name, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((name, bit_pin))

    def is_output(self, name, pin):
        cell = self.cells[name]
        if cell == PARTITION_CELL:
            return pin in self.block_outputs
        return pin in ("Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out")

    def net_of(self, name, pin):
        """Return the net on one pin, or on one bit of a bus pin written as pin[bit]."""
        bus = re.match(r"^(\w+)\[(\d+)\]$", pin)
        pins = self.pins.get(name, {})
        if bus and bus.group(1) in pins:
            nets = pins[bus.group(1)]
            return nets[len(nets) - 1 - int(bus.group(2))]
        return pins.get(pin, [None])[0]


def scan_step(netlist, net, is_end, label):
    """Follow a net through buffers and inverters to the next scan element.

    Return (instance, pin, inversions, buffers); the end is a scan input of a
    scan flop, the D of a lockup latch, or whatever is_end accepts.
    """
    found = []
    queue = [(net, 0, [])]
    seen = set()
    while queue:
        current, inversions, through = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if is_end(None, current):
            found.append((None, current, inversions, through))
        for name, pin in netlist.loads.get(current, []):
            cell = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append((name, pin, inversions, through))
            elif LATCH.match(cell) and pin == "D" and name.startswith("scan_lockup"):
                found.append((name, pin, inversions, through))
            elif is_end(name, pin):
                found.append((name, pin, inversions, through))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                onward = netlist.net_of(name, "Y")
                if onward:
                    queue.append((onward, inversions ^ (1 if INVERTER.match(cell) else 0), through + [name]))
    if len(found) != 1:
        where = ", ".join(f"{name or 'port'} {pin}" for name, pin, _, _ in found) or "nothing"
        raise DescriptionError(f"{label}: net {net} of {netlist.module} reaches {where}, not one scan element")
    return found[0]


def trace_chain(netlist, start_net, is_end, label):
    """Walk one chain from its input net; return its elements and the end reached."""
    elements = []
    net = start_net
    inversions = 0
    for _ in range(len(netlist.cells) + 1):
        name, pin, step_inversions, _ = scan_step(netlist, net, is_end, label)
        inversions ^= step_inversions
        if name is None or not (SCAN_FLOP.match(netlist.cells[name]) or LATCH.match(netlist.cells[name])):
            return elements, (name, pin), inversions
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell):
            elements.append({"kind": "flop", "name": name, "cell": cell, "inversion": inversions})
            net = netlist.net_of(name, "QN")
            inversions ^= 1
        else:
            elements.append({"kind": "lockup", "name": name, "cell": cell, "inversion": inversions})
            net = netlist.net_of(name, "Q")
        if not net:
            raise DescriptionError(f"{label}: {name} drives no net")
    raise DescriptionError(f"{label}: chain does not end")


def read_chain_file(path, level):
    """Return the chains that the stitch wrote: scan bit, flops with clocks, lockups with clocks."""
    if not os.path.isfile(path):
        raise DescriptionError(f"no chain file {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = HEADER.match(line.strip())
            if header:
                if header.group(2) != header.group(3):
                    raise DescriptionError(f"{path}:{number}: chain ends at another scan_out bit")
                chain = {"bit": int(header.group(2)), "length": int(header.group(4)), "flops": [], "clocks": {},
                         "lockups": {}}
                if level == "partition":
                    chain["lockups"][header.group(5)] = ("core_clk", f"scan_out[{header.group(2)}]")
                chains.append(chain)
                continue
            words = line.split()
            if not line.startswith("  ") or not chains:
                raise DescriptionError(f"{path}:{number}: line not understood: {line.rstrip()}")
            if words[0] == "lockup" and len(words) == 5 and words[3] == "to":
                chains[-1]["lockups"][words[1]] = (words[2], words[4])
            elif level == "top" and len(words) == 2:
                chains[-1]["flops"].append(plain(words[0]))
                chains[-1]["clocks"][plain(words[0])] = words[1]
            elif level == "partition" and len(words) == 1:
                chains[-1]["flops"].append(plain(words[0]))
                chains[-1]["clocks"][plain(words[0])] = "core_clk"
            else:
                raise DescriptionError(f"{path}:{number}: line not understood: {line.rstrip()}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise DescriptionError(f"{path}: chain at bit {chain['bit']} lists {len(chain['flops'])} flops "
                                   f"for a length of {chain['length']}")
    return chains


def check_against_file(label, elements, chain):
    """Hold a traced chain to the order and lockups of its chain file."""
    flops = [element["name"] for element in elements if element["kind"] == "flop"]
    lockups = [element["name"] for element in elements if element["kind"] == "lockup"]
    if flops != chain["flops"]:
        first = next((index for index, (a, b) in enumerate(zip(flops, chain["flops"])) if a != b),
                     min(len(flops), len(chain["flops"])))
        raise DescriptionError(f"{label}: the netlist's chain has {len(flops)} flops and differs from the chain "
                               f"file at position {first + 1}")
    if sorted(lockups) != sorted(chain["lockups"]):
        raise DescriptionError(f"{label}: lockups {lockups} in the netlist, {sorted(chain['lockups'])} in the "
                               f"chain file")


def describe_partition(netlist, chains):
    """Trace each partition chain from its scan_in port to its scan_out port."""
    traced = {}
    for chain in chains:
        bit = chain["bit"]
        label = f"{PARTITION_CELL} chain {bit}"
        end_net = f"scan_out[{bit}]"
        elements, end, inversions = trace_chain(
            netlist, f"scan_in[{bit}]", lambda name, pin: name is None and pin.startswith("scan_out["), label)
        if end != (None, end_net):
            raise DescriptionError(f"{label}: reaches {end[1]}, not {end_net}")
        check_against_file(label, elements, chain)
        traced[bit] = (elements, inversions)
        print(f"scan_description: {label} reaches its port, {chain['length']} flops", flush=True)
    return traced


def lockup_entries(elements, chain, prefix):
    """Return each lockup latch with its place after a flop and its clocks."""
    entries = []
    flop_count = 0
    for element in elements:
        if element["kind"] == "flop":
            flop_count += 1
        else:
            source, target = chain["lockups"][element["name"]]
            entries.append({"name": prefix + element["name"], "cell": element["cell"], "after_flop": flop_count,
                            "clock": source, "to": target})
    return entries


def describe_top(top, partition, top_chains, partition_chains):
    """Return the 36 chains as seen at the top's ports."""
    partition_traced = describe_partition(partition, partition_chains)
    instances = sorted(name for name, cell in top.cells.items() if cell == PARTITION_CELL)
    expected = [f"u_ch{index}" for index in range(PARTITIONS)]
    if instances != expected:
        raise DescriptionError(f"top holds partitions {instances}, expected {expected}")
    described = []

    # Trace the partition chains
    # Partition n carries scan_in[4n + k] to scan_out[4n + k] through its own
    # chain k.
    for index, instance in enumerate(expected):
        for chain in partition_chains:
            bit = PARTITION_CHAINS * index + chain["bit"]
            label = f"chain scan_in[{bit}]"
            name, pin, inversions_in, buffers_in = scan_step(
                top, f"scan_in[{bit}]", lambda name, pin: name in expected and pin.startswith("scan_in["), label)
            if (name, pin) != (instance, f"scan_in[{chain['bit']}]"):
                raise DescriptionError(f"{label}: reaches {name} {pin}, not {instance} scan_in[{chain['bit']}]")
            elements, inversions_inside = partition_traced[chain["bit"]]
            out_net = top.net_of(instance, f"scan_out[{chain['bit']}]")
            if not out_net:
                raise DescriptionError(f"{label}: {instance} scan_out[{chain['bit']}] is not connected")
            name, pin, inversions_out, buffers_out = scan_step(
                top, out_net, lambda name, pin: name is None and pin.startswith("scan_out["), label)
            if (name, pin) != (None, f"scan_out[{bit}]"):
                raise DescriptionError(f"{label}: reaches {name or 'port'} {pin}, not scan_out[{bit}]")
            flops = []
            for element in elements:
                if element["kind"] == "flop":
                    flops.append({"name": f"{instance}.{element['name']}", "clock": "core_clk",
                                  "inversion": element["inversion"] ^ inversions_in})
            described.append({
                "scan_in": bit, "scan_out": bit, "level": f"{instance} ({PARTITION_CELL}) chain {chain['bit']}",
                "clocks": ["core_clk"], "length": len(flops),
                "inverting": bool(inversions_in ^ inversions_inside ^ inversions_out),
                "port_buffers": len(buffers_in) + len(buffers_out),
                "lockups": lockup_entries(elements, chain, f"{instance}."), "flops": flops})
            print(f"scan_description: {label} through {instance} reaches scan_out[{bit}], {len(flops)} flops",
                  flush=True)

    # Trace the top's own chains
    for chain in top_chains:
        bit = chain["bit"]
        label = f"chain scan_in[{bit}]"
        end_net = f"scan_out[{bit}]"
        elements, end, inversions = trace_chain(
            top, f"scan_in[{bit}]", lambda name, pin: name is None and pin.startswith("scan_out["), label)
        if end != (None, end_net):
            raise DescriptionError(f"{label}: reaches {end[0] or 'port'} {end[1]}, not {end_net}")
        check_against_file(label, elements, chain)
        flops = [{"name": element["name"], "clock": chain["clocks"][element["name"]],
                  "inversion": element["inversion"]} for element in elements if element["kind"] == "flop"]
        clocks = []
        for flop in flops:
            if flop["clock"] not in clocks:
                clocks.append(flop["clock"])
        described.append({
            "scan_in": bit, "scan_out": bit, "level": "rfdac_top", "clocks": clocks, "length": len(flops),
            "inverting": bool(inversions), "lockups": lockup_entries(elements, chain, ""), "flops": flops})
        print(f"scan_description: {label} reaches {end_net}, {len(flops)} flops", flush=True)

    described.sort(key=lambda chain: chain["scan_in"])
    bits = [chain["scan_in"] for chain in described]
    if bits != list(range(PARTITIONS * PARTITION_CHAINS + TOP_CHAINS)):
        raise DescriptionError(f"chains at scan_in bits {bits}, expected 0 to 35")
    return described


def write_text(path, described, sources):
    """Write the description for readers."""
    with open(path, "w") as handle:
        handle.write("Scan chains of rfdac_top at its ports\n\n")
        handle.write("Generated by scripts/scan_description.py from:\n")
        for source in sources:
            handle.write(f"  {source}\n")
        handle.write("\nA flop holds the value that it takes from its scan input. Inversion is the number of\n"
                     "inverting stages, modulo 2, from scan_in to the flop. A chain is inverting when\n"
                     "scan_out shows the complement of the bit shifted in. A lockup latch is open while\n"
                     "its clock is low and adds no shift cycle.\n\n")
        handle.write(f"{'scan_in':>8} {'scan_out':>9} {'length':>7}  {'polarity':<14} {'clocks':<18} "
                     f"{'lockups':<8} chain\n")
        for chain in described:
            handle.write(f"{chain['scan_in']:>8} {chain['scan_out']:>9} {chain['length']:>7}  "
                         f"{'inverting' if chain['inverting'] else 'non-inverting':<14} "
                         f"{' then '.join(chain['clocks']):<18} {len(chain['lockups']):<8} {chain['level']}\n")
        for chain in described:
            handle.write(f"\nchain scan_in[{chain['scan_in']}] to scan_out[{chain['scan_out']}], "
                         f"{chain['length']} flops, "
                         f"{'inverting' if chain['inverting'] else 'non-inverting'}, {chain['level']}\n")
            for lockup in chain["lockups"]:
                handle.write(f"  lockup {lockup['name']} ({lockup['cell']}) after flop {lockup['after_flop']}, "
                             f"clock {lockup['clock']}, to {lockup['to']}\n")
            handle.write(f"  {'position':>8} {'inversion':>9} {'clock':<9} flop\n")
            for position, flop in enumerate(chain["flops"], 1):
                handle.write(f"  {position:>8} {flop['inversion']:>9} {flop['clock']:<9} {flop['name']}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan chains as seen at the top's ports.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--channel-chains", required=True)
    parser.add_argument("--out", required=True, help="folder for scan_description.json and .txt")
    arguments = parser.parse_args()
    start = time.time()
    try:
        for path in (arguments.top_netlist, arguments.channel_netlist):
            if not os.path.isfile(path):
                raise DescriptionError(f"no netlist {path}")
        top_chains = read_chain_file(arguments.top_chains, "top")
        partition_chains = read_chain_file(arguments.channel_chains, "partition")
        if [chain["bit"] for chain in partition_chains] != list(range(PARTITION_CHAINS)):
            raise DescriptionError(f"{arguments.channel_chains}: chains at bits "
                                   f"{[chain['bit'] for chain in partition_chains]}")
        top_bits = list(range(PARTITIONS * PARTITION_CHAINS, PARTITIONS * PARTITION_CHAINS + TOP_CHAINS))
        if sorted(chain["bit"] for chain in top_chains) != top_bits:
            raise DescriptionError(f"{arguments.top_chains}: chains at bits "
                                   f"{[chain['bit'] for chain in top_chains]}")
        print(f"scan_description: reading {arguments.channel_netlist}", flush=True)
        partition = Netlist(arguments.channel_netlist, PARTITION_CELL)
        print(f"scan_description: reading {arguments.top_netlist}", flush=True)
        top = Netlist(arguments.top_netlist, "rfdac_top", partition.outputs)
        described = describe_top(top, partition, top_chains, partition_chains)
    except (OSError, DescriptionError) as error:
        print(f"scan_description: FAIL {error}", flush=True)
        return 1

    sources = [arguments.top_netlist, arguments.top_chains, arguments.channel_netlist, arguments.channel_chains]
    os.makedirs(arguments.out, exist_ok=True)
    json_path = os.path.join(arguments.out, "scan_description.json")
    with open(json_path, "w") as handle:
        json.dump({"generated_by": "scripts/scan_description.py", "sources": sources, "design": "rfdac_top",
                   "chains": described}, handle, indent=1)
    write_text(os.path.join(arguments.out, "scan_description.txt"), described, sources)
    lengths = [chain["length"] for chain in described]
    lockups = sum(len(chain["lockups"]) for chain in described)
    print(f"scan_description: {len(described)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} flops and {lockups} lockup latches, "
          f"{sum(chain['inverting'] for chain in described)} chains inverting", flush=True)
    print(f"scan_description: wrote {json_path} and scan_description.txt in {time.time() - start:.0f} s",
          flush=True)
    print("scan_description: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
