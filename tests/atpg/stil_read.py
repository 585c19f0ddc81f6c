#!/usr/bin/env python3
# STIL reader of the scan pattern benches

import argparse
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<ann>Ann\s*\{\*.*?\*\})
  | (?P<string>"[^"\n]*")
  | (?P<expression>'[^']*')
  | (?P<word>[A-Za-z0-9_.#%]+)
  | (?P<mark>[{};:=!/+])
""", re.S | re.X)
TIME = re.compile(r"^'\s*(\d+(?:\.\d+)?)\s*ns\s*'$")
TOP_BLOCKS = ("Header", "Signals", "SignalGroups", "ScanStructures", "Timing", "PatternBurst", "PatternExec",
              "Procedures", "MacroDefs", "Pattern")
INPUT_EVENTS = {"D": 0, "U": 1}
OUTPUT_EVENTS = {"L": 0, "H": 1}


class StilError(Exception):
    pass


class Statement:
    """One statement: its label, its words up to ; or {, and its block if it has one."""

    __slots__ = ("label", "words", "body", "position")

    def __init__(self, label, words, body, position):
        self.label = label
        self.words = words
        self.body = body
        self.position = position

    @property
    def keyword(self):
        return self.words[0][1] if self.words else ""


def unquoted(token):
    kind, text, _ = token
    if kind == "string":
        return text[1:-1]
    if kind == "word" and re.match(r"^[A-Za-z_]\w*$", text):
        return text
    raise StilError(f"'{text}' is not a name")


class Parser:
    """Tokens and the statement tree of one STIL file."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = []
        position = 0
        length = len(self.text)
        append = self.tokens.append
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                break
            position = match.end()
            kind = match.lastgroup
            if kind != "space":
                append((kind, match.group(), match.start()))
        if position != length:
            raise StilError(f"{self.where(position)}: text not understood: {self.text[position:position + 30]!r}")
        self.index = 0

    def where(self, position):
        return f"{self.path}:{self.text.count(chr(10), 0, position) + 1}"

    def fail(self, statement_or_position, text):
        position = statement_or_position if isinstance(statement_or_position, int) else statement_or_position.position
        raise StilError(f"{self.where(position)}: {text}")

    def statements(self, depth=0):
        """Return the statements up to the closing brace of this level."""
        result = []
        tokens = self.tokens
        while self.index < len(tokens):
            kind, text, position = tokens[self.index]
            if kind == "mark" and text == "}":
                if depth == 0:
                    self.fail(position, "closing brace without a block")
                self.index += 1
                return result
            if kind == "ann":
                result.append(Statement(None, [tokens[self.index]], None, position))
                self.index += 1
                continue
            label = None
            if (kind == "string" and self.index + 1 < len(tokens) and tokens[self.index + 1][1] == ":"
                    and tokens[self.index + 1][0] == "mark"):
                label = text[1:-1]
                self.index += 2
            words = []
            start = self.index
            while self.index < len(tokens):
                token = tokens[self.index]
                if token[0] == "mark" and token[1] in ";{}":
                    break
                if token[0] == "ann":
                    self.fail(token[2], "annotation inside a statement")
                words.append(token)
                self.index += 1
            if self.index >= len(tokens):
                self.fail(tokens[start][2] if start < len(tokens) else position, "statement without an end")
            mark = tokens[self.index][1]
            if mark == "}":
                self.fail(tokens[self.index][2], "statement without ; before }")
            self.index += 1
            if not words:
                self.fail(position, "empty statement")
            if mark == ";":
                result.append(Statement(label, words, None, position))
            else:
                result.append(Statement(label, words, self.statements(depth + 1), position))
        if depth:
            self.fail(len(self.text), "file ends inside a block")
        return result


class Table:
    """A waveform table: each signal's waveform characters and what they do."""

    def __init__(self, name, period):
        self.name = name
        self.period = period
        self.shapes = {}

    def shape(self, signal, character):
        found = self.shapes.get((signal, character))
        if found is None:
            raise StilError(f"waveform table {self.name} has no waveform {character} for {signal}")
        return found


class Chain:
    __slots__ = ("name", "length", "scan_in", "scan_out", "inversion", "clocks", "cells")

    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.inversion = 0
        self.clocks = []
        self.cells = []


class Item:
    """A statement of the Pattern block as executed: its kind, procedure and the state before it."""

    __slots__ = ("kind", "name", "label", "parameters", "state", "table", "pattern", "statement")

    def __init__(self, kind, name, label, parameters, state, table, statement):
        self.kind = kind
        self.name = name
        self.label = label
        self.parameters = parameters
        self.state = state
        self.table = table
        self.pattern = None
        self.statement = statement


class Stil:
    """The parsed file: signals, groups, chains, timing, procedures and the executed Pattern block."""

    def __init__(self, path, progress=None):
        self.path = path
        self.progress = progress or (lambda text: None)
        parser = Parser(path)
        self.parser = parser
        tree = parser.statements()
        self.signals = []
        self.direction = {}
        self.signal_index = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.pattern_body = None
        self.burst_patterns = None
        self.exec_burst = None
        self.title = None
        self.annotations = []
        self.read_top(tree)
        self.inputs = [name for name in self.signals if self.direction[name] == "In"]
        self.outputs = [name for name in self.signals if self.direction[name] == "Out"]
        self.check_chains()
        self.items = []
        self.assignments = {}
        self.shift_checked = set()
        self.execute_pattern()
        self.number_patterns()

    def fail(self, statement, text):
        self.parser.fail(statement, text)

    # Read the blocks
    def read_top(self, tree):
        if not tree or [word[1] for word in tree[0].words] != ["STIL", "1.0"] or tree[0].body is not None:
            raise StilError(f"{self.path}: the file does not start with STIL 1.0;")
        seen = set()
        for statement in tree[1:]:
            keyword = statement.keyword
            if statement.words[0][0] == "ann":
                continue
            if keyword not in TOP_BLOCKS or statement.body is None:
                self.fail(statement, f"block {keyword} is not understood")
            if keyword in seen:
                self.fail(statement, f"a second {keyword} block is not supported")
            seen.add(keyword)
            names = statement.words[1:]
            if keyword in ("Pattern", "PatternBurst"):
                if len(names) != 1:
                    self.fail(statement, f"{keyword} needs one name")
            elif keyword != "Header" and names:
                self.fail(statement, f"a named {keyword} block is not supported")
            getattr(self, "read_" + keyword.lower())(statement)
        for keyword in ("Signals", "Timing", "Procedures", "Pattern", "PatternBurst", "PatternExec"):
            if keyword not in seen:
                raise StilError(f"{self.path}: no {keyword} block")
        if self.exec_burst != self.burst_name or self.burst_patterns != [self.pattern_name]:
            raise StilError(f"{self.path}: PatternExec and PatternBurst do not lead to Pattern {self.pattern_name}")

    def read_header(self, block):
        for statement in block.body:
            keyword = statement.keyword
            if statement.words[0][0] == "ann":
                self.annotations.append(statement.words[0][1])
            elif keyword in ("Title", "Date", "Source") and statement.body is None and len(statement.words) == 2:
                if keyword == "Title":
                    self.title = unquoted(statement.words[1])
            elif keyword == "History" and statement.body is not None:
                for inner in statement.body:
                    if inner.words[0][0] != "ann":
                        self.fail(inner, "History holds only annotations here")
                    self.annotations.append(inner.words[0][1])
            else:
                self.fail(statement, f"Header statement {keyword} is not understood")

    def read_signals(self, block):
        for statement in block.body:
            if statement.words[0][0] == "ann":
                continue
            words = statement.words
            if len(words) != 2 or words[1][1] not in ("In", "Out"):
                self.fail(statement, "a signal needs a name and In or Out")
            name = unquoted(words[0])
            if name in self.direction:
                self.fail(statement, f"signal {name} is declared twice")
            if statement.body is not None:
                for attribute in statement.body:
                    if [word[1] for word in attribute.words] not in (["ScanIn"], ["ScanOut"]) or attribute.body:
                        self.fail(attribute, f"signal attribute {attribute.keyword} is not understood")
            self.signal_index[name] = len(self.signals)
            self.signals.append(name)
            self.direction[name] = words[1][1]

    def members(self, statement, text):
        """Return the signals of a signal reference expression or of one name."""
        expression = text.strip()
        if expression.startswith("'"):
            expression = expression[1:-1]
        parts = [part.strip() for part in expression.split("+")]
        result = []
        for part in parts:
            if len(part) >= 2 and part[0] == '"' and part[-1] == '"':
                name = part[1:-1]
            elif re.match(r"^[A-Za-z_]\w*$", part):
                name = part
            else:
                self.fail(statement, f"signal reference '{part}' is not understood")
            if name in self.groups:
                result.extend(self.groups[name])
            elif name in self.direction:
                result.append(name)
            else:
                self.fail(statement, f"no signal or group {name}")
        return result

    def read_signalgroups(self, block):
        for statement in block.body:
            if statement.words[0][0] == "ann":
                continue
            words = statement.words
            if len(words) != 3 or words[1][1] != "=" or words[2][0] != "expression" or statement.body is not None:
                self.fail(statement, "a signal group needs the form NAME = 'expression';")
            name = unquoted(words[0])
            if name in self.groups or name in self.direction:
                self.fail(statement, f"group name {name} is taken")
            members = self.members(statement, words[2][1])
            if len(set(members)) != len(members):
                self.fail(statement, f"group {name} names a signal twice")
            self.groups[name] = members

    def read_scanstructures(self, block):
        for statement in block.body:
            if statement.words[0][0] == "ann":
                continue
            if statement.keyword != "ScanChain" or len(statement.words) != 2 or statement.body is None:
                self.fail(statement, f"ScanStructures statement {statement.keyword} is not understood")
            chain = Chain(unquoted(statement.words[1]))
            for entry in statement.body:
                keyword = entry.keyword
                words = entry.words[1:]
                if entry.words[0][0] == "ann":
                    continue
                if entry.body is not None:
                    self.fail(entry, f"{keyword} takes no block")
                if keyword == "ScanLength" and len(words) == 1 and words[0][1].isdigit():
                    chain.length = int(words[0][1])
                elif keyword in ("ScanIn", "ScanOut") and len(words) == 1:
                    name = unquoted(words[0])
                    if self.direction.get(name) != ("In" if keyword == "ScanIn" else "Out"):
                        self.fail(entry, f"{keyword} {name} is not an {'input' if keyword == 'ScanIn' else 'output'}")
                    setattr(chain, "scan_in" if keyword == "ScanIn" else "scan_out", name)
                elif keyword == "ScanInversion" and len(words) == 1 and words[0][1] in ("0", "1"):
                    chain.inversion = int(words[0][1])
                elif keyword == "ScanMasterClock" and words:
                    chain.clocks = [unquoted(word) for word in words]
                    if any(self.direction.get(clock) != "In" for clock in chain.clocks):
                        self.fail(entry, "a ScanMasterClock is not an input")
                elif keyword == "ScanCells":
                    # Keep each cell's inversion from the ScanIn
                    # A ! marks an inversion between the element before the
                    # cell and the cell itself, so the marks add up along the
                    # chain.
                    inverted = False
                    parity = 0
                    for word in words:
                        if word[0] == "mark" and word[1] == "!" and not inverted:
                            inverted = True
                        elif word[0] == "string":
                            parity ^= int(inverted)
                            chain.cells.append((word[1][1:-1], parity))
                            inverted = False
                        else:
                            self.fail(entry, f"'{word[1]}' in ScanCells is not understood")
                    if inverted:
                        self.fail(entry, "ScanCells ends with !")
                else:
                    self.fail(entry, f"ScanChain statement {keyword} is not understood")
            if None in (chain.length, chain.scan_in, chain.scan_out) or not chain.cells:
                self.fail(statement, f"chain {chain.name} lacks ScanLength, ScanIn, ScanOut or ScanCells")
            if len(chain.cells) != chain.length:
                self.fail(statement, f"chain {chain.name} lists {len(chain.cells)} cells for ScanLength "
                                     f"{chain.length}")
            self.chains.append(chain)

    def seconds(self, statement, token):
        if token[0] != "expression":
            self.fail(statement, f"time {token[1]} is not a quoted expression")
        match = TIME.match(token[1])
        if not match:
            self.fail(statement, f"time {token[1]} is not understood; only plain ns values are")
        return float(match.group(1))

    def read_timing(self, block):
        for statement in block.body:
            if statement.words[0][0] == "ann":
                continue
            if statement.keyword != "WaveformTable" or len(statement.words) != 2 or statement.body is None:
                self.fail(statement, f"Timing statement {statement.keyword} is not understood")
            name = unquoted(statement.words[1])
            period = None
            waveforms = None
            for entry in statement.body:
                if entry.words[0][0] == "ann":
                    continue
                if entry.keyword == "Period" and len(entry.words) == 2 and entry.body is None:
                    period = self.seconds(entry, entry.words[1])
                elif entry.keyword == "Waveforms" and len(entry.words) == 1 and entry.body is not None:
                    waveforms = entry.body
                else:
                    self.fail(entry, f"WaveformTable statement {entry.keyword} is not understood")
            if period is None or waveforms is None or period <= 0:
                self.fail(statement, f"waveform table {name} needs a Period and Waveforms")
            table = Table(name, period)
            for entry in waveforms:
                if entry.words[0][0] == "ann":
                    continue
                if len(entry.words) != 1 or entry.body is None:
                    self.fail(entry, "a waveform entry needs a signal reference and a block")
                signals = self.members(entry, entry.words[0][1] if entry.words[0][0] == "expression"
                                       else '"' + unquoted(entry.words[0]) + '"')
                for definition in entry.body:
                    self.read_waveform(table, signals, definition)
            self.tables[name] = table

    def read_waveform(self, table, signals, definition):
        """Read one 'characters { events }' definition into the table."""
        if len(definition.words) != 1 or definition.words[0][0] != "word" or definition.body is None:
            self.fail(definition, "a waveform needs its characters and a block of events")
        characters = definition.words[0][1]
        if not re.match(r"^[A-Za-z0-9]+$", characters):
            self.fail(definition, f"waveform characters {characters} are not understood")
        events = [[] for _ in characters]
        for event in definition.body:
            words = event.words
            if event.body is not None or len(words) < 2:
                self.fail(event, "an event needs a time and an event")
            moment = self.seconds(event, words[0])
            if not 0 <= moment < table.period:
                self.fail(event, f"event time {moment} ns is outside the period")
            codes = [word[1] for word in words[1:] if not (word[0] == "mark" and word[1] == "/")]
            if len(words) - 1 != 2 * len(codes) - 1 or any(word[0] != "word" for word in words[1::2]):
                self.fail(event, "events are not understood")
            if len(codes) == 1:
                codes = codes * len(characters)
            if len(codes) != len(characters):
                self.fail(event, f"{len(codes)} events for {len(characters)} waveform characters")
            for index, code in enumerate(codes):
                events[index].append((moment, code))
        for index, character in enumerate(characters):
            shape = self.classify(definition, table, events[index], signals)
            for signal in signals:
                if (signal, character) in table.shapes:
                    self.fail(definition, f"waveform {character} of {signal} is defined twice")
                table.shapes[(signal, character)] = shape

    def classify(self, statement, table, events, signals):
        """Return ('level', v), ('pulse', 0, rise, fall), ('strobe', v, time) or ('none',)."""
        directions = {self.direction[signal] for signal in signals}
        if len(directions) != 1:
            self.fail(statement, "a waveform entry mixes inputs and outputs")
        times = [moment for moment, _ in events]
        if times != sorted(times) or len(set(times)) != len(times):
            self.fail(statement, "event times do not rise")
        codes = [code for _, code in events]
        if directions == {"In"}:
            if any(code not in INPUT_EVENTS for code in codes) or not events or times[0] != 0:
                self.fail(statement, f"input events {codes} are not understood; D and U from 0 ns are")
            if len(events) == 1:
                return ("level", INPUT_EVENTS[codes[0]])
            if codes == ["D", "U", "D"]:
                return ("pulse", 0, times[1], times[2])
            self.fail(statement, f"input waveform {events} is not understood")
        if not events or times[0] != 0 or codes[0] != "X":
            self.fail(statement, f"output events {codes} are not understood; they start with X at 0 ns")
        if len(events) == 1:
            return ("none",)
        if len(events) == 2 and codes[1] in OUTPUT_EVENTS:
            return ("strobe", OUTPUT_EVENTS[codes[1]], times[1])
        self.fail(statement, f"output waveform {events} is not understood")

    def read_patternburst(self, block):
        self.burst_name = unquoted(block.words[1])
        for statement in block.body:
            if statement.words[0][0] == "ann":
                continue
            if statement.keyword != "PatList" or statement.body is None or len(statement.words) != 1:
                self.fail(statement, f"PatternBurst statement {statement.keyword} is not understood")
            names = []
            for entry in statement.body:
                if len(entry.words) != 1 or entry.body is not None:
                    self.fail(entry, "PatList entries are plain pattern names here")
                names.append(unquoted(entry.words[0]))
            self.burst_patterns = names

    def read_patternexec(self, block):
        for statement in block.body:
            if statement.words[0][0] == "ann":
                continue
            if statement.keyword != "PatternBurst" or len(statement.words) != 2 or statement.body is not None:
                self.fail(statement, f"PatternExec statement {statement.keyword} is not understood")
            self.exec_burst = unquoted(statement.words[1])

    def read_routines(self, block, store, kind):
        for statement in block.body:
            if statement.words[0][0] == "ann":
                continue
            if len(statement.words) != 1 or statement.body is None:
                self.fail(statement, f"a {kind} needs a name and a block")
            name = unquoted(statement.words[0])
            if name in store:
                self.fail(statement, f"{kind} {name} is defined twice")
            self.check_routine(statement.body, kind, inside_shift=False)
            store[name] = statement.body

    def check_routine(self, body, kind, inside_shift):
        for statement in body:
            keyword = statement.keyword
            if statement.words[0][0] == "ann":
                continue
            if keyword in ("V", "C") and statement.body is not None and len(statement.words) == 1:
                continue
            if keyword == "W" and statement.body is None and len(statement.words) == 2:
                continue
            if keyword == "Shift" and statement.body is not None and len(statement.words) == 1 and not inside_shift:
                self.check_routine(statement.body, kind, inside_shift=True)
                if not any(inner.keyword == "V" for inner in statement.body):
                    self.fail(statement, "Shift without a vector")
                continue
            self.fail(statement, f"{kind} statement {keyword} is not understood")

    def read_procedures(self, block):
        self.read_routines(block, self.procedures, "procedure")

    def read_macrodefs(self, block):
        self.read_routines(block, self.macros, "macro")

    def read_pattern(self, block):
        self.pattern_name = unquoted(block.words[1])
        self.pattern_body = block.body

    def check_chains(self):
        names = [chain.name for chain in self.chains]
        if len(set(names)) != len(names):
            raise StilError(f"{self.path}: a chain name repeats")
        for attribute in ("scan_in", "scan_out"):
            used = [getattr(chain, attribute) for chain in self.chains]
            if len(set(used)) != len(used):
                raise StilError(f"{self.path}: two chains share a {attribute}")
        cells = [cell for chain in self.chains for cell, _ in chain.cells]
        if len(set(cells)) != len(cells):
            raise StilError(f"{self.path}: a scan cell is in two places")

    # Execute the Pattern block
    def assignment(self, statement):
        """Return (members, characters) of one 'reference = data;' statement."""
        known = self.assignments.get(id(statement))
        if known is not None:
            return known
        words = statement.words
        if len(words) < 3 or words[1][1] != "=" or words[1][0] != "mark" or statement.body is not None:
            self.fail(statement, "an assignment needs the form reference = data;")
        if words[0][0] == "expression":
            members = self.members(statement, words[0][1])
        else:
            members = self.members(statement, '"' + unquoted(words[0]) + '"')
        data = []
        for word in words[2:]:
            if word[0] != "word" or not re.match(r"^[A-Za-z0-9#]+$", word[1]):
                self.fail(statement, f"data '{word[1]}' is not understood")
            data.append(word[1])
        result = (members, "".join(data))
        if statement.body is None and len(words) == 3:
            self.assignments[id(statement)] = result
        return result

    def call_parameters(self, statement):
        parameters = {}
        if statement.body is None:
            return parameters
        for entry in statement.body:
            if entry.words[0][0] == "ann":
                continue
            name = entry.words[0][1] if entry.words[0][0] == "expression" else unquoted(entry.words[0])
            members, data = self.assignment(entry)
            if "#" in data:
                self.fail(entry, "a parameter holds #")
            if name in parameters:
                self.fail(entry, f"parameter {name} given twice")
            parameters[name] = [members, data, 0, entry]
        return parameters

    def execute_pattern(self):
        """Run the Pattern block once, keeping the state before each call and macro."""
        state = [None] * len(self.signals)
        table = None
        started = False
        for statement in self.pattern_body:
            keyword = statement.keyword
            if statement.words[0][0] == "ann":
                continue
            if keyword == "W" and len(statement.words) == 2 and statement.body is None:
                table = unquoted(statement.words[1])
                if table not in self.tables:
                    self.fail(statement, f"no waveform table {table}")
                continue
            if keyword not in ("Call", "Macro") or len(statement.words) != 2:
                self.fail(statement, f"Pattern statement {keyword} is not understood here")
            name = unquoted(statement.words[1])
            store = self.procedures if keyword == "Call" else self.macros
            if name not in store:
                self.fail(statement, f"no {'procedure' if keyword == 'Call' else 'macro'} {name}")
            if keyword == "Call":
                kind = "scan" if any(inner.keyword == "Shift" for inner in store[name]) else "capture"
                started = True
            else:
                if started:
                    self.fail(statement, "a macro after the first procedure call is not supported")
                kind = "setup"
            parameters = self.call_parameters(statement)
            item = Item(kind, name, statement.label, parameters, list(state), table, statement)
            self.items.append(item)
            state, table = self.run(item, None)
            if len(self.items) % 1000 == 0:
                self.progress(f"{len(self.items)} calls read")

    def run(self, item, sink):
        """Execute one call from its state; append every vector to sink if given."""
        state = list(item.state)
        table = [item.table]
        cursors = {name: [value[0], value[1], 0, value[3]] for name, value in item.parameters.items()}
        body = (self.procedures if item.statement.keyword == "Call" else self.macros)[item.name]
        assigned = set()
        self.run_body(item, body, state, table, cursors, sink, assigned, item.statement.keyword == "Call")
        for name, (_, data, cursor, entry) in cursors.items():
            if cursor != len(data):
                self.fail(entry, f"{len(data) - cursor} characters of parameter {name} are not used")
        return state, table[0]

    def assign(self, statement, state, cursors, assigned):
        members, data = self.assignment(statement)
        if len(data) != len(members):
            self.fail(statement, f"{len(data)} characters for {len(members)} signals")
        group = statement.words[0][1] if statement.words[0][0] == "expression" else unquoted(statement.words[0])
        index = self.signal_index
        for member, character in zip(members, data):
            if character == "#":
                source = cursors.get(member)
                if source is None:
                    source = cursors.get(group)
                if source is None:
                    self.fail(statement, f"# for {member} without a parameter")
                if source[2] >= len(source[1]):
                    self.fail(statement, f"parameter data for {member} runs out")
                character = source[1][source[2]]
                source[2] += 1
            state[index[member]] = character
            assigned.add(member)

    def emit(self, statement, state, table, sink, check, assigned):
        if table[0] is None:
            self.fail(statement, "vector before any waveform table")
        if check and len(assigned) != len(self.signals):
            missing = [name for name in self.signals if name not in assigned]
            self.fail(statement, f"procedure vector leaves {len(missing)} signals unset, such as {missing[0]}")
        if sink is not None:
            if None in state:
                self.fail(statement, f"vector leaves {self.signals[state.index(None)]} without a value")
            sink.append((table[0], "".join(state)))

    def run_body(self, item, body, state, table, cursors, sink, assigned, check):
        for statement in body:
            keyword = statement.keyword
            if statement.words[0][0] == "ann":
                continue
            if keyword == "W":
                table[0] = unquoted(statement.words[1])
                if table[0] not in self.tables:
                    self.fail(statement, f"no waveform table {table[0]}")
            elif keyword in ("C", "V"):
                for entry in statement.body:
                    if entry.words[0][0] != "ann":
                        self.assign(entry, state, cursors, assigned)
                if keyword == "V":
                    self.emit(statement, state, table, sink, check, assigned)
            elif keyword == "Shift":
                self.run_shift(item, statement, state, table, cursors, sink, assigned, check)

    def run_shift(self, item, statement, state, table, cursors, sink, assigned, check):
        """Repeat the Shift block until its parameters are used up.

        Every parameter that the block reads must run out in the same
        iteration. Without a sink only the first and last iterations run,
        the others being skipped by moving the cursors.
        """
        before = {name: value[2] for name, value in cursors.items()}
        self.run_body(item, statement.body, state, table, cursors, sink, assigned, check)
        used = {name: value[2] - before[name] for name, value in cursors.items() if value[2] != before[name]}
        if not used:
            self.fail(statement, "Shift reads no parameter")
        remaining = {name: len(cursors[name][1]) - cursors[name][2] for name in used}
        counts = {remaining[name] / used[name] for name in used}
        if len(counts) != 1 or any(remaining[name] % used[name] for name in used):
            self.fail(item.statement, "the scan data of this call are not all of one length")
        iterations = int(counts.pop())
        if sink is None and iterations > 1:
            for name in used:
                cursors[name][2] += used[name] * (iterations - 1)
            iterations = 1
        for _ in range(iterations):
            self.run_body(item, statement.body, state, table, cursors, sink, assigned, check)

    def vectors(self, item):
        """Return the vectors of one executed call as (table, characters of every signal)."""
        sink = []
        self.run(item, sink)
        return sink

    # Derive the scan patterns
    def number_patterns(self):
        """Check the order of the calls and number the captures."""
        count = 0
        previous = None
        for position, item in enumerate(self.items):
            if item.kind == "capture":
                if previous is None or previous.kind != "scan":
                    self.fail(item.statement, "a capture not preceded by a load")
                if position + 1 >= len(self.items) or self.items[position + 1].kind != "scan":
                    self.fail(item.statement, "a capture not followed by an unload")
                item.pattern = count
                count += 1
            previous = item
        self.pattern_count = count
        if not any(item.kind == "scan" for item in self.items):
            raise StilError(f"{self.path}: no scan procedure is called")
        for name, body in self.procedures.items():
            if any(statement.keyword == "Shift" for statement in body):
                self.scan_plan(name)

    def scan_plan(self, name):
        """Fail unless a scan procedure is W and C statements and one Shift that takes every chain's data."""
        body = self.procedures[name]
        shifts = [statement for statement in body if statement.keyword == "Shift"]
        others = [statement for statement in body if statement.keyword not in ("W", "C", "Shift")
                  and statement.words[0][0] != "ann"]
        if len(shifts) != 1 or others or body.index(shifts[0]) != len(body) - 1:
            self.fail(shifts[0], f"procedure {name}: only W, C and one final Shift are understood")
        vectors = [statement for statement in shifts[0].body if statement.keyword == "V"]
        if len(vectors) != 1 or len(shifts[0].body) != 1:
            self.fail(shifts[0], f"procedure {name}: the Shift must hold one vector")
        shift_signals = {}
        for entry in vectors[0].body:
            members, data = self.assignment(entry)
            for member, character in zip(members, data):
                shift_signals[member] = character
        for chain in self.chains:
            if shift_signals.get(chain.scan_in) != "#" or shift_signals.get(chain.scan_out) != "#":
                self.fail(vectors[0], f"procedure {name}: the Shift does not take {chain.scan_in} and "
                                      f"{chain.scan_out} from parameters")

    def cell_names(self):
        return [cell for chain in self.chains for cell, _ in chain.cells]

    def scan_data(self, item):
        """Return (table, ScanIn data by chain, ScanOut data by chain) of one scan call."""
        chains = {}
        for chain in self.chains:
            source_in = item.parameters.get(chain.scan_in)
            source_out = item.parameters.get(chain.scan_out)
            if source_in is None or source_out is None:
                self.fail(item.statement, f"call gives no data for {chain.scan_in} or {chain.scan_out}")
            chains[chain.name] = (source_in[1], source_out[1])
        lengths = {len(data) for pair in chains.values() for data in pair}
        if len(lengths) != 1:
            self.fail(item.statement, "the scan data of this call are not all of one length")
        cycles = lengths.pop()
        if cycles < max(chain.length for chain in self.chains):
            self.fail(item.statement, f"{cycles} shift cycles cannot load the longest chain")
        return cycles, chains

    def scan_table(self, item):
        """Return the waveform table in force at the end of a call, and check the shift's order."""
        table = item.table
        for statement in self.procedures[item.name]:
            if statement.keyword == "W":
                table = unquoted(statement.words[1])
        if table is None:
            self.fail(item.statement, "call without a waveform table")
        table = self.tables[table]
        if item.kind == "scan" and (item.name, table.name) not in self.shift_checked:
            self.check_shift_order(item, table)
            self.shift_checked.add((item.name, table.name))
        return table

    def check_shift_order(self, item, table):
        """Fail unless every scan output is strobed before the shift clocks rise."""
        shift = [statement for statement in self.procedures[item.name] if statement.keyword == "Shift"][0]
        rises = []
        for entry in shift.body[0].body:
            members, data = self.assignment(entry)
            for member, character in zip(members, data):
                if character != "#" and self.direction[member] == "In":
                    shape = table.shape(member, character)
                    if shape[0] == "pulse":
                        rises.append(shape[2])
        if not rises:
            self.fail(shift, f"procedure {item.name}: the Shift pulses no clock")
        strobes = [shape[2] for (signal, _), shape in table.shapes.items()
                   if shape[0] == "strobe" and any(signal == chain.scan_out for chain in self.chains)]
        if not strobes or max(strobes) >= min(rises):
            self.fail(shift, f"procedure {item.name}: scan outputs are not strobed before the shift clocks rise")

    def patterns(self, selected=None):
        """Yield each pattern, or each of a set of indexes: procedure, free inputs, load, steps and expectations."""
        for position, item in enumerate(self.items):
            if item.kind != "capture" or (selected is not None and item.pattern not in selected):
                continue
            load_item = self.items[position - 1]
            unload_item = self.items[position + 1]
            cycles, loads = self.scan_data(load_item)
            unload_cycles, unloads = self.scan_data(unload_item)
            load_table = self.scan_table(load_item)
            unload_table = self.scan_table(unload_item)
            load = []
            expected = []
            for chain in self.chains:
                scan_in = loads[chain.name][0]
                scan_out = unloads[chain.name][1]
                for position_in_chain, (cell, inverted) in enumerate(chain.cells, 1):
                    shape = load_table.shape(chain.scan_in, scan_in[cycles - position_in_chain])
                    if shape[0] != "level":
                        raise StilError(f"pattern {item.pattern}: {chain.scan_in} is not a level in the shift")
                    load.append(str(shape[1] ^ inverted))
                    shape = unload_table.shape(chain.scan_out, scan_out[chain.length - position_in_chain])
                    if shape[0] == "none":
                        expected.append("X")
                    elif shape[0] == "strobe":
                        expected.append(str(shape[1] ^ inverted ^ chain.inversion))
                    else:
                        raise StilError(f"pattern {item.pattern}: {chain.scan_out} is not strobed or masked")
            capture_table = self.scan_table(item)
            free = {}
            for name, (members, data, _, entry) in item.parameters.items():
                for member, character in zip(members, data):
                    if self.direction[member] != "In":
                        continue
                    shape = capture_table.shape(member, character)
                    if shape[0] != "level":
                        self.fail(entry, f"parameter {name} sets {member} to other than a level")
                    free[member] = str(shape[1])
            plan = self.capture_plan(item)
            yield dict(plan, index=item.pattern, procedure=item.name, label=item.label, free=free,
                       load="".join(load), expected="".join(expected))

    def capture_plan(self, item):
        """Return the clock, pulses, steps and expected outputs of one capture call, from its vectors.

        The first vector gives the capture levels. A call whose other vectors
        only pulse one clock is a capture of that clock; any other call is a
        list of steps, each the inputs that differ from the capture levels and
        the pulsed inputs. The outputs strobed in the call are returned with
        the number of the vector that strobes them.
        """
        vectors = self.vectors(item)
        if not vectors:
            self.fail(item.statement, "a capture call without vectors")
        rows = []
        outputs = ["X"] * len(self.outputs)
        strobe_vectors = set()
        output_position = {name: index for index, name in enumerate(self.outputs)}
        for number, (table_name, characters) in enumerate(vectors):
            table = self.tables[table_name]
            levels = {}
            pulsed = []
            for signal, character in zip(self.signals, characters):
                shape = table.shape(signal, character)
                kind = shape[0]
                if kind == "level":
                    levels[signal] = shape[1]
                elif kind == "pulse":
                    levels[signal] = shape[1]
                    pulsed.append(signal)
                elif kind == "strobe":
                    outputs[output_position[signal]] = str(shape[1])
                    strobe_vectors.add(number)
            rows.append((levels, pulsed))
        if len(strobe_vectors) > 1:
            self.fail(item.statement, f"procedure {item.name} strobes outputs in more than one vector")
        base = rows[0][0]
        if rows[0][1]:
            self.fail(item.statement, f"procedure {item.name} pulses a clock in its first vector")
        steps = [(tuple((signal, value) for signal, value in levels.items() if value != base[signal]), tuple(pulsed))
                 for levels, pulsed in rows[1:]]
        clocks = {pulsed for _, pulsed in steps}
        if steps and len(clocks) == 1 and len(steps[0][1]) == 1 and not any(changes for changes, _ in steps):
            clock, pulses, plan_steps = steps[0][1][0], len(steps), []
        else:
            clock, pulses, plan_steps = "-", 0, steps
        return {"clock": clock, "pulses": pulses, "steps": plan_steps, "capture_levels": base,
                "outputs": "".join(outputs), "strobe_vector": min(strobe_vectors) if strobe_vectors else None,
                "vectors": len(vectors)}

    # Put vectors into the benches' form
    def translate(self, table, signals, characters, levels, pulses, expected):
        """Fill the levels, pulses and expected values of some signals from their characters."""
        for signal, character in zip(signals, characters):
            shape = table.shape(signal, character)
            if shape[0] == "level":
                levels[self.input_position[signal]] = str(shape[1])
            elif shape[0] == "pulse":
                levels[self.input_position[signal]] = str(shape[1])
                pulses[signal] = (shape[2], shape[3])
            elif shape[0] == "none":
                expected[self.output_position[signal]] = "x"
            else:
                expected[self.output_position[signal]] = str(shape[1])

    def bench_form(self, vector):
        """Return (levels of the inputs, pulse times by pulsed input, expected outputs) of one vector.

        The signals other than the chains' scan pins change seldom, so their
        part is kept per table and per value, and only the scan pins are
        translated for each vector.
        """
        table_name, characters = vector
        table = self.tables[table_name]
        if not hasattr(self, "scan_positions"):
            scan = {chain.scan_in for chain in self.chains} | {chain.scan_out for chain in self.chains}
            self.scan_positions = [index for index, name in enumerate(self.signals) if name in scan]
            self.other_positions = [index for index, name in enumerate(self.signals) if name not in scan]
            self.input_position = {name: index for index, name in enumerate(self.inputs)}
            self.output_position = {name: index for index, name in enumerate(self.outputs)}
            self.form_cache = {}
        others = "".join(map(characters.__getitem__, self.other_positions))
        key = (table_name, others)
        cached = self.form_cache.get(key)
        if cached is None:
            levels = [None] * len(self.inputs)
            expected = [None] * len(self.outputs)
            pulses = {}
            self.translate(table, [self.signals[index] for index in self.other_positions], others, levels, pulses,
                           expected)
            cached = (levels, pulses, expected)
            if len(self.form_cache) > 4096:
                self.form_cache.clear()
            self.form_cache[key] = cached
        levels = list(cached[0])
        expected = list(cached[2])
        pulses = dict(cached[1])
        self.translate(table, [self.signals[index] for index in self.scan_positions],
                       [characters[index] for index in self.scan_positions], levels, pulses, expected)
        return "".join(levels), pulses, "".join(expected)

    def strobe_times(self):
        """Return every strobe time and every pulse's (rise, fall) of every table, and the periods."""
        strobes = set()
        pulse_times = set()
        periods = set()
        for table in self.tables.values():
            periods.add(table.period)
            for shape in table.shapes.values():
                if shape[0] == "strobe":
                    strobes.add(shape[2])
                elif shape[0] == "pulse":
                    pulse_times.add((shape[2], shape[3]))
        return periods, strobes, pulse_times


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


def step_text(step):
    changes, pulsed = step
    words = [f"{signal}={value}" for signal, value in sorted(changes)]
    if pulsed:
        words += ["pulse"] + sorted(pulsed)
    return " ".join(words) or "-"


def read_pattern_file(path):
    """Yield (header, pattern) pairs of a pattern generator's file, for the comparison."""
    header = {"cells": None, "pis": [], "pos": []}
    pattern = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cells":
                header["cells"] = int(words[1])
            elif words[0] in ("pis", "pos"):
                header[words[0]] = words[2:]
            elif words[0] == "pattern":
                if pattern is not None:
                    yield header, pattern
                pattern = {"index": int(words[1]), "kind": words[2], "clock": words[3], "pulses": int(words[4]),
                           "steps": [], "po": ""}
            elif words[0] == "step" and pattern is not None:
                changes = []
                pulsed = []
                target = changes
                for word in words[1:]:
                    if word == "pulse":
                        target = pulsed
                    elif target is pulsed:
                        pulsed.append(word)
                    else:
                        signal, _, value = word.partition("=")
                        changes.append((signal, int(value)))
                pattern["steps"].append((changes, pulsed))
            elif words[0] in ("load", "pi", "unload", "po") and pattern is not None:
                pattern[words[0]] = words[1] if len(words) > 1 else ""
            else:
                raise StilError(f"{path}:{number}: line not understood: {line.strip()[:60]}")
    if pattern is not None:
        yield header, pattern


def compare(stil, path, say):
    """Compare the patterns rebuilt from the STIL file with the pattern file; return the differences."""
    differences = []
    rebuilt = stil.patterns()
    count = 0
    bits = {"load": 0, "unload": 0, "unload_masked": 0, "po": 0, "po_masked": 0, "steps": 0}
    for header, expected in read_pattern_file(path):
        found = next(rebuilt, None)
        if found is None:
            differences.append(f"pattern {expected['index']}: not in the STIL file")
            break
        index = expected["index"]
        problems = []
        if found["index"] != index:
            problems.append(f"STIL pattern {found['index']} in its place")
        if expected["kind"] == "reset":
            if found["clock"] != "-":
                problems.append(f"a reset pattern is a capture of {found['clock']} in the STIL file")
            wanted = []
            for changes, pulsed in expected["steps"]:
                kept = tuple(sorted((signal, value) for signal, value in changes
                                    if found["capture_levels"].get(signal) != value))
                wanted.append((kept, tuple(sorted(pulsed))))
            got = [(tuple(sorted(changes)), tuple(sorted(pulsed))) for changes, pulsed in found["steps"]]
            if wanted != got:
                problems.append(f"steps {' | '.join(map(step_text, got))} where the file gives "
                                f"{' | '.join(map(step_text, wanted))}")
            bits["steps"] += len(wanted)
        elif (found["clock"], found["pulses"]) != (expected["clock"], expected["pulses"]):
            problems.append(f"capture {found['clock']} {found['pulses']} where the file gives {expected['clock']} "
                            f"{expected['pulses']}")
        if found["load"] != expected.get("load"):
            problems.append("load differs")
        if found["expected"] != expected.get("unload"):
            problems.append("unload differs")
        free = "".join(found["free"].get(name, "?") for name in header["pis"])
        if free != expected.get("pi") or len(found["free"]) != len(header["pis"]):
            problems.append("free inputs differ")
        outputs = dict(zip(stil.outputs, found["outputs"]))
        strobes = "".join(outputs.get(name, "?") for name in header["pos"])
        unnamed = [name for name in stil.outputs if name not in header["pos"] and outputs[name] != "X"]
        if strobes != expected.get("po", "") or unnamed:
            problems.append("output strobes differ")
        bits["load"] += len(found["load"])
        bits["unload"] += len(found["expected"]) - found["expected"].count("X")
        bits["unload_masked"] += found["expected"].count("X")
        bits["po"] += len(strobes) - strobes.count("X")
        bits["po_masked"] += strobes.count("X") if expected["kind"] != "reset" else 0
        differences += [f"pattern {index}: {problem}" for problem in problems]
        count += 1
        if count % 500 == 0:
            say(f"{count} patterns compared")
    extra = next(rebuilt, None)
    if extra is not None:
        differences.append(f"STIL pattern {extra['index']} is not in the pattern file")
    return count, bits, differences


def main():
    parser = argparse.ArgumentParser(description="Read a STIL file of scan patterns and expand it.")
    parser.add_argument("stil")
    parser.add_argument("--patterns-out", help="write each pattern's load and expected cell values here")
    parser.add_argument("--vectors-out", help="write the cycle-by-cycle vectors here")
    parser.add_argument("--select", help="patterns whose vectors to write, such as 0,3,10-20 (default all)")
    parser.add_argument("--compare", metavar="PATTERNS", help="pattern generator's file to compare the rebuild with")
    arguments = parser.parse_args()
    start = time.time()
    try:
        stil = Stil(arguments.stil, lambda text: print(f"stil: {text}", flush=True))
        cells = sum(chain.length for chain in stil.chains)
        scans = sum(1 for item in stil.items if item.kind == "scan")
        print(f"stil: read {arguments.stil} in {time.time() - start:.1f} s: {len(stil.inputs)} inputs, "
              f"{len(stil.outputs)} outputs, {len(stil.chains)} chains, {cells} cells, {stil.pattern_count} "
              f"patterns, {scans} scan calls", flush=True)
        if arguments.patterns_out:
            with open(arguments.patterns_out, "w") as handle:
                handle.write(f"# scan patterns of {arguments.stil}, read by tests/atpg/stil_read.py\n")
                handle.write("# cells " + " ".join(stil.cell_names()) + "\n")
                handle.write("# outputs " + " ".join(stil.outputs) + "\n")
                for pattern in stil.patterns():
                    free = "".join(pattern["free"].values())
                    handle.write(f"pattern {pattern['index']} {pattern['procedure']} {pattern['clock']} "
                                 f"{pattern['pulses']}\nfree {free}\nload {pattern['load']}\n")
                    handle.writelines(f"step {step_text(step)}\n" for step in pattern["steps"])
                    handle.write(f"expected {pattern['expected']}\noutputs {pattern['outputs']}\n")
            print(f"stil: patterns written to {arguments.patterns_out}", flush=True)
        if arguments.vectors_out:
            selected = set(parse_list(arguments.select)) if arguments.select else None
            with open(arguments.vectors_out, "w") as handle:
                handle.write(f"# vectors of {arguments.stil}, read by tests/atpg/stil_read.py\n")
                handle.write("# inputs " + " ".join(stil.inputs) + "\n# outputs " + " ".join(stil.outputs) + "\n")
                cycle = 0
                for position, item in enumerate(stil.items):
                    neighbours = [stil.items[other].pattern for other in (position - 1, position + 1)
                                  if 0 <= other < len(stil.items)]
                    wanted = item.kind == "setup" or selected is None or item.pattern in selected or (
                        item.kind == "scan" and any(pattern in selected for pattern in neighbours))
                    if not wanted:
                        continue
                    for vector in stil.vectors(item):
                        levels, pulses, expected = stil.bench_form(vector)
                        handle.write(f"{cycle} {item.label or item.name} {levels} "
                                     f"{','.join(pulses) or '-'} {expected}\n")
                        cycle += 1
            print(f"stil: {cycle} vectors written to {arguments.vectors_out}", flush=True)
        if arguments.compare:
            count, bits, differences = compare(stil, arguments.compare, lambda text: print(f"stil: {text}",
                                                                                          flush=True))
            for text in differences[:20]:
                print(f"stil: {text}", flush=True)
            print(f"stil: {count} patterns compared with {arguments.compare}: {bits['load']} load bits, "
                  f"{bits['unload']} unload bits and {bits['unload_masked']} masked, {bits['po']} output strobes and "
                  f"{bits['po_masked']} masked, {bits['steps']} reset steps; {len(differences)} differences",
                  flush=True)
            if differences or count == 0:
                print("stil: FAIL the rebuilt patterns differ from the pattern file", flush=True)
                return 1
            print("stil: PASS the rebuilt patterns equal the pattern file", flush=True)
    except (OSError, StilError) as error:
        print(f"stil: FAIL {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
