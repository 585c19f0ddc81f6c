#!/usr/bin/env python3
"""Hold checks of a timing model, raised by the input drivers' lumping.

The model gives each input one pin capacitance, the whole routed net, and a
driver is slower into it than into the routed net, whose resistance shields
part of its capacitance. The model then gives a later arrival, and more hold
slack, than the routed top does. block_views.tcl measures, for each timed
input, the driving cell's delay of the mode's constraints into the routed
net and into the lumped capacitance, in the model's corner, rising and
falling; this raises the input's hold checks (rising and falling tables
alike, each by its own edge's difference) by that difference where the
lumped driver is the slower. Setup is left as it is: a later arrival there
makes the model tighter, never looser.
"""

import argparse
import re
import sys

from reset_arcs import block_end


def fail(message):
    print(f"driver_arcs: FAIL {message}")
    sys.exit(1)


def read_measures(path):
    drivers = {}
    untimed = set()
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "driver" and len(fields) == 6:
                try:
                    routed_rise, routed_fall, lumped_rise, lumped_fall = (float(value) for value in fields[2:])
                except ValueError:
                    fail(f"unparsed figures in {path}: {line.rstrip()}")
                drivers[fields[1]] = {"rise": lumped_rise - routed_rise, "fall": lumped_fall - routed_fall}
            elif fields[0] == "untimed" and len(fields) == 2:
                untimed.add(fields[1])
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    if not drivers:
        fail(f"no driver figures in {path}")
    return drivers, untimed


def raise_table(table, by):
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(3))]
    if not rows:
        fail(f"empty table {table.group(1)}({table.group(2)})")
    text = ",\\\n ".join('"' + ",".join(f"{value + by:.2f}" for value in row) + '"' for row in rows)
    return f"{table.group(1)}({table.group(2)}) {{\n values({text});\n        }}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--measures", required=True)
    args = parser.parse_args()

    drivers, untimed = read_measures(args.measures)
    with open(args.lib) as file:
        text = file.read()

    pieces = []
    position = 0
    raised = 0
    largest = (0.0, "")
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if match.start() < position:
            continue
        pin = match.group(1)
        end = block_end(text, match.start())
        block = text[match.start():end]
        if not re.search(r"direction\s*:\s*input\s*;", block):
            continue
        holds = [timing for timing in re.finditer(r"timing\(\)\s*\{", block)
                 if re.search(r"timing_type\s*:\s*hold_(rising|falling)\s*;",
                              block[timing.start():block_end(block, timing.start())])]
        if not holds:
            continue
        if pin not in drivers:
            fail(f"{pin} has a hold check but {'no timed path' if pin in untimed else 'no driver figures'}")
        delta = drivers[pin]
        parts = []
        inner = 0
        for timing in holds:
            timing_end = block_end(block, timing.start())
            body = block[timing.start():timing_end]

            def replace(table):
                edge = "rise" if table.group(1) == "rise_constraint" else "fall"
                return raise_table(table, max(0.0, delta[edge]))

            new_body, count = re.subn(r"(rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\(([^;]*)\);\s*\}",
                                      replace, body)
            if count == 0:
                fail(f"no tables in a hold check of {pin}")
            parts.append(block[inner:timing.start()])
            parts.append(new_body)
            inner = timing_end
        parts.append(block[inner:])
        pieces.append(text[position:match.start()])
        pieces.append("".join(parts))
        position = end
        raised += 1
        worst = max(delta["rise"], delta["fall"])
        if worst > largest[0]:
            largest = (worst, pin)
    pieces.append(text[position:])
    if raised == 0:
        fail(f"no input of {args.lib} has a hold check")

    with open(args.lib, "w") as file:
        file.write("".join(pieces))
    print(f"driver_arcs: raised the hold checks of {raised} inputs, at most {largest[0]:.1f} ps ({largest[1]})")
    print(f"driver_arcs: wrote {args.lib}")


if __name__ == "__main__":
    main()
