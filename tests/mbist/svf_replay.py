"""SVF player for the MBIST bench."""

import math
import re
from collections import deque

# TAP controller: next state for TMS 0 and TMS 1
NEXT = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")
SHIFT = ("DRSHIFT", "IRSHIFT")


class SvfError(Exception):
    pass


def tms_path(start, end):
    """Return the shortest TMS sequence from one state to another."""
    if start == end:
        return []
    if end == "RESET":
        return [1] * 5
    paths = {start: []}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        if state == end:
            return paths[state]
        for tms in (0, 1):
            following = NEXT[state][tms]
            if following not in paths:
                paths[following] = paths[state] + [tms]
                queue.append(following)
    raise SvfError(f"no path from {start} to {end}")


def statements(text):
    """Yield each statement with the line it starts on, without comments."""
    pending = ""
    start_line = None
    for number, line in enumerate(text.splitlines(), 1):
        line = re.split(r"!|//", line, maxsplit=1)[0]
        while line:
            if start_line is None and line.strip():
                start_line = number
            head, separator, line = line.partition(";")
            pending += " " + head
            if separator:
                yield start_line, pending.strip()
                pending = ""
                start_line = None
    if pending.strip():
        raise SvfError(f"line {start_line}: statement without a closing semicolon")


def tokens(statement):
    return [re.sub(r"\s", "", token) for token in re.findall(r"\([^)]*\)|[^\s()]+", statement)]


class Player:
    """Turn SVF statements into one vector a tck cycle.

    Each vector holds trst_n, TMS, TDI, the expected TDO (None when not
    compared), the state of the TAP in that cycle and the statement's index.
    """

    def __init__(self, tck_mhz, reset_instruction=None):
        self.tck_mhz = tck_mhz
        self.reset_instruction = reset_instruction
        self.vectors = []
        self.commands = []
        self.state = None
        self.trst_n = 1
        self.instruction = None
        self.end_ir = "IDLE"
        self.end_dr = "IDLE"
        self.run_state = "IDLE"
        self.run_end = "IDLE"
        self.last = {"SIR": {}, "SDR": {}}

    def clock(self, tms, tdi=0, expect=None):
        if self.state is None:
            raise SvfError("the TAP state is unknown, start with TRST or STATE RESET")
        self.vectors.append((self.trst_n, tms, tdi, expect, self.state, len(self.commands) - 1))
        self.state = "RESET" if self.trst_n == 0 else NEXT[self.state][tms]

    def go(self, end):
        for tms in tms_path(self.state, end):
            self.clock(tms)

    def play(self, text):
        for line, statement in statements(text):
            words = tokens(statement)
            if not words:
                continue
            command = words[0].upper()
            self.commands.append({"line": line, "text": statement, "command": command})
            handler = getattr(self, "do_" + command.lower(), None)
            if handler is None:
                raise SvfError(f"line {line}: unsupported statement {command}")
            try:
                handler(words[1:], self.commands[-1])
            except (ValueError, IndexError, KeyError) as error:
                raise SvfError(f"line {line}: cannot read '{statement}' ({error})") from error
        return self.vectors, self.commands

    def do_frequency(self, words, record):
        if words:
            if len(words) != 2 or words[1].upper() != "HZ":
                raise SvfError(f"line {record['line']}: FREQUENCY needs a value in HZ")
            if self.tck_mhz * 1e6 > float(words[0]) * 1.000001:
                raise SvfError(f"line {record['line']}: tck of {self.tck_mhz} MHz is above the file's "
                               f"{words[0]} Hz")

    def header(self, words, record):
        if int(words[0]) != 0:
            raise SvfError(f"line {record['line']}: only other devices of length 0 are supported")

    do_hir = do_tir = do_hdr = do_tdr = header

    def do_endir(self, words, record):
        self.end_ir = stable(words[0], record)

    def do_enddr(self, words, record):
        self.end_dr = stable(words[0], record)

    def do_trst(self, words, record):
        mode = words[0].upper()
        if mode not in ("ON", "OFF", "Z", "ABSENT"):
            raise SvfError(f"line {record['line']}: TRST {mode}")
        self.trst_n = 0 if mode == "ON" else 1
        if mode == "ON":
            self.state = "RESET"
            self.instruction = self.reset_instruction

    def do_state(self, words, record):
        names = [word.upper() for word in words]
        for index, name in enumerate(names):
            if name not in NEXT:
                raise SvfError(f"line {record['line']}: unknown state {name}")
            if index == len(names) - 1 and name == "RESET":
                self.state = "RESET" if self.state is None else self.state
                for _ in range(5):
                    self.clock(1)
            elif index == len(names) - 1:
                self.go(stable(name, record))
            elif self.state is not None and name in NEXT[self.state]:
                self.clock(NEXT[self.state].index(name))
            else:
                raise SvfError(f"line {record['line']}: {name} is not one step from {self.state}")
        if self.state == "RESET":
            self.instruction = self.reset_instruction

    def do_runtest(self, words, record):
        words = [word.upper() for word in words]
        run_state = None
        if words and words[0] in NEXT:
            run_state = stable(words.pop(0), record)
        count = 0
        seconds = 0.0
        end_state = None
        while words:
            word = words.pop(0)
            if word == "ENDSTATE":
                end_state = stable(words.pop(0), record)
            elif word == "MAXIMUM":
                float(words.pop(0))
                if words.pop(0) != "SEC":
                    raise SvfError(f"line {record['line']}: MAXIMUM needs SEC")
            elif words and words[0] == "TCK":
                count = int(word)
                words.pop(0)
            elif words and words[0] == "SEC":
                seconds = float(word)
                words.pop(0)
            else:
                raise SvfError(f"line {record['line']}: cannot read RUNTEST at {word}")
        if run_state is not None:
            self.run_state = run_state
            self.run_end = run_state
        if end_state is not None:
            self.run_end = end_state
        cycles = max(count, math.ceil(round(seconds * self.tck_mhz * 1e6, 6)))
        self.go(self.run_state)
        stay = 1 if self.run_state == "RESET" else 0
        for _ in range(cycles):
            self.clock(stay)
        self.go(self.run_end)
        record["cycles"] = cycles

    def do_sir(self, words, record):
        self.scan("SIR", words, record)

    def do_sdr(self, words, record):
        self.scan("SDR", words, record)

    def scan(self, kind, words, record):
        length = int(words[0])
        if length < 1:
            raise SvfError(f"line {record['line']}: scan of length {length}")
        fields = {}
        rest = words[1:]
        while rest:
            name = rest.pop(0).upper()
            value = rest.pop(0)
            if name not in ("TDI", "TDO", "MASK", "SMASK") or not (value.startswith("(") and value.endswith(")")):
                raise SvfError(f"line {record['line']}: cannot read {name} {value}")
            fields[name] = int(value[1:-1], 16)
            if fields[name] >> length:
                raise SvfError(f"line {record['line']}: {name} is longer than {length} bits")
        previous = self.last[kind].get(length, {})
        tdi = fields.get("TDI", previous.get("TDI"))
        if tdi is None:
            raise SvfError(f"line {record['line']}: no TDI for a scan of {length} bits")
        mask = fields.get("MASK", previous.get("MASK", (1 << length) - 1))
        tdo = fields.get("TDO")
        self.last[kind][length] = {"TDI": tdi, "MASK": mask}

        capture, shift, end = ("IRCAPTURE", "IRSHIFT", self.end_ir) if kind == "SIR" else \
            ("DRCAPTURE", "DRSHIFT", self.end_dr)
        record.update(kind=kind, length=length, tdi=tdi, tdo=tdo, mask=mask, instruction=self.instruction)
        self.go(capture)
        record["capture"] = len(self.vectors)
        self.clock(0)
        if self.state != shift:
            raise SvfError(f"line {record['line']}: scan did not reach {shift}")
        record["first_shift"] = len(self.vectors)
        for bit in range(length):
            expect = None
            if tdo is not None and mask >> bit & 1:
                expect = tdo >> bit & 1
            self.clock(1 if bit == length - 1 else 0, tdi >> bit & 1, expect)

        # End in the pause state without an update, or pass Update on the way
        if end == ("IRPAUSE" if kind == "SIR" else "DRPAUSE"):
            self.go(end)
            return
        self.go("DRUPDATE" if kind == "SDR" else "IRUPDATE")
        record["update"] = len(self.vectors)
        if kind == "SIR":
            self.instruction = tdi
        self.go(end)


def stable(name, record):
    name = name.upper()
    if name not in STABLE:
        raise SvfError(f"line {record['line']}: {name} is not a stable state")
    return name


def play(text, tck_mhz, reset_instruction=None):
    """Return the vectors and statements of an SVF text."""
    return Player(tck_mhz, reset_instruction).play(text)
