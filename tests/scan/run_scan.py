#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlists."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import cell_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(HERE))
SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
LOCKUP_CELL = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_(R|L|SL)$")
PARTITIONS = 8
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

results = []


def report(name, passed, text=""):
    results.append(passed)
    print(f"scan: {'PASS' if passed else 'FAIL'} {name}{': ' + text if text else ''}", flush=True)


def read_cells(netlist, module):
    """Return instance name -> cell of one module of a netlist."""
    cells = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
                cells[match.group(2).replace("\\", "")] = match.group(1)
    if not cells:
        raise RuntimeError(f"no module {module} with instances in {netlist}")
    return cells


def read_chains(description):
    """Return the chains of a description: port, length, members and lockups."""
    chains = []
    with open(description) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.match(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+) (\S+)$", line.strip())
            if header:
                chain = {"port": int(header.group(2)), "out": int(header.group(3)),
                         "length": int(header.group(4)), "members": [], "lockups": []}
                if not header.group(5).isdigit():
                    chain["lockups"].append(header.group(5))
                chains.append(chain)
                continue
            words = line.split()
            if not line.startswith("  ") or not chains:
                raise RuntimeError(f"{description}:{number}: line not understood: {line.rstrip()}")
            if words[0] == "lockup":
                chains[-1]["lockups"].append(words[1])
            else:
                chains[-1]["members"].append(words[0].replace("\\", ""))
    if not chains:
        raise RuntimeError(f"no chains in {description}")
    return chains


def check_level(label, chains, cells):
    """Check a description against its netlist; return the inversion of each chain."""
    problems = []
    inversions = []
    listed = set()
    for chain in chains:
        inverting = 0
        if chain["port"] != chain["out"]:
            problems.append(f"chain at scan_in[{chain['port']}] ends at scan_out[{chain['out']}]")
        if len(chain["members"]) != chain["length"]:
            problems.append(f"chain at scan_in[{chain['port']}] lists {len(chain['members'])} flops "
                            f"for a length of {chain['length']}")
        for member in chain["members"]:
            cell = cells.get(member)
            if cell is None or not SCAN_CELL.match(cell):
                problems.append(f"{member} is {'missing' if cell is None else 'a ' + cell}, not a scan flop")
            if member in listed:
                problems.append(f"{member} is listed twice")
            listed.add(member)
            # The scan flops have only an inverted output, so each stage inverts.
            inverting ^= 1
        for lockup in chain["lockups"]:
            cell = cells.get(lockup)
            if cell is None or not LOCKUP_CELL.match(cell):
                problems.append(f"lockup {lockup} is {'missing' if cell is None else 'a ' + cell}")
        inversions.append(inverting)
    unlisted = [name for name, cell in cells.items() if SCAN_CELL.match(cell) and name not in listed]
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops in no chain, such as {unlisted[0]}")
    for problem in problems[:5]:
        print(f"scan: {label}: {problem}", flush=True)
    report(f"{label} description matches the netlist", not problems,
           f"{len(chains)} chains, {len(listed)} flops" if not problems else f"{len(problems)} problems")
    return inversions


def simulate(label, out, top, files, table, ports):
    """Run the bench and judge every chain from its report."""
    command = os.environ.get("SIMULATE")
    if not command:
        for port in range(ports):
            report(f"{label} chain {port}", False, "no simulator given (SIMULATE)")
        return
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    log_name = os.path.join(out, "sim.log")
    print(f"scan: {label}: simulating, log in {log_name}", flush=True)
    start = time.time()
    verdicts = {}
    with open(log_name, "w") as log:
        process = subprocess.Popen(shlex.split(command) + [file_list, top, f"+chains={table}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT)
        for line in process.stdout:
            log.write(line)
            verdict = re.match(r"^scan: chain scan_in\[(\d+)\] to scan_out\[\d+\] (.*): (PASS|FAIL)$",
                               line.strip())
            if verdict:
                verdicts[int(verdict.group(1))] = (verdict.group(3) == "PASS", verdict.group(2))
            elif line.startswith("scan:"):
                print(f"scan: {label}: {line[5:].strip()}", flush=True)
        status = process.wait()
    seconds = time.time() - start
    print(f"scan: {label}: simulator ended with status {status} after {seconds:.0f} s", flush=True)
    for port in range(ports):
        if port not in verdicts:
            report(f"{label} chain {port}", False, "no result in the log")
        elif status != 0:
            report(f"{label} chain {port}", False, f"simulator status {status}")
        else:
            report(f"{label} chain {port}", *verdicts[port])


def run_level(label, netlist, description, ports, out_root, partition=None):
    out = os.path.abspath(os.path.join(out_root, label))
    os.makedirs(out, exist_ok=True)
    chains = read_chains(description)
    cells = read_cells(netlist, label)
    inversions = check_level(label, chains, cells)
    entries = {chain["port"]: (chain["length"], inverting) for chain, inverting in zip(chains, inversions)}
    files = [netlist]

    # Add the partitions' chains
    # Partition n carries ports 4n to 4n + 3, in the order of its own chains.
    if partition:
        partition_netlist, partition_description = partition
        instances = sorted(name for name, cell in cells.items() if cell == "rfdac_channel")
        if len(instances) != PARTITIONS:
            report(f"{label} holds {PARTITIONS} partitions", False, f"found {instances}")
        partition_chains = read_chains(partition_description)
        partition_cells = read_cells(partition_netlist, "rfdac_channel")
        partition_inversions = check_level("rfdac_channel in the top", partition_chains, partition_cells)
        for index in range(PARTITIONS):
            for chain, inverting in zip(partition_chains, partition_inversions):
                entries[len(partition_chains) * index + chain["port"]] = (chain["length"], inverting)
        files.append(partition_netlist)

    missing = [port for port in range(ports) if port not in entries]
    if missing:
        report(f"{label} chains cover every scan port", False, f"no chain at ports {missing}")
    table = os.path.join(out, "chains.hex")
    with open(table, "w") as handle:
        for port in range(ports):
            length, inverting = entries.get(port, (0, 0))
            handle.write(f"{(inverting << 16) | length:08x}\n")
    lengths = [entry[0] for entry in entries.values()]
    print(f"scan: {label}: {len(entries)} chains of {min(lengths)} to {max(lengths)} flops", flush=True)

    files += cell_models.prepare(os.path.join(out_root, "cells"))
    files += [os.path.join(ROOT, "tb", "models", "fakeram7_256x32.v"),
              os.path.join(HERE, "scan_shift_checker.v"),
              os.path.join(HERE, f"{label}_scan_tb.v")]
    simulate(label, out, f"{label}_scan_tb", files, table, ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--channel-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    levels = [
        ("rfdac_channel", arguments.channel_netlist, arguments.channel_chains, 4, None),
        ("rfdac_top", arguments.top_netlist, arguments.top_chains, 36,
         (arguments.channel_netlist, arguments.channel_chains)),
    ]
    for label, netlist, description, ports, partition in levels:
        start = time.time()
        print(f"scan: {label}: {netlist}", flush=True)
        try:
            run_level(label, netlist, description, ports, arguments.out, partition)
        except (OSError, RuntimeError) as error:
            report(f"{label} run", False, str(error))
        print(f"scan: {label} took {time.time() - start:.0f} s", flush=True)
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
