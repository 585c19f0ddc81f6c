#!/usr/bin/env python3
"""Small circuits with hand-checked classes and unloads for the pattern generator."""

import argparse
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = os.path.dirname(HERE)

# Every op, both flop pins with set and reset, a constant, an unused output and the
# consensus term of a*b + !a*c + b*c, whose stuck-at-0 fault is redundant
BASIC = [
    ("clk", "PI core_clk"), ("pclk", "PI pclk"), ("se", "PI scan_en"), ("tm", "PI test_mode"),
    ("rst", "PI core_rst_n"), ("din", "PI din"),
    ("a", "DFF @da @clk -1 -1"), ("b", "DFF @db @clk -1 -1"), ("c", "DFF @dc @clk -1 -1"),
    ("y", "DFF @dy @clk -1 -1"), ("r", "DFF @dr @clk -1 @rst"), ("s", "DFF @ds @clk @rst -1"),
    ("p", "DFF @dp @pclk -1 -1"), ("z", "DFF @dz @clk -1 -1"),
    ("one", "C1"), ("zero", "C0"),
    ("na", "NOT @a"), ("ab", "AND @a @b"), ("nac", "AND @na @c"), ("bc", "AND @b @c"),
    ("or3", "OR @ab @nac @bc"), ("dy", "BUF @or3"),
    ("x1", "XOR @a @din"), ("x2", "XNOR @b @c"), ("n1", "NAND @x1 @x2"), ("n2", "NOR @x1 @c"),
    ("m1", "MUX @a @n1 @n2"), ("da", "BUF @m1"),
    ("t1", "AND @tm @b"), ("db", "BUF @t1"), ("dc", "BUF @y"),
    ("dr", "OR @a @b"), ("ds", "AND @a @c"), ("dp", "XOR @p @a"),
    ("k1", "AND @one @c"), ("k2", "OR @zero @k1"), ("dz", "BUF @k2"),
    ("unused", "NOT @b"), ("po1", "BUF @z"),
]
BASIC_RECORDS = [
    "constrain scan_en 0", "constrain test_mode 1", "constrain core_rst_n 1",
    "shift scan_en 1", "shift test_mode 1", "shift core_rst_n 1",
    "clock core_clk", "clock pclk", "tied test_mode 1",
    "setup test_mode=1 scan_en=0 core_rst_n=0 pulse core_clk pclk",
    "setup test_mode=1 scan_en=0 core_rst_n=1", "po @po1 out0",
]
BASIC_SCAN = ["a", "b", "c", "y", "r", "s", "p", "z"]
BASIC_CLASSES = {
    ("bc", 0): "RE", ("tm", 1): "TI", ("one", 1): "TI", ("zero", 0): "TI",
    ("se", 0): "UU", ("se", 1): "UU", ("unused", 0): "UU", ("unused", 1): "UU",
    ("r", 0): "UU", ("r", 1): "UU", ("s", 0): "UU", ("s", 1): "UU",
    ("rst", 1): "BL",
}
BASIC_PO_FAULTS = [("po1", 0), ("po1", 1)]

# A clock gate (AND of the clock with a low-transparent latch of ENA|SE), an alignment
# latch, a macro written, read and observed in three pulses, and a tck domain flop
SEQUENCE = [
    ("clk", "PI core_clk"), ("se", "PI scan_en"), ("din", "PI din"), ("tck", "PI tck"),
    ("zero", "C0"), ("one", "C1"),
    ("e", "DFF @de @clk -1 -1"), ("de", "BUF @e"),
    ("en", "OR @e @se"), ("lat", "LATCH @en @clk 0"), ("gclk", "AND @clk @lat"),
    ("g", "DFF @dg @gclk -1 -1"), ("dg", "NOT @g"),
    ("w", "DFF @dw @clk -1 -1"), ("dw", "NOT @w"),
    ("al", "LATCH @w @clk 1"), ("o", "DFF @do @clk -1 -1"), ("do", "XOR @al @din"),
    ("ce", "DFF @dce @clk -1 -1"), ("dce", "BUF @ce"),
    ("we", "DFF @dwe @clk -1 -1"), ("dwe", "NOT @we"),
    ("ad", "DFF @dad @clk -1 -1"), ("dad", "BUF @ad"),
    ("wd", "DFF @dwd @clk -1 -1"), ("dwd", "BUF @wd"),
    ("ram0", "RAMOUT 0 0"), ("ram1", "RAMOUT 0 1"),
    ("q0", "DFF @dq0 @clk -1 -1"), ("dq0", "BUF @ram0"),
    ("q1", "DFF @dq1 @clk -1 -1"), ("dq1", "AND @ram1 @din"),
    ("t", "DFF @dt @tck -1 -1"), ("dt", "NOT @t"),
    ("tobs", "DFF @dtobs @clk -1 -1"), ("dtobs", "XOR @t @w"),
]
SEQUENCE_RECORDS = [
    "constrain scan_en 0", "constrain tck 0", "shift scan_en 1", "shift tck 0", "clock core_clk",
    "setup scan_en=0 tck=0",
    "macro 0 ram clk @clk ce @ce we @we addr @ad " + " ".join(["@zero"] * 7) + " wd @wd " + " ".join(["@one"] * 31),
]
SEQUENCE_SCAN = ["e", "g", "w", "o", "ce", "we", "ad", "wd", "q0", "q1", "tobs"]
SEQUENCE_CHAIN = {("de", 0), ("de", 1)}
SEQUENCE_TCK = {"t", "dt"}
SEQUENCE_CLASSES = {
    ("se", 0): "BL", ("se", 1): "DT", ("tck", 0): "BL", ("tck", 1): "BL",
    ("zero", 0): "TI", ("zero", 1): "MS", ("one", 0): "DT", ("one", 1): "TI",
    ("de", 0): "DC", ("de", 1): "DC", ("o", 0): "UU", ("q0", 1): "UU", ("tobs", 0): "UU",
    ("ram1", 1): "MS", ("t", 0): "TK", ("dt", 1): "TK", ("dtobs", 0): "BL",
    ("gclk", 0): "DT", ("gclk", 1): "DT", ("lat", 0): "DT", ("al", 0): "DT", ("al", 1): "DT",
    ("wd", 0): "DT", ("dwd", 1): "DT", ("ram0", 0): "DT", ("ram0", 1): "DT", ("dq0", 0): "DT",
}
SEQUENCE_TEMPLATES = "template macro_write_read macro core_clk 3 128\nset 4 1\nset 5 1\nend\n"

# Unloads worked out by hand: the clock gate off, and the macro written, read and observed
SEQUENCE_PATTERNS = """cells 11
pis 1 din
pos 0
pattern 0 single core_clk 1
load 01110110110
pi 0
unload 01010010X0X
po
pattern 1 macro core_clk 3
load 01011100011
pi 1
unload 0111100001X
po
"""

# An AO32 cell whose A2 and A3 pins share a net: either pin stuck at 1 leaves the cell's function unchanged
TIED = [
    ("clk", "PI core_clk"), ("se", "PI scan_en"),
    ("a", "DFF @da @clk -1 -1"), ("n", "DFF @dn @clk -1 -1"), ("b", "DFF @db @clk -1 -1"),
    ("c", "DFF @dc @clk -1 -1"), ("y", "DFF @dy @clk -1 -1"),
    ("da", "BUF @y"), ("dn", "BUF @a"), ("db", "BUF @n"), ("dc", "BUF @b"),
    ("a1", "BUF @a"), ("a2", "BUF @n"), ("a3", "BUF @n"), ("b1", "BUF @b"), ("b2", "BUF @c"),
    ("t1", "AND @a1 @a2 @a3"), ("t2", "AND @b1 @b2"), ("ao", "OR @t1 @t2"), ("dy", "BUF @ao"),
]
TIED_RECORDS = ["constrain scan_en 0", "shift scan_en 1", "clock core_clk", "setup scan_en=0"]
TIED_SCAN = ["a", "n", "b", "c", "y"]
TIED_PINS = {"a1": "u_ao/A1", "a2": "u_ao/A2", "a3": "u_ao/A3", "b1": "u_ao/B1", "b2": "u_ao/B2", "ao": "u_ao/Y",
             "t1": "u_ao/t1", "t2": "u_ao/t2"}
TIED_CLASSES = {("a2", 1): "RE", ("a3", 1): "RE", ("se", 0): "UU", ("se", 1): "UU"}

# A synchronous reset gate in front of a flop: its pin stuck at 1 (reset inactive) is seen only when the
# reset is asserted, which the capture constraints forbid
RESET = [
    ("clk", "PI core_clk"), ("se", "PI scan_en"), ("rst", "PI core_rst_n"),
    ("a", "DFF @da @clk -1 -1"), ("q", "DFF @dq @clk -1 -1"),
    ("da", "NOT @a"), ("rn", "BUF @rst"), ("dq", "AND @a @rn"), ("out", "BUF @q"),
]
RESET_RECORDS = [
    "constrain scan_en 0", "constrain core_rst_n 1", "shift scan_en 1", "shift core_rst_n 1", "clock core_clk",
    "setup scan_en=0 core_rst_n=0 pulse core_clk", "setup scan_en=0 core_rst_n=1", "po @out q_out",
]
RESET_SCAN = ["a", "q"]
RESET_TEMPLATES = "template reset reset - 0 64\nstep core_rst_n=0\nstep core_rst_n=0 pulse core_clk\nend\n"

# A clock gate with the scan enable on its SE pin in front of a high-transparent latch that a flop reads.
# The shift opens the gate, so the latch holds the flop w's loaded value; only --shift-latches 1 keeps that
# value, and a fault that changes the gate's enable latch in the shift must leave the faulty latch unknown.
SHIFT = [
    ("clk", "PI core_clk"), ("se", "PI scan_en"), ("din", "PI din"),
    ("w", "DFF @dw @clk -1 -1"), ("dw", "BUF @w"), ("e", "DFF @de @clk -1 -1"), ("de", "BUF @e"),
    ("sep", "BUF @se"), ("en", "OR @e @sep"), ("lat", "LATCH @en @clk 0"), ("gclk", "AND @clk @lat"),
    ("al", "LATCH @w @gclk 1"), ("rd", "BUF @al"), ("o", "DFF @do @clk -1 -1"), ("do", "XOR @rd @din"),
]
SHIFT_RECORDS = ["constrain scan_en 0", "shift scan_en 1", "clock core_clk", "setup scan_en=0"]
SHIFT_SCAN = ["w", "e", "o"]
SHIFT_OFF = {("rd", 0): "BL", ("rd", 1): "BL", ("al", 0): "BL", ("al", 1): "BL"}
SHIFT_ON = {("rd", 0): "DT", ("rd", 1): "DT", ("al", 0): "DT", ("al", 1): "DT"}
SHIFT_NEVER_DT = [("sep", 0), ("en", 0)]

# A latch gate enabled by test_mode: the shift opens it as the captures do. The buffer of test_mode stuck
# at 0 closes the gate in the shift too, so the latch keeps a stale word; a second pulse that sees the latch
# miss its write must not count as a detection.
SHIFT_TM = [
    ("clk", "PI core_clk"), ("se", "PI scan_en"), ("tm", "PI test_mode"), ("din", "PI din"),
    ("w", "DFF @dw @clk -1 -1"), ("dw", "NOT @w"),
    ("tmb", "BUF @tm"), ("lat", "LATCH @tmb @clk 0"), ("gclk", "AND @clk @lat"),
    ("al", "LATCH @w @gclk 1"), ("rd", "BUF @al"), ("o", "DFF @do @clk -1 -1"), ("do", "XOR @rd @din"),
]
SHIFT_TM_RECORDS = ["constrain scan_en 0", "constrain test_mode 1", "shift scan_en 1", "shift test_mode 1",
                    "clock core_clk", "setup scan_en=0 test_mode=1"]
SHIFT_TM_SCAN = ["w", "o"]
SHIFT_TM_TEMPLATES = "template multi_core_clk multi core_clk 2 64\nend\n"

# Two latches behind a clock gate that the setup clears (their data is ANDed with the reset, low in the
# setup). The shift opens the gate, so the latches are clocked in the shift and their setup value is gone
# after the load. The gate's net stuck at 0 keeps both closed in the setup too, so their words are unknown in
# the faulty device and the fault must not be DT. One latch's own gate pin stuck at 0 holds that latch at one
# unknown value, which the patterns detect if they read it as 0 and as 1.
SETUP = [
    ("clk", "PI core_clk"), ("se", "PI scan_en"), ("rst", "PI core_rst_n"), ("din", "PI din"),
    ("w", "DFF @dw @clk -1 -1"), ("dw", "NOT @w"), ("v", "DFF @dv @clk -1 -1"), ("dv", "NOT @v"),
    ("en", "OR @se @nrst"), ("nrst", "NOT @rst"), ("lat", "LATCH @en @clk 0"), ("gclk", "AND @clk @lat"),
    ("alg", "BUF @gclk"), ("p1", "BUF @alg"), ("p2", "BUF @alg"),
    ("wd", "AND @w @rst"), ("al", "LATCH @wd @p1 1"), ("rd", "BUF @al"),
    ("o", "DFF @do @clk -1 -1"), ("do", "XOR @rd @din"),
    ("vd", "AND @v @rst"), ("al2", "LATCH @vd @p2 1"), ("rd2", "BUF @al2"),
    ("o2", "DFF @do2 @clk -1 -1"), ("do2", "XOR @rd2 @din"),
]
SETUP_RECORDS = ["constrain scan_en 0", "constrain core_rst_n 1", "shift scan_en 1", "shift core_rst_n 1",
                 "clock core_clk", "setup scan_en=0 core_rst_n=0 pulse core_clk", "setup scan_en=0 core_rst_n=1"]
SETUP_SCAN = ["w", "v", "o", "o2"]

# Two latches on one clock buffer that always take 0: the buffer stuck at 0 holds both shut, and only a
# latch holding 1 differs from the good device, so --shut-groups 1 must not credit it.
ONESIDE = [
    ("clk", "PI core_clk"), ("se", "PI scan_en"), ("zero", "C0"), ("x", "DFF @dx @clk -1 -1"), ("dx", "NOT @x"),
    ("g1", "BUF @clk"), ("l1", "LATCH @zero @g1 1"), ("l2", "LATCH @zero @g1 1"),
    ("r1", "BUF @l1"), ("r2", "BUF @l2"), ("o1", "DFF @d1 @clk -1 -1"), ("d1", "XOR @r1 @x"),
    ("o2", "DFF @d2 @clk -1 -1"), ("d2", "XOR @r2 @x"),
]
ONESIDE_RECORDS = ["constrain scan_en 0", "shift scan_en 1", "clock core_clk", "setup scan_en=0"]
ONESIDE_SCAN = ["x", "o1", "o2"]

LOOP = [("i", "PI core_clk"), ("a", "AND @i @b"), ("b", "NOT @a")]


def write_circuit(path, name, nodes, records, scan, chain=(), tck=(), pins=None):
    ids = {key: index for index, (key, _) in enumerate(nodes)}

    def resolve(text):
        return " ".join(str(ids[word[1:]]) if word.startswith("@") else word for word in text.split())

    lines = [f"# generated by atpg/engine/tests/run_tests.py", f"circuit {name} {len(nodes)}"]
    lines += [f"n {ids[key]} {resolve(body)}" for key, body in nodes]
    lines += [resolve(record) for record in records]
    lines += [f"scan {index} 0 {index + 1} {ids[key]} 0 core_clk {key}" for index, key in enumerate(scan)]
    for index, (key, _) in enumerate(nodes):
        region = "tck" if key in tck else "logic"
        pin = (pins or {}).get(key, f"u_{key}/Y")
        lines.append(f"site {index} {index} 0 {region} test {pin}")
    for index, (key, _) in enumerate(nodes):
        for value in (0, 1):
            flag = " chain" if (key, value) in chain else ""
            lines.append(f"fault {2 * index + value} {index} {value} {2 * index + value}{flag}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return ids


def read_classes(path, cells=False):
    classes = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("#"):
                words = line.split()
                classes[int(words[0])] = (words[5], int(words[7]) if len(words) > 7 else None) if cells else words[5]
    return classes


def read_summary(path):
    with open(path) as handle:
        return json.load(handle)


class Runner:
    def __init__(self, engine, work):
        self.engine = engine
        self.work = work
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
            print(f"PASS {name}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}", flush=True)

    def run(self, *args):
        return subprocess.run([self.engine, *args], capture_output=True, text=True)

    def generate(self, circuit, out, *extra):
        result = self.run("generate", "--circuit", circuit, "--out", out, "--seed", "7", *extra)
        return result.returncode, os.path.join(out, "faults.txt")

    def expect_classes(self, name, faults, ids, expected, default="DT"):
        classes = read_classes(faults)
        wrong = []
        for key, index in ids.items():
            for value in (0, 1):
                want = expected.get((key, value), default)
                if want is None:
                    continue
                got = classes.get(2 * index + value)
                if got != want:
                    wrong.append(f"{key} sa{value} is {got}, expected {want}")
        self.check(name, not wrong, "; ".join(wrong[:6]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--engine", help="engine binary; built into a temporary folder when omitted")
    args = parser.parse_args()
    work = tempfile.mkdtemp(prefix="atpg_tests_")
    engine = args.engine
    if not engine:
        engine = os.path.join(work, "atpg")
        sources = sorted(os.path.join(SOURCES, name) for name in os.listdir(SOURCES) if name.endswith(".cpp"))
        print(f"building {engine}", flush=True)
        subprocess.run(["g++", "-O2", "-std=c++17", "-pthread", "-o", engine, *sources], check=True)
    runner = Runner(engine, work)

    # Combinational circuit
    basic = os.path.join(work, "basic.txt")
    ids = write_circuit(basic, "basic", BASIC, BASIC_RECORDS, BASIC_SCAN)
    status, faults = runner.generate(basic, os.path.join(work, "basic"), "--threads", "2")
    runner.check("basic generate exits 0", status == 0)
    runner.expect_classes("basic classes with random patterns", faults, ids, BASIC_CLASSES)
    status, faults = runner.generate(basic, os.path.join(work, "basic_search"), "--threads", "1", "--random-limit", "0")
    runner.expect_classes("basic classes from the search alone", faults, ids, BASIC_CLASSES)

    # Primary output observation: the po is cell index S + 0
    detections = read_classes(faults, cells=True)
    seen = [detections[2 * ids[key] + value] for key, value in BASIC_PO_FAULTS]
    runner.check("po faults are detected at the po's cell index", all(item == ("DT", len(BASIC_SCAN)) for item in seen),
                 str(seen))
    basic_patterns = os.path.join(work, "basic_search", "patterns.txt")
    with open(basic_patterns) as handle:
        text = handle.read()
    po_lines = [line for line in text.splitlines() if line.startswith("po ")]
    runner.check("pattern file has the pos header and one po line per pattern",
                 "\npos 1 out0\n" in text and len(po_lines) == text.count("\npattern ") and
                 all(len(line) == 4 for line in po_lines))
    result = runner.run("faultsim", "--circuit", basic, "--patterns", basic_patterns, "--out",
                        os.path.join(work, "basic_graded"), "--threads", "1")
    runner.check("faultsim accepts the generated po values", result.returncode == 0, result.stdout[-300:])
    flipped = "\n".join(line[:3] + ("1" if line[3] == "0" else "0") if line.startswith("po ") and line[3] != "X" else line
                         for line in text.splitlines()) + "\n"
    spoiled_po = os.path.join(work, "basic_spoiled_po.txt")
    with open(spoiled_po, "w") as handle:
        handle.write(flipped)
    result = runner.run("faultsim", "--circuit", basic, "--patterns", spoiled_po, "--out",
                        os.path.join(work, "basic_spoiled_po"), "--threads", "1")
    runner.check("a wrong po value makes faultsim fail", result.returncode == 1 and "po values" in result.stdout,
                 result.stdout[-300:])

    # Local redundancy of two pins on one net
    tied = os.path.join(work, "tied.txt")
    ids = write_circuit(tied, "tied", TIED, TIED_RECORDS, TIED_SCAN, pins=TIED_PINS)
    out = os.path.join(work, "tied")
    status, faults = runner.generate(tied, out, "--threads", "1")
    runner.expect_classes("tied pins stuck at 1 are RE, the rest DT", faults, ids, TIED_CLASSES)
    search = read_summary(os.path.join(out, "summary.json"))["search"]
    runner.check("local redundancy proves exactly the two tied pin faults", search["local_redundant"] == 2, str(search))

    # Sequential circuit with latches and a macro
    sequence = os.path.join(work, "sequence.txt")
    ids = write_circuit(sequence, "sequence", SEQUENCE, SEQUENCE_RECORDS, SEQUENCE_SCAN, SEQUENCE_CHAIN, SEQUENCE_TCK)
    templates = os.path.join(work, "templates.txt")
    with open(templates, "w") as handle:
        handle.write(SEQUENCE_TEMPLATES)
    outputs = []
    for threads in ("1", "4"):
        out = os.path.join(work, f"sequence_{threads}")
        status, faults = runner.generate(sequence, out, "--threads", threads, "--templates", templates)
        outputs.append(out)
    runner.check("sequence generate exits 0", status == 0)
    runner.expect_classes("sequence classes with templates", faults, ids, SEQUENCE_CLASSES, default=None)
    same = all(open(os.path.join(outputs[0], name)).read() == open(os.path.join(outputs[1], name)).read()
               for name in ("faults.txt", "patterns.txt"))
    runner.check("sequence results equal for 1 and 4 threads", same)
    status, faults = runner.generate(sequence, os.path.join(work, "sequence_plain"), "--threads", "2")
    without = dict(SEQUENCE_CLASSES)
    without.update({("one", 0): "MS", ("ram0", 0): "MS", ("ram0", 1): "MS", ("dq0", 0): "MS"})
    runner.expect_classes("sequence macro faults are MS without templates", faults, ids, without, default=None)

    # Grading agrees with generation
    graded = os.path.join(work, "sequence_graded")
    result = runner.run("faultsim", "--circuit", sequence, "--patterns", os.path.join(outputs[0], "patterns.txt"),
                        "--out", graded, "--threads", "2")
    runner.check("faultsim accepts the generated unloads", result.returncode == 0, result.stdout[-300:])
    generated = read_classes(os.path.join(outputs[0], "faults.txt"))
    regraded = read_classes(os.path.join(graded, "faults.txt"))
    runner.check("faultsim finds the same DT faults",
                 all((generated[k] == "DT") == (regraded[k] == "DT") for k in generated))

    # Reset pattern: only a reset step sees the reset gate stuck inactive
    reset = os.path.join(work, "reset.txt")
    ids = write_circuit(reset, "reset", RESET, RESET_RECORDS, RESET_SCAN)
    status, faults = runner.generate(reset, os.path.join(work, "reset_plain"), "--threads", "1")
    runner.check("reset gate stuck inactive is BL without a reset pattern", read_classes(faults)[2 * ids["rn"] + 1] == "BL")
    reset_templates = os.path.join(work, "reset_templates.txt")
    with open(reset_templates, "w") as handle:
        handle.write(RESET_TEMPLATES)
    reset_outputs = []
    for threads in ("1", "3"):
        out = os.path.join(work, f"reset_{threads}")
        status, faults = runner.generate(reset, out, "--threads", threads, "--templates", reset_templates)
        reset_outputs.append(out)
    runner.check("reset generate exits 0", status == 0)
    classes = read_classes(faults)
    runner.check("reset gate stuck inactive is DT with a reset pattern", classes[2 * ids["rn"] + 1] == "DT",
                 classes[2 * ids["rn"] + 1])
    summary = read_summary(os.path.join(reset_outputs[0], "summary.json"))
    runner.check("summary counts the reset pattern", summary["patterns"]["by_kind"]["reset"] >= 1,
                 str(summary["patterns"]))
    with open(os.path.join(reset_outputs[0], "patterns.txt")) as handle:
        text = handle.read()
    runner.check("reset pattern is written with its steps and no po strobe",
                 " reset - 0\nload " in text and "\nstep core_rst_n=0\nstep core_rst_n=0 pulse core_clk\nunload " in text and
                 "\npo X\n" in text)
    same = all(open(os.path.join(reset_outputs[0], name)).read() == open(os.path.join(reset_outputs[1], name)).read()
               for name in ("faults.txt", "patterns.txt"))
    runner.check("reset results equal for 1 and 3 threads", same)
    graded = os.path.join(work, "reset_graded")
    result = runner.run("faultsim", "--circuit", reset, "--patterns", os.path.join(reset_outputs[0], "patterns.txt"),
                        "--out", graded, "--threads", "1")
    regraded = read_classes(os.path.join(graded, "faults.txt"))
    runner.check("faultsim reads the reset pattern back and detects the reset gate fault",
                 result.returncode == 0 and regraded[2 * ids["rn"] + 1] == "DT", result.stdout[-300:])

    # Latches that the shift values fix
    shift = os.path.join(work, "shift.txt")
    ids = write_circuit(shift, "shift", SHIFT, SHIFT_RECORDS, SHIFT_SCAN)
    status, faults = runner.generate(shift, os.path.join(work, "shift_off"), "--threads", "1", "--shift-latches", "0")
    runner.expect_classes("with --shift-latches 0 the latch behind the gate is unknown after the load", faults, ids,
                          SHIFT_OFF, default=None)
    shift_outputs = []
    for threads in ("1", "2"):
        out = os.path.join(work, f"shift_on_{threads}")
        status, faults = runner.generate(shift, out, "--threads", threads)
        shift_outputs.append(out)
    runner.check("shift-latches generate exits 0", status == 0)
    runner.expect_classes("by default (--shift-latches 1) the latch holds the loaded word", faults, ids, SHIFT_ON,
                          default=None)
    classes = read_classes(faults)
    wrong = [f"{key} sa{value}" for key, value in SHIFT_NEVER_DT if classes.get(2 * ids[key] + value) == "DT"]
    runner.check("a fault that changes the gate's enable in the shift is never DT", not wrong, ", ".join(wrong))
    same = all(open(os.path.join(shift_outputs[0], name)).read() == open(os.path.join(shift_outputs[1], name)).read()
               for name in ("faults.txt", "patterns.txt"))
    runner.check("shift-latches results equal for 1 and 2 threads", same)
    summary = read_summary(os.path.join(shift_outputs[0], "summary.json"))
    runner.check("summary records --shift-latches 1", summary.get("shift_latches") == 1)
    shift_patterns = os.path.join(shift_outputs[0], "patterns.txt")
    result = runner.run("faultsim", "--circuit", shift, "--patterns", shift_patterns, "--out",
                        os.path.join(work, "shift_graded"), "--threads", "1")
    runner.check("faultsim accepts the patterns", result.returncode == 0, result.stdout[-300:])
    result = runner.run("faultsim", "--circuit", shift, "--patterns", shift_patterns, "--out",
                        os.path.join(work, "shift_graded_off"), "--threads", "1", "--shift-latches", "0")
    runner.check("faultsim with --shift-latches 0 rejects their unloads", result.returncode == 1, result.stdout[-300:])

    shift_tm = os.path.join(work, "shift_tm.txt")
    ids = write_circuit(shift_tm, "shift_tm", SHIFT_TM, SHIFT_TM_RECORDS, SHIFT_TM_SCAN)
    shift_tm_templates = os.path.join(work, "shift_tm_templates.txt")
    with open(shift_tm_templates, "w") as handle:
        handle.write(SHIFT_TM_TEMPLATES)
    status, faults = runner.generate(shift_tm, os.path.join(work, "shift_tm"), "--threads", "1",
                                     "--templates", shift_tm_templates)
    classes = read_classes(faults)
    runner.check("a gate enable stuck closed in the shift leaves the latch unknown, not DT",
                 status == 0 and classes.get(2 * ids["tmb"]) != "DT" and classes.get(2 * ids["rd"]) == "DT",
                 f"tmb sa0 {classes.get(2 * ids['tmb'])}, rd sa0 {classes.get(2 * ids['rd'])}")

    setup = os.path.join(work, "setup.txt")
    ids = write_circuit(setup, "setup", SETUP, SETUP_RECORDS, SETUP_SCAN)
    for option in ("1", "0"):
        status, faults = runner.generate(setup, os.path.join(work, f"setup_{option}"), "--threads", "1",
                                         "--shift-latches", option, "--templates", shift_tm_templates)
        classes = read_classes(faults)
        runner.check(f"two gated latches' gate net stuck closed is not DT on the setup's word (--shift-latches {option})",
                     status == 0 and classes.get(2 * ids["alg"]) != "DT", f"alg sa0 {classes.get(2 * ids['alg'])}")
        if option == "1":
            summary = read_summary(os.path.join(work, "setup_1", "summary.json"))
            runner.check("one latch's gate pin stuck closed is DT, read as 0 and as 1",
                         classes.get(2 * ids["p1"]) == "DT" and classes.get(2 * ids["p2"]) == "DT" and
                         summary.get("shut_latch_faults_detected") == 2,
                         f"p1 sa0 {classes.get(2 * ids['p1'])}, p2 sa0 {classes.get(2 * ids['p2'])}, "
                         f"{summary.get('shut_latch_faults_detected')}")

    status, faults = runner.generate(setup, os.path.join(work, "setup_groups"), "--threads", "1",
                                     "--templates", shift_tm_templates, "--shut-groups", "1")
    classes = read_classes(faults)
    summary = read_summary(os.path.join(work, "setup_groups", "summary.json"))
    runner.check("with --shut-groups 1 the gate net that holds two latches shut is DT, read as 0 and as 1",
                 status == 0 and classes.get(2 * ids["alg"]) == "DT" and summary.get("shut_group_faults_detected", 0) >= 1,
                 f"alg sa0 {classes.get(2 * ids['alg'])}, {summary.get('shut_group_faults_detected')}")
    oneside = os.path.join(work, "oneside.txt")
    ids = write_circuit(oneside, "oneside", ONESIDE, ONESIDE_RECORDS, ONESIDE_SCAN)
    status, faults = runner.generate(oneside, os.path.join(work, "oneside"), "--threads", "1", "--shut-groups", "1")
    classes = read_classes(faults)
    runner.check("--shut-groups 1 does not credit latches held shut that only a 1 would show",
                 status == 0 and classes.get(2 * ids["g1"]) != "DT" and classes.get(2 * ids["r1"] + 1) == "DT",
                 f"g1 sa0 {classes.get(2 * ids['g1'])}, r1 sa1 {classes.get(2 * ids['r1'] + 1)}")

    # Hand-worked unloads, then one of them spoiled
    patterns = os.path.join(work, "hand_patterns.txt")
    with open(patterns, "w") as handle:
        handle.write(SEQUENCE_PATTERNS)
    result = runner.run("faultsim", "--circuit", sequence, "--patterns", patterns, "--out", os.path.join(work, "hand"),
                        "--threads", "1")
    runner.check("hand-worked unloads match the simulation", result.returncode == 0, result.stdout[-300:])
    with open(patterns, "w") as handle:
        handle.write(SEQUENCE_PATTERNS.replace("unload 0111100001X", "unload 0111100000X"))
    result = runner.run("faultsim", "--circuit", sequence, "--patterns", patterns, "--out", os.path.join(work, "spoiled"),
                        "--threads", "1")
    runner.check("a wrong unload makes faultsim fail", result.returncode == 1)

    # Loop and format errors
    loop = os.path.join(work, "loop.txt")
    write_circuit(loop, "loop", LOOP, [], [])
    result = runner.run("generate", "--circuit", loop, "--out", os.path.join(work, "loop"), "--threads", "1")
    runner.check("a combinational loop is an error", result.returncode == 1 and "loop" in result.stderr, result.stderr)
    with open(loop, "a") as handle:
        handle.write("bogus record\n")
    result = runner.run("generate", "--circuit", loop, "--out", os.path.join(work, "bogus"), "--threads", "1")
    runner.check("an unknown record is an error", result.returncode == 1 and "unknown record" in result.stderr)

    print(f"{runner.passed} passed, {runner.failed} failed")
    return 1 if runner.failed else 0


if __name__ == "__main__":
    sys.exit(main())
