# Files and simulation jobs of the scan pattern benches

import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
import cell_models  # noqa: E402
from run_scan_capture import physical_cells  # noqa: E402

BENCH = "scan_pattern_tb"
MODULES = {"top": "rfdac_top", "partition": "rfdac_channel"}
PARTITION_CELL = "rfdac_channel"
MACRO_CELL = "fakeram7_256x32"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
NOT_CELLS = ("input", "output", "inout", "wire", "assign", "module", "reg")
NON_SCAN_FLOP = re.compile(r"^DFF\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
# Clocks that must stand still around each reset edge in test mode (integration notes, Resets in test mode)
RESET_CLOCKS = {"core_rst_n": ("core_clk", "pclk", "tck"), "presetn": ("core_clk", "pclk"),
                "trst_n": ("core_clk", "tck")}


class BenchError(Exception):
    pass


def read_instances(netlist, module):
    """Return instance name -> cell of one module of a netlist."""
    cells = {}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = re.split(r"[\s(]", line[7:].strip())[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) not in NOT_CELLS:
                cells[match.group(2).replace("\\", "")] = match.group(1)
    if not cells:
        raise BenchError(f"no module {module} with instances in {netlist}")
    return cells


def read_ports(netlist, module):
    """Return the bit names of the module's inputs and outputs, as the STIL file names them."""
    with open(netlist) as handle:
        text = handle.read(4 << 20)
    header = re.search(r"^module\s+" + re.escape(module) + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise BenchError(f"{netlist}: no module {module}")
    bits = {"input": [], "output": []}
    for name in (part.strip() for part in header.group(1).split(",")):
        match = re.search(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s*)?" + re.escape(name) + r"\s*;", text, re.M)
        if not match:
            raise BenchError(f"{netlist}: port {name} is not declared as input or output")
        width = match.group(2)
        bits[match.group(1)] += [name] if width is None else [f"{name}[{index}]" for index in range(int(width) + 1)]
    return bits["input"], bits["output"]


def escaped(name):
    return "\\" + name + " "


class Design:
    """The instances of the level's netlists, to name each cell hierarchically."""

    def __init__(self, level, top_netlist, channel_netlist):
        self.level = level
        self.channel = read_instances(channel_netlist, PARTITION_CELL)
        self.top = read_instances(top_netlist, MODULES["top"]) if level == "top" else {}
        self.partitions = sorted(name for name, cell in self.top.items() if cell == PARTITION_CELL)

    def resolve(self, name):
        """Return (hierarchical reference, cell) of a flat instance name."""
        if self.level == "partition":
            if name in self.channel:
                return "dut." + escaped(name), self.channel[name]
            raise BenchError(f"no instance {name} in the partition netlist")
        if name in self.top:
            return "dut." + escaped(name), self.top[name]
        head, _, rest = name.partition(".")
        if head in self.partitions and rest in self.channel:
            return f"dut.{head}." + escaped(rest), self.channel[rest]
        raise BenchError(f"no instance {name} in the top or partition netlists")

    def instances(self):
        """Yield (flat name, hierarchical reference, cell) of every cell at the level."""
        if self.level == "partition":
            for name, cell in self.channel.items():
                yield name, "dut." + escaped(name), cell
            return
        for name, cell in self.top.items():
            if cell != PARTITION_CELL:
                yield name, "dut." + escaped(name), cell
        for partition in self.partitions:
            for name, cell in self.channel.items():
                yield f"{partition}.{name}", f"dut.{partition}." + escaped(name), cell


def bits(text):
    """Return a string with its first character as bit 0 of a Verilog %b value."""
    return text[::-1]


def write_sizes(path, inputs, strobed, cells, timing, level):
    period, strobe, rise, fall = timing
    with open(path, "w") as handle:
        handle.write(f"// written by tests/atpg/bench_files.py for the {level} level\n")
        handle.write(f"localparam INPUTS = {inputs};\nlocalparam STROBED = {max(1, strobed)};\n"
                     f"localparam CELLS = {max(1, cells)};\nlocalparam real PERIOD_NS = {period};\n"
                     f"localparam real STROBE_NS = {strobe};\nlocalparam real RISE_NS = {rise};\n"
                     f"localparam real FALL_NS = {fall};\n")


def port_connections(names, vector):
    """Return '.port({vector[i], ...})' for each port, most significant bit first."""
    ports = {}
    for index, name in enumerate(names):
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        ports.setdefault(base, {})[bit] = index
    connections = []
    for base, members in ports.items():
        if list(members) == [None]:
            connections.append(f"    .{base} ({vector}[{members[None]}])")
        else:
            if sorted(members) != list(range(len(members))):
                raise BenchError(f"port {base} has bits {sorted(members)}")
            parts = ", ".join(f"{vector}[{members[bit]}]" for bit in range(len(members) - 1, -1, -1))
            connections.append(f"    .{base} ({{{parts}}})")
    return connections


def write_dut(path, level, inputs, outputs, strobed):
    """Write the instance with every port on a bit of input_bits or output_bits."""
    with open(path, "w") as handle:
        handle.write(f"// written by tests/atpg/bench_files.py for the {level} level\n")
        handle.write(f"wire [{len(outputs) - 1}:0] output_bits;\n\n")
        handle.write(f"{MODULES[level]} dut (\n")
        handle.write(",\n".join(port_connections(inputs, "input_bits") + port_connections(outputs, "output_bits")))
        handle.write("\n);\n\n")
        for column, output in enumerate(strobed):
            handle.write(f"assign strobed_bits[{column}] = output_bits[{outputs.index(output)}];\n")
        if not strobed:
            handle.write("assign strobed_bits = 1'bx;\n")


def write_cells(path, level, cells, spoiled_flops, macros):
    """Write the tasks that load, observe and spoil the cells of a forced load.

    cells holds (reference, method) in cell order. A kit scan flop is loaded
    through its own delayed_SI, which a force made once at time 0 selects
    between the cell's SI pin and the load value. That costs a third of the
    time of forcing and releasing every SI pin for each pattern, and leaves
    the SI nets, which are also the previous flops' outputs, untouched. Any
    other cell, such as a planted fault's module, has its SI pin forced.
    """
    with open(path, "w") as handle:
        handle.write(f"// written by tests/atpg/bench_files.py for the {level} level\n")
        handle.write(f"reg [{max(1, len(spoiled_flops)) - 1}:0] flop_clock_low;\n")
        handle.write(f"reg [{max(1, len(macros)) - 1}:0] macro_clock_low;\n")
        handle.write("reg load_enable;\ninteger word;\n\n")
        for index, (reference, _) in enumerate(cells):
            handle.write(f"assign observed[{index}] = ~{reference}.QN;\n")
        if not cells:
            handle.write("assign observed = 1'b0;\n")
        handle.write("\ntask init_cells;\n  begin\n    load_enable = 1'b0;\n")
        for reference in spoiled_flops:
            handle.write(f"    {reference}.notifier = 1'b0;\n")
        for index, (reference, method) in enumerate(cells):
            if method == "internal":
                handle.write(f"    force {reference}.delayed_SI = load_enable ? load_bits[{index}] : {reference}.SI;\n")
        handle.write("  end\nendtask\n\ntask force_cells;\n  begin\n    load_enable = 1'b1;\n")
        for index, (reference, method) in enumerate(cells):
            if method == "pin":
                handle.write(f"    force {reference}.SI = load_bits[{index}];\n")
        handle.write("  end\nendtask\n\ntask release_cells;\n  begin\n    load_enable = 1'b0;\n")
        for reference, method in cells:
            if method == "pin":
                handle.write(f"    release {reference}.SI;\n")
        handle.write("  end\nendtask\n\ntask record_clocks;\n  begin\n")
        for index, reference in enumerate(spoiled_flops):
            handle.write(f"    flop_clock_low[{index}] = {reference}.CLK;\n")
        for index, reference in enumerate(macros):
            handle.write(f"    macro_clock_low[{index}] = {reference}.clk;\n")
        handle.write("  end\nendtask\n\n")

        # Spoil what the edge clocked
        # A notifier change sets the kit flop to X. A macro loses its read
        # register and its whole memory, as in the pattern generator's model.
        handle.write("task spoil_clocked;\n  begin\n")
        for index, reference in enumerate(spoiled_flops):
            handle.write(f"    if ({reference}.CLK !== flop_clock_low[{index}] || {reference}.CLK === 1'bx)\n"
                         f"      {reference}.notifier = ~{reference}.notifier;\n")
        for index, reference in enumerate(macros):
            handle.write(f"    if ({reference}.clk !== macro_clock_low[{index}] || {reference}.clk === 1'bx) begin\n"
                         f"      {reference}.rd_out = 32'bx;\n"
                         f"      for (word = 0; word < 256; word = word + 1)\n"
                         f"        {reference}.mem[word] = 32'bx;\n    end\n")
        handle.write("  end\nendtask\n")


def vector_line(form, inputs, strobed_columns):
    """Return the bench line of one vector: levels, pulse mask, expected strobes, strobe mask and count."""
    levels, pulses, expected = form
    mask = "".join("1" if name in pulses else "0" for name in inputs)
    strobes = "".join(expected[column] for column in strobed_columns) or "x"
    care = "".join("0" if value == "x" else "1" for value in strobes)
    return f"{bits(levels)} {bits(mask)} {bits(strobes.replace('x', '0'))} {bits(care)} {care.count('1')}\n"


def check_reset_rule(stil, forms, resets=RESET_CLOCKS):
    """Fail unless every clock of a reset is still from one period before each of its edges to one after.

    The edges are taken from the vectors as the tester drives them: a level
    input changes at the start of its vector, a pulsed one rises and falls
    within it. Return the number of reset edges checked.
    """
    period = next(iter(stil.tables.values())).period
    index = {name: position for position, name in enumerate(stil.inputs)}
    edges = {name: [] for name in index}
    previous = None
    for number, (levels, pulses, _) in enumerate(forms):
        start = number * period
        for name, position in index.items():
            if previous is not None and levels[position] != previous[position]:
                edges[name].append(start)
        for name, (rise, fall) in pulses.items():
            edges[name] += [start + rise, start + fall]
        previous = levels
    checked = 0
    for reset, clocks in resets.items():
        if reset not in index:
            continue
        for moment in edges[reset]:
            checked += 1
            for clock in clocks:
                near = [edge for edge in edges.get(clock, []) if abs(edge - moment) <= period]
                if near:
                    raise BenchError(f"{clock} has an edge at {near[0]} ns, within one period of the {reset} edge "
                                     f"at {moment} ns")
    return checked


def check_timing(stil):
    """Return (period, strobe, rise, fall) when every table uses the same times; fail otherwise."""
    periods, strobes, pulse_times = stil.strobe_times()
    if len(periods) != 1 or len(strobes) > 1 or len(pulse_times) != 1:
        raise BenchError(f"the bench needs one period, one strobe time and one pulse shape; the file has periods "
                         f"{sorted(periods)}, strobes {sorted(strobes)}, pulses {sorted(pulse_times)}")
    period = periods.pop()
    rise, fall = pulse_times.pop()
    strobe = strobes.pop() if strobes else rise / 2
    if not 0 < strobe < rise < fall < period:
        raise BenchError(f"strobe {strobe} ns, rise {rise} ns and fall {fall} ns do not fit a {period} ns period")
    return period, strobe, rise, fall


def check_ports(stil, level, netlist):
    """Fail unless the STIL file's signals are exactly the netlist's ports."""
    inputs, outputs = read_ports(netlist, MODULES[level])
    if sorted(inputs) != sorted(stil.inputs) or sorted(outputs) != sorted(stil.outputs):
        missing = sorted(set(inputs + outputs) - set(stil.inputs + stil.outputs))
        extra = sorted(set(stil.inputs + stil.outputs) - set(inputs + outputs))
        raise BenchError(f"STIL signals and {MODULES[level]} ports differ: missing {missing[:3]}, extra {extra[:3]}")


def design_files(level, top_netlist, channel_netlist, out_dir, extra):
    """Return the netlists, the kit's cell models, the macro model and the bench."""
    cells_dir = os.path.join(out_dir, "cells")
    files = [channel_netlist] if level == "partition" else [top_netlist, channel_netlist]
    files += cell_models.prepare(cells_dir) + physical_cells(cells_dir)
    files += [os.path.join(ROOT, "tb", "models", "fakeram7_256x32.v")] + list(extra)
    files.append(os.path.join(HERE, f"{BENCH}.v"))
    for path in files:
        if not os.path.isfile(path):
            raise BenchError(f"no file {path}")
    return files


def simulate(prefix, label, job_dir, include_dir, files, plusargs, threads, time_limit, echo_every=20):
    """Run the bench once; return (completed, problems, seconds, bench lines with their arrival times)."""
    file_list = os.path.join(job_dir, "files.f")
    with open(file_list, "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(include_dir)}\n")
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    command = shlex.split(os.environ.get("SIMULATE", os.path.join(ROOT, "tools", "simulate.sh")))
    command += [file_list, BENCH] + plusargs
    environment = dict(os.environ, SIM_THREADS=str(threads))
    log_name = os.path.join(job_dir, "sim.log")
    print(f"{prefix}: {label}: simulating, log in {log_name}", flush=True)
    start = time.time()
    done = False
    lines = []
    timed_out = threading.Event()
    with open(log_name, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                   env=environment, start_new_session=True)

        # End the simulator's own process group when it runs past the limit
        def stop():
            timed_out.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(time_limit, stop)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("bench:"):
                lines.append((time.time() - start, line.strip()))
                if line.startswith("bench: DONE"):
                    done = True
                progress = re.match(r"^bench: pattern (\d+): .*, (\d+) mismatches, .*, (\d+) output mismatches", line)
                if ("FAIL" in line or line.startswith(("bench: DONE", "bench: test setup")) or "000 vectors" in line
                        or (progress and (int(progress.group(1)) % echo_every == 0 or progress.group(2) != "0"
                                          or progress.group(3) != "0"))):
                    print(f"{prefix}: {label}: {line[6:].strip()} ({time.time() - start:.0f} s)", flush=True)
        status = process.wait()
        timer.cancel()
    seconds = time.time() - start
    problems = []
    if timed_out.is_set():
        problems.append(f"stopped after the time limit of {time_limit:.0f} s")
    if status != 0:
        problems.append(f"simulator status {status}")
    if not done:
        problems.append("no closing line in the log")
    print(f"{prefix}: {label}: simulator ended with status {status} after {seconds:.0f} s", flush=True)
    return not problems, problems, seconds, lines


def parse_list(text):
    """Return the numbers of a list such as 0,3,10-20."""
    numbers = []
    for part in text.split(","):
        part = part.strip()
        if not part:
            continue
        if "-" in part:
            low, high = part.split("-")
            numbers.extend(range(int(low), int(high) + 1))
        else:
            numbers.append(int(part))
    return numbers
