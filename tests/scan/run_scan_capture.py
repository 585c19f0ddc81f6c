#!/usr/bin/env python3
"""Scan capture simulation of the alignment latches on the stitched top."""

import argparse
import json
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, HERE)
import cell_models  # noqa: E402
import reset_state  # noqa: E402

BENCH = "rfdac_top_capture_tb"
PORTS = 36
CHANNELS = 8
# Entry written in the first capture, by channel; 15 makes the read pointer wrap
ENTRIES = [15, 3, 8, 13, 2, 7, 12, 0]
DELAY = 1
MAP_IDENTITY = 0xFAC688
LATCH_CHANNEL, LATCH_BIT = 3, 7
GATE_CHANNEL = 6
MISSED_REGISTER = "u_top_regs.map_active[0]"
FLOP_NAME = re.compile(r"^(.*?)(\[(\d+)\])?\$_\w+$")

results = []


def report(name, passed, text=""):
    results.append(passed)
    print(f"capture: {'PASS' if passed else 'FAIL'} {name}{': ' + text if text else ''}", flush=True)


def bits_of(value, width):
    return [(value >> index) & 1 for index in range(width)]


class Chains:
    """The 36 chains of the scan description, with each flop's place."""

    def __init__(self, path):
        with open(path) as handle:
            description = json.load(handle)
        self.chains = {chain["scan_in"]: chain for chain in description["chains"]}
        if sorted(self.chains) != list(range(PORTS)):
            raise RuntimeError(f"{path}: chains at {sorted(self.chains)}, expected 0 to {PORTS - 1}")
        self.place = {}
        self.registers = {}
        self.clock = {}
        self.register_of = {}
        for port, chain in self.chains.items():
            if chain["scan_out"] != port:
                raise RuntimeError(f"{path}: chain at scan_in[{port}] ends at scan_out[{chain['scan_out']}]")
            for position, flop in enumerate(chain["flops"], 1):
                self.place[flop["name"]] = (port, position, flop["inversion"])
                self.clock[flop["name"]] = flop["clock"]
                match = FLOP_NAME.match(flop["name"])
                if match:
                    key = match.group(1) + (f"[{match.group(3)}]" if match.group(2) else "")
                    self.registers[key] = flop["name"]
                    self.register_of[flop["name"]] = key
        self.depth = max(chain["length"] for chain in self.chains.values())

    def flop(self, register):
        """Return the flop that holds one register bit, named as in the RTL."""
        if register not in self.registers:
            raise RuntimeError(f"no scan flop holds {register}")
        return self.registers[register]

    def load_vectors(self, values):
        """Return the scan_in words of each load cycle that leave every flop at its value."""
        vectors = [[0] * PORTS for _ in range(self.depth)]
        for port, chain in self.chains.items():
            for position, flop in enumerate(chain["flops"], 1):
                vectors[self.depth - position][port] = values.get(flop["name"], 0) ^ flop["inversion"]
        return vectors

    def unload_cycle(self, name):
        """Return the scan_out bit and unload cycle that show a flop, and the inversion on the way."""
        port, position, inversion = self.place[name]
        chain = self.chains[port]
        return port, chain["length"] - position, int(chain["inverting"]) ^ inversion

    def read_flops(self, lines):
        """Return the value of every flop at the end of the captures, from the unload."""
        values = {}
        for port, chain in self.chains.items():
            for position, flop in enumerate(chain["flops"], 1):
                cycle = chain["length"] - position
                character = lines[cycle][PORTS - 1 - port]
                if character in "01":
                    out_inversion = int(chain["inverting"]) ^ flop["inversion"]
                    values[flop["name"]] = int(character) ^ out_inversion
                else:
                    values[flop["name"]] = character
        return values


def design_pattern(chains, seed):
    """Return the flop values of the pattern and the words it writes and reads."""
    generator = random.Random(seed)
    values = {}
    words = []

    def put(register, value):
        values[chains.flop(register)] = value

    # Set the map to identity, the write copy to W and the mapped sample to D
    # Every other flop loads 0, so no command, apply or MBIST step is pending.
    for index, bit in enumerate(bits_of(MAP_IDENTITY, 24)):
        put(f"u_top_regs.map_active[{index}]", bit)
    for channel in range(CHANNELS):
        previous = generator.getrandbits(32)
        written = previous ^ 0xFFFFFFFF
        entry = ENTRIES[channel]
        words.append({"channel": channel, "entry": entry, "previous": previous, "written": written})
        put(f"u_channel_map.out_valid[{channel}]", 1)
        for index, bit in enumerate(bits_of(written, 32)):
            put(f"u_channel_map.out_data[{32 * channel + index}]", bit)
        for index, bit in enumerate(bits_of(previous, 32)):
            put(f"u_align{channel}.write_data_q[{index}]", bit)
        for index, bit in enumerate(bits_of(entry, 4)):
            put(f"u_align{channel}.write_pointer_q[{index}]", bit)
        for index, bit in enumerate(bits_of(DELAY, 4)):
            put(f"u_top_regs.delay_active[{4 * channel + index}]", bit)
            put(f"u_top_regs.delay_shadow[{4 * channel + index}]", bit)

        # Hold the calibration macros idle
        # The shift clocks every macro with whatever the table flops hold, so
        # the word that a capture would read is unknown. The collar's mode
        # flop at 1 keeps every macro disabled in the first capture and clears
        # the read valid, so the trim word register loads 0 in the second.
        put(f"u_ch{channel}.u_lut.u_collar.mode_q", 1)
    return values, words


def predictions(chains, words, captures):
    """Return the predicted value of each flop that the alignment stage sets.

    After the loading shift every entry holds W, because scan_en opens every
    entry gate. The first capture writes D into entry P and steps the write
    pointer to P + 1, and the output register reads entry P - 1, which holds
    W, and takes the loaded valid, 1. The second capture reads entry
    P + 1 - DELAY = P, which must hold D, and takes the mapped valid of the
    first capture, 0, so it writes nothing.
    """
    predicted = {}
    for word in words:
        channel = word["channel"]
        read = word["written"] if captures >= 2 else word["previous"]
        pointer = (word["entry"] + 1) % 16
        for index, bit in enumerate(bits_of(read, 32)):
            predicted[chains.flop(f"u_align{channel}.out_data[{index}]")] = bit
        for index, bit in enumerate(bits_of(word["written"], 32)):
            predicted[chains.flop(f"u_align{channel}.write_data_q[{index}]")] = bit
        for index, bit in enumerate(bits_of(pointer, 4)):
            predicted[chains.flop(f"u_align{channel}.write_pointer_q[{index}]")] = bit
        predicted[chains.flop(f"u_align{channel}.out_valid")] = 1 if captures == 1 else 0
    return predicted


def physical_cells(out_dir):
    """Return empty modules for the fill, decap and tap cells of every threshold.

    The routed netlists hold these cells, which the kit defines for the
    regular threshold only.
    """
    with open(os.path.join(cell_models.kit_model_dir(), "empty.v")) as handle:
        text = handle.read()
    files = []
    for threshold in cell_models.THRESHOLDS:
        copy = os.path.join(out_dir, f"empty_{threshold}.v")
        with open(copy, "w") as handle:
            handle.write(re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + threshold, text))
        files.append(copy)
    return files


def plant(netlist, out_dir, instance, cell):
    """Write a copy of the top netlist with one instance given another cell."""
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*)(\w+)(\s+\\" + re.escape(instance) + r" )", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        raise RuntimeError(f"{netlist}: {len(found)} instances named {instance}")
    was = found[0][1]
    text = pattern.sub(lambda match: match.group(1) + cell + match.group(3), text)
    os.makedirs(out_dir, exist_ok=True)
    copy = os.path.join(out_dir, "rfdac_top.v")
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"capture: planted {cell} in place of {was} {instance} in {copy}", flush=True)
    return copy


def read_lines(path):
    if not os.path.isfile(path):
        return []
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def simulate(run, out, files, plusargs, time_limit):
    """Run the bench once; return the unload lines, status and time."""
    os.makedirs(out, exist_ok=True)
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    unload = os.path.join(out, "unload.txt")
    for name in ("unload.txt", "reset_unload.txt", "second_unload.txt"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    log_name = os.path.join(out, "sim.log")
    command = shlex.split(os.environ["SIMULATE"]) + [file_list, BENCH] + plusargs + [f"+unload={unload}"]
    print(f"capture: {run}: simulating, log in {log_name}", flush=True)
    start = time.time()
    done = False
    timed_out = threading.Event()
    with open(log_name, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT, start_new_session=True)

        # End the simulator's own process group when it runs past the limit
        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(time_limit, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("capture: DONE"):
                done = True
            elif line.startswith("capture:"):
                print(f"capture: {run}: {line[8:].strip()}", flush=True)
        status = process.wait()
        timer.cancel()
    seconds = time.time() - start
    print(f"capture: {run}: simulator ended with status {status} after {seconds:.0f} s", flush=True)
    problems = []
    if timed_out.is_set():
        problems.append(f"stopped after the time limit of {time_limit:.0f} s")
    if status != 0:
        problems.append(f"simulator status {status}")
    if not done:
        problems.append("no closing line in the log")
    return read_lines(unload), problems, seconds


def describe_flop(chains, name):
    port, cycle, inversion = chains.unload_cycle(name)
    return f"scan_out[{port}] unload cycle {cycle}{' inverted' if inversion else ''}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--description", required=True, help="scan_description.json of the top")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--channel-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", default="sound,latch,gate,single-sound,single-latch,single-gate,reset,reset-missed",
                        help="runs to make, in this order")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder for the reset prediction")
    parser.add_argument("--reset-edges", type=int, default=4, metavar="EDGES",
                        help="core_clk edges while core_rst_n is low between the two patterns of the reset runs")
    parser.add_argument("--jobs", type=int, default=1, help="simulations at a time")
    parser.add_argument("--seed", type=int, default=9)
    parser.add_argument("--latch-entry", type=int, metavar="ENTRY",
                        help="entry of the stuck latch, by default the one that the first capture writes")
    parser.add_argument("--latch-value", type=int, choices=(0, 1),
                        help="value of the stuck latch, by default the bit of W")
    parser.add_argument("--time-limit", type=float, default=900.0, metavar="SECONDS")
    arguments = parser.parse_args()
    out_root = os.path.abspath(arguments.out)
    runs = arguments.runs.split(",")
    start = time.time()

    # Build the pattern
    try:
        if not os.environ.get("SIMULATE"):
            raise RuntimeError("no simulator given (SIMULATE)")
        known = ("sound", "latch", "gate", "single-sound", "single-latch", "single-gate", "reset", "reset-missed")
        if any(run not in known for run in runs):
            raise RuntimeError(f"unknown run in {arguments.runs}")
        for path in (arguments.description, arguments.top_netlist, arguments.channel_netlist):
            if not os.path.isfile(path):
                raise RuntimeError(f"no file {path}")
        chains = Chains(arguments.description)
        values, words = design_pattern(chains, arguments.seed)
        os.makedirs(out_root, exist_ok=True)
        load = os.path.join(out_root, "load.txt")
        with open(load, "w") as handle:
            for vector in chains.load_vectors(values):
                handle.write("".join(str(bit) for bit in reversed(vector)) + "\n")
        print(f"capture: pattern of {chains.depth} load cycles, {sum(values.values())} flops at 1, "
              f"delay {DELAY} on every channel", flush=True)
        for word in words:
            print(f"capture: u_align{word['channel']}: entry {word['entry']}, every entry {word['previous']:08x} "
                  f"after the load, {word['written']:08x} written by the first capture", flush=True)

        # Predict the state that the core reset leaves
        # Every core_clk flop must come out of the RTL's reset simulation at 0
        # or 1. The fill before the reset is the complement, so that each of
        # them must change, and the pclk flops, which get no edge, keep it.
        reset_runs = [run for run in runs if run.startswith("reset")]
        after_reset = {}
        fill_values = {}
        fill = os.path.join(out_root, "fill.txt")
        if reset_runs:
            print(f"capture: predicting the core reset of {arguments.reset_edges} core_clk edges from the RTL",
                  flush=True)
            registers = reset_state.predict(arguments.rtl, arguments.reset_edges,
                                            os.path.join(out_root, "reset_state"), os.environ.get("YOSYS", "yosys"))
            generator = random.Random(arguments.seed + 1)
            for name in chains.place:
                clock = chains.clock[name]
                register = chains.register_of[name]
                if clock == "core_clk":
                    if registers.get(register) not in (0, 1):
                        raise RuntimeError(f"the reset prediction gives no value for {register}")
                    after_reset[name] = registers[register]
                    fill_values[name] = 1 - registers[register]
                elif clock == "pclk":
                    fill_values[name] = generator.getrandbits(1)
                    after_reset[name] = fill_values[name]
                else:
                    raise RuntimeError(f"{name} is on {clock}, which the reset runs do not predict")
            with open(fill, "w") as handle:
                for vector in chains.load_vectors(fill_values):
                    handle.write("".join(str(bit) for bit in reversed(vector)) + "\n")
            cleared = sum(1 for name in after_reset if chains.clock[name] == "core_clk")
            ones = sum(1 for name in after_reset if chains.clock[name] == "core_clk" and after_reset[name])
            print(f"capture: reset leaves {cleared} core_clk flops at their reset values ({ones} at 1), "
                  f"{len(after_reset) - cleared} pclk flops keep the fill", flush=True)
        cells_dir = os.path.join(out_root, "cells")
        common = [arguments.channel_netlist] + cell_models.prepare(cells_dir) + physical_cells(cells_dir)
        common += [os.path.join(ROOT, "tb", "models", "fakeram7_256x32.v"), os.path.join(HERE, "capture_faults.v"),
                   os.path.join(HERE, f"{BENCH}.v")]
    except (OSError, RuntimeError, ValueError, KeyError) as error:
        report("inputs", False, str(error))
        print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
        return 1

    # Plant the faults
    # The latch holds the complement of D, which is W, so a single capture,
    # which reads W from every entry, cannot tell it from a sound latch.
    latch_word = words[LATCH_CHANNEL]
    latch_entry = latch_word["entry"] if arguments.latch_entry is None else arguments.latch_entry
    latch_instance = f"u_align{LATCH_CHANNEL}.g_entry[{latch_entry}].u_entry.g_bit[{LATCH_BIT}].u_latch"
    latch_value = (latch_word["previous"] >> LATCH_BIT) & 1 if arguments.latch_value is None else arguments.latch_value
    gate_instance = f"u_align{GATE_CHANNEL}.g_entry[{words[GATE_CHANNEL]['entry']}].u_gate.u_icg"
    faults = {
        "latch": (latch_instance, f"capture_latch_stuck{latch_value}",
                  [chains.flop(f"u_align{LATCH_CHANNEL}.out_data[{LATCH_BIT}]")]),
        "gate": (gate_instance, "capture_gate_enable_low",
                 [chains.flop(f"u_align{GATE_CHANNEL}.out_data[{index}]") for index in range(32)]),
        "missed": (chains.flop(MISSED_REGISTER), "capture_flop_holds", [chains.flop(MISSED_REGISTER)]),
    }

    # Simulate every run
    def one_run(run):
        captures = 1 if run.startswith("single") else 2
        fault = run.split("-")[-1]
        out = os.path.join(out_root, run)
        try:
            netlist = arguments.top_netlist
            if fault in faults:
                netlist = plant(arguments.top_netlist, out, faults[fault][0], faults[fault][1])
            plusargs = [f"+load={load}", f"+load_cycles={chains.depth}", f"+unload_cycles={chains.depth}",
                        f"+captures={captures}"]
            if run.startswith("reset"):
                plusargs += [f"+fill={fill}", f"+reset_edges={arguments.reset_edges}",
                             f"+reset_unload={os.path.join(out, 'reset_unload.txt')}",
                             f"+second_unload={os.path.join(out, 'second_unload.txt')}"]
            return simulate(run, out, [netlist] + common, plusargs, arguments.time_limit)
        except (OSError, RuntimeError) as error:
            return [], [str(error)], 0.0

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = dict(zip(runs, pool.map(one_run, runs)))

    # Judge the sound runs against the prediction
    responses = {}
    for run in runs:
        lines, problems, seconds = outcomes[run]
        files = {"unload": lines}
        if run.startswith("reset"):
            for name in ("reset_unload", "second_unload"):
                files[name] = read_lines(os.path.join(out_root, run, f"{name}.txt"))
        for name, written in files.items():
            if len(written) != chains.depth:
                problems.append(f"{len(written)} cycles in {name}, {chains.depth} expected")
            elif any(len(line) != PORTS for line in written):
                problems.append(f"a line of {name} is not 36 bits")
        report(f"{run} simulation", not problems, "; ".join(problems) or f"{seconds:.0f} s")
        if not problems:
            responses[run] = (lines, chains.read_flops(lines))
            for name, written in files.items():
                if name != "unload":
                    responses[f"{run} {name}"] = (written, chains.read_flops(written))

    judged = [("sound", "sound", 2), ("single-sound", "single-sound", 1),
              ("reset", "reset first pattern", 2), ("reset second_unload", "reset second pattern", 2)]
    for key, run, captures in judged:
        if key not in responses:
            continue
        lines, flops = responses[key]
        unknown = [name for name, value in flops.items() if value not in (0, 1)]
        report(f"{run} no unknown flop in the unload", not unknown,
               f"{len(unknown)} of {len(flops)} unknown" + (f", such as {unknown[0]}" if unknown else ""))
        predicted = predictions(chains, words, captures)
        for word in words:
            channel = word["channel"]
            names = [name for name in predicted if name.startswith(f"u_align{channel}.")]
            wrong = [name for name in names if flops.get(name) != predicted[name]]
            read = sum(flops[chains.flop(f"u_align{channel}.out_data[{index}]")] << index
                       for index in range(32)
                       if flops[chains.flop(f"u_align{channel}.out_data[{index}]")] in (0, 1))
            report(f"{run} u_align{channel} as predicted", not wrong,
                   f"output register {read:08x}, {len(names)} flops checked"
                   + (f", {len(wrong)} wrong such as {wrong[0]}" if wrong else ""))

        # Check the trim words, which no macro read reaches
        trims = [chains.flop(f"u_ch{channel}.u_lut.trim_word_q[{index}]")
                 for channel in range(CHANNELS) for index in range(32)]
        wrong = [name for name in trims if flops.get(name) != 0]
        report(f"{run} trim word registers at 0", not wrong,
               f"{len(trims)} flops" + (f", {len(wrong)} not 0 such as {wrong[0]}" if wrong else ""))

        # Check the pclk flops, which no capture clocks, against their load
        held = [flop["name"] for chain in chains.chains.values() for flop in chain["flops"]
                if flop["clock"] == "pclk"]
        changed = [name for name in held if flops.get(name) != values.get(name, 0)]
        report(f"{run} pclk flops keep their load", bool(held) and not changed,
               f"{len(held)} flops" + (f", {len(changed)} changed such as {changed[0]}" if changed else ""))

    # Compare the faulty runs with the sound run of the same pattern
    for run in runs:
        fault = run.split("-")[-1]
        if fault not in faults or run not in responses or run.startswith("reset"):
            continue
        reference = "single-sound" if run.startswith("single") else "sound"
        if reference not in responses:
            report(f"{run} compared", False, f"no {reference} run to compare with")
            continue
        lines, flops = responses[run]
        reference_lines, reference_flops = responses[reference]
        differing = [(cycle, PORTS - 1 - index) for cycle, (line, good) in enumerate(zip(lines, reference_lines))
                     for index, (bit, good_bit) in enumerate(zip(line, good)) if bit != good_bit]
        changed = sorted(name for name in flops if flops[name] != reference_flops.get(name))
        expected = faults[fault][2]
        shown = [name for name in expected if name in changed]
        where = ", ".join(f"{name} at {describe_flop(chains, name)}" for name in shown[:2])
        print(f"capture: {run}: {len(differing)} unload bits differ from the {reference} run", flush=True)
        if run.startswith("single"):
            report(f"{run} fault not seen by one capture, the known weakness", not differing,
                   f"{len(differing)} unload bits differ")
        else:
            report(f"{run} fault seen at a scan_out", bool(shown) and not (set(changed) - set(expected)),
                   f"{len(shown)} of {len(expected)} expected flops differ ({where})"
                   + (f", also {sorted(set(changed) - set(expected))[:3]}" if set(changed) - set(expected) else ""))

    # Check the state that the core reset left
    # The second load shifts it out. The prediction as if the reset did not
    # act, every flop at its fill, must be refuted at every core_clk flop.
    if "reset reset_unload" in responses:
        lines, flops = responses["reset reset_unload"]
        wrong = sorted(name for name in after_reset if flops.get(name) != after_reset[name])
        report("reset state as predicted", not wrong,
               f"{len(after_reset)} flops, {sum(1 for name in after_reset if chains.clock[name] == 'core_clk')} "
               f"core_clk flops at their reset values and the pclk flops at the fill"
               + (f", {len(wrong)} wrong such as {wrong[0]} at {describe_flop(chains, wrong[0])}" if wrong else ""))
        kept = {name: fill_values[name] for name in after_reset}
        refuted = [name for name in kept if flops.get(name) != kept[name]]
        core = [name for name in after_reset if chains.clock[name] == "core_clk"]
        print(f"capture: reset: {len(refuted)} flops differ from the prediction without the reset", flush=True)
        report("reset prediction without the reset refuted at every core_clk flop", set(refuted) == set(core),
               f"{len(refuted)} of {len(core)} core_clk flops differ from their fill")
    if "reset-missed reset_unload" in responses:
        if "reset reset_unload" not in responses:
            report("reset-missed compared", False, "no reset run to compare with")
        else:
            planted = chains.flop(MISSED_REGISTER)
            lines, flops = responses["reset-missed reset_unload"]
            wrong = sorted(name for name in after_reset if flops.get(name) != after_reset[name])
            differing = {key: sum(bit != good for line, good_line in
                                  zip(responses[f"reset-missed{key}"][0], responses[f"reset{key}"][0])
                                  for bit, good in zip(line, good_line))
                         for key in ("", " reset_unload", " second_unload")}
            print(f"capture: reset-missed: {differing['']}, {differing[' reset_unload']} and "
                  f"{differing[' second_unload']} bits differ from the reset run in the three unloads", flush=True)
            report("reset-missed flop seen at a scan_out", wrong == [planted] and differing[""] == 0
                   and differing[" second_unload"] == 0,
                   f"{len(wrong)} flops off the prediction"
                   + (f" ({wrong[0]} at {describe_flop(chains, wrong[0])}, holding the fill "
                      f"{fill_values[wrong[0]]})" if wrong else ""))

    print(f"capture: took {time.time() - start:.0f} s", flush=True)
    print(f"{results.count(True)} passed, {results.count(False)} failed", flush=True)
    return 0 if results and all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
