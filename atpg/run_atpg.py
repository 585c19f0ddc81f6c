#!/usr/bin/env python3
"""Stuck-at pattern generation for one level."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
FLOP_NAME = re.compile(r"^(.*?)(\[(\d+)\])?\$_\w+$")
CHANNELS = 8
MAP_IDENTITY = 0xFAC688


def bits_of(value, width):
    return [(value >> index) & 1 for index in range(width)]


class Cells:
    """Scan cells of the circuit, by register bit."""

    def __init__(self, path):
        self.index = {}
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                number, _, _, _, _, name = line.split()
                match = FLOP_NAME.match(name)
                key = name
                if match:
                    key = match.group(1) + (f"[{match.group(3)}]" if match.group(2) else "")
                self.index[key] = int(number)

    def cell(self, register):
        if register not in self.index:
            raise RuntimeError(f"no scan cell holds {register}")
        return self.index[register]


def write_templates(path, level, cells, seed):
    """Write the multi-capture templates of one level."""
    generator = random.Random(seed)
    blocks = []

    def template(name, kind, clock, pulses, count, values, inputs=None, steps=None):
        lines = [f"template {name} {kind} {clock} {pulses} {count}"]
        lines += [f"set {cell} {value}" for cell, value in sorted(values.items())]
        lines += [f"pi {port} {value}" for port, value in sorted((inputs or {}).items())]
        lines += [f"step {step}" for step in steps or []]
        lines.append("end")
        blocks.append("\n".join(lines))

    # Hold a reset low through the capture
    # The tester's rule for resets in test mode holds: each reset edge lies
    # between periods in which no clock pulses, and the clock pulses while the
    # reset stands still. One edge leaves the reset's effect at the flops; the
    # protocol's full reset of four edges of each clock is the last template.
    resets = [("core_rst_n", "core_clk")] + ([("presetn", "pclk")] if level == "top" else [])
    for reset, clock in resets:
        steps = [f"{reset}=0", f"{reset}=0 pulse {clock}", f"{reset}=0", f"{reset}=1"]
        template(f"reset_{reset}", "reset", "-", 0, 256 if reset == "core_rst_n" else 64, {}, steps=steps)
    if level == "top":
        low = "core_rst_n=0 presetn=0 trst_n=0"
        steps = [low] + [f"{low} pulse tck"] * 2 + [f"{low} pulse core_clk pclk"] * 4 + [low] + \
            ["core_rst_n=1 presetn=1 trst_n=1"]
    else:
        steps = ["core_rst_n=0"] + ["core_rst_n=0 pulse core_clk"] * 4 + ["core_rst_n=0", "core_rst_n=1"]
    template("reset_protocol", "reset", "-", 0, 64, {}, steps=steps)

    # Random patterns of two pulses
    template("multi_core_clk", "multi", "core_clk", 2, 256, {})
    if level == "top":
        template("multi_pclk", "multi", "pclk", 2, 64, {})

    # Write and read the alignment latches
    # With the map at identity and every mapped sample valid, the first pulse
    # writes each channel's entry at its write pointer and the second reads the
    # entry that the delay selects; a delay of 1 reads the word just written.
    if level == "top":
        for delay in (None, 1, 0, 2):
            values = {}
            for index, bit in enumerate(bits_of(MAP_IDENTITY, 24)):
                values[cells.cell(f"u_top_regs.map_active[{index}]")] = bit
            for channel in range(CHANNELS):
                values[cells.cell(f"u_channel_map.out_valid[{channel}]")] = 1
                if delay is not None:
                    for index, bit in enumerate(bits_of(delay, 4)):
                        values[cells.cell(f"u_top_regs.delay_active[{4 * channel + index}]")] = bit
                        values[cells.cell(f"u_top_regs.delay_shadow[{4 * channel + index}]")] = bit
            name = "align_delay_random" if delay is None else f"align_delay_{delay}"
            template(name, "multi", "core_clk", 2, 512 if delay == 1 else 256, values)

    # Write, read and observe a word of every macro
    # The first pulse writes the collar's word, the collar's registers take the
    # read request from their inputs, the second pulse reads the word, and the
    # third captures what the read data reaches.
    for number in range(16):
        values = {}
        inputs = {}
        partitions = range(CHANNELS) if level == "top" else [None]
        for channel in partitions:
            prefix = f"u_ch{channel}." if channel is not None else ""
            address = generator.getrandbits(8)
            data = generator.getrandbits(1)
            collar = f"{prefix}u_lut.u_collar"
            for register, value in (("mode_q", 1), ("valid_q", 1), ("write_q", 1), ("data_q", data),
                                    ("compare_q", 0), ("clear_q", 0)):
                values[cells.cell(f"{collar}.{register}")] = value
            for index, bit in enumerate(bits_of(address, 8)):
                values[cells.cell(f"{collar}.addr_q[{index}]")] = bit
            request = {"bist_mode": 1, "bist_valid": 1, "bist_write": 0, "bist_data": data, "bist_compare": 1,
                       "bist_clear": 0}
            if channel is None:
                inputs.update(request)
                inputs.update({f"bist_addr[{index}]": bit for index, bit in enumerate(bits_of(address, 8))})
            else:
                stage = f"u_bist_stage{channel}"
                for register, value in request.items():
                    values[cells.cell(f"{stage}.{register}")] = value
                for index, bit in enumerate(bits_of(address, 8)):
                    values[cells.cell(f"{stage}.bist_addr[{index}]")] = bit
        template(f"macro_{number}", "macro", "core_clk", 3, 64, values, inputs)

    with open(path, "w") as handle:
        handle.write("# generated by atpg/run_atpg.py\n")
        handle.write("\n".join(blocks) + "\n")
    print(f"atpg: wrote {len(blocks)} templates to {path}", flush=True)


CLASSES = ("DT", "DC", "TI", "UU", "RE", "TK", "MS", "BL", "AB")


def write_report(out, level):
    """Write the fault report: coverage by group, undetected faults by module, every undetected fault."""
    with open(os.path.join(out, "summary.json")) as handle:
        summary = json.load(handle)
    groups = ["block"] + [str(group) for group in range(CHANNELS) if str(group) in summary["faults"]]
    if level == "top":
        groups.append("top")
    by_module = {}
    undetected = []
    with open(os.path.join(out, "faults.txt")) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) < 6 or words[5] not in CLASSES:
                raise RuntimeError(f"faults.txt: line not understood: {line.strip()}")
            if words[5] in ("DT", "DC"):
                continue
            by_module.setdefault(words[2], dict.fromkeys(CLASSES[2:], 0))[words[5]] += 1
            undetected.append(words)
    path = os.path.join(out, "fault_report.txt")
    with open(path, "w") as handle:
        handle.write(f"Stuck-at fault report of {summary['design']}\n\n")
        handle.write(f"Generated by atpg/run_atpg.py from the generator's summary.json and faults.txt "
                     f"(seed {summary['seed']}, {summary['threads']} threads).\n")
        handle.write("Test coverage is DT and DC over all faults less TI, UU and RE; fault coverage is DT and DC "
                     "over all faults.\n\n")
        for kind in ("uncollapsed", "collapsed"):
            handle.write(f"Faults, {kind}\n")
            handle.write(f"{'group':<8}{'total':>10}" + "".join(f"{name:>10}" for name in CLASSES)
                         + f"{'test cov':>10}{'fault cov':>10}\n")
            for group in groups:
                counts = summary["faults"][group][kind]
                name = group if group in ("block", "top") else f"u_ch{group}"
                handle.write(f"{name:<8}{counts['total']:>10}" + "".join(f"{counts.get(c, 0):>10}" for c in CLASSES)
                             + f"{counts['test_coverage']:>9.2f}%{counts['fault_coverage']:>9.2f}%\n")
            handle.write("\n")
        patterns = summary["patterns"]
        handle.write(f"Patterns: {patterns['total']}, by kind "
                     + ", ".join(f"{kind} {count}" for kind, count in sorted(patterns["by_kind"].items()))
                     + ", by clock " + ", ".join(f"{clock} {count}" for clock, count in
                                                 sorted(patterns["by_clock"].items())) + "\n")
        handle.write(f"Masked bits: {summary['masked_unload_bits']} of {summary['unload_bits']} unload bits, "
                     f"{summary.get('masked_po_bits', 0)} of {summary.get('po_bits', 0)} output bits\n\n")
        handle.write("Undetected faults by module (uncollapsed)\n")
        handle.write(f"{'module':<28}" + "".join(f"{name:>8}" for name in CLASSES[2:]) + "\n")
        for module, counts in sorted(by_module.items(), key=lambda item: -sum(item[1].values())):
            handle.write(f"{module:<28}" + "".join(f"{counts[name]:>8}" for name in CLASSES[2:]) + "\n")
        handle.write("\nUndetected faults: fault id, group, module, instance/pin, stuck value, class\n")
        for words in undetected:
            handle.write(" ".join(words[:6]) + "\n")
    print(f"atpg: wrote {path}, {len(undetected)} undetected faults", flush=True)


def run(command, log_path, label):
    """Run one step with its output in a log and progress on the console."""
    print(f"atpg: {label}: {' '.join(command)}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line.rstrip(), flush=True)
        status = process.wait()
    print(f"atpg: {label}: exit {status} after {time.time() - start:.0f} s", flush=True)
    if status != 0:
        raise RuntimeError(f"{label} ended with status {status} (log {log_path})")


def main():
    parser = argparse.ArgumentParser(description="Generate the stuck-at patterns of one level.")
    parser.add_argument("--level", choices=("top", "partition"), required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--description", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--engine", required=True, help="the compiled generator")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--engine-options", default="", help="further generator options")
    parser.add_argument("--patch", default="", help="front-end patch for a test-point study")
    args = parser.parse_args()
    start = time.time()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        circuit = [sys.executable, os.path.join(HERE, "circuit.py"), "--level", args.level,
                   "--channel-netlist", args.channel_netlist, "--description", args.description,
                   "--out", out, "--liberty"] + args.liberty
        if args.top_netlist:
            circuit += ["--top-netlist", args.top_netlist]
        if args.patch:
            circuit += ["--patch", args.patch]
        run(circuit, os.path.join(out, "circuit.log"), "circuit")
        cells = Cells(os.path.join(out, "scan_cells.txt"))
        templates = os.path.join(out, "templates.txt")
        write_templates(templates, args.level, cells, args.seed)
        generate = [args.engine, "generate", "--circuit", os.path.join(out, "circuit.txt"), "--out", out,
                    "--threads", str(args.threads), "--seed", str(args.seed), "--templates", templates]
        generate += args.engine_options.split()
        run(generate, os.path.join(out, "generate.log"), "generate")
        for name in ("patterns.txt", "faults.txt", "summary.json"):
            if not os.path.isfile(os.path.join(out, name)):
                raise RuntimeError(f"the generator wrote no {name}")
        write_report(out, args.level)
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        print(f"atpg: FAIL {error}", flush=True)
        return 1
    print(f"atpg: {args.level} done in {time.time() - start:.0f} s", flush=True)
    print("atpg: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
