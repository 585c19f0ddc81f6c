#!/usr/bin/env python3
"""Reset checks of a timing model."""

import argparse
import re
import sys


def fail(message):
    print(f"reset_arcs: FAIL {message}")
    sys.exit(1)


def interpolate(points, slew):
    points = sorted(points)
    if slew <= points[0][0]:
        return points[0][1]
    for (low, low_value), (high, high_value) in zip(points, points[1:]):
        if slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    fail(f"slew {slew} beyond the measured {points[-1][0]}")


def read_measures(path):
    stopped = {}
    latency = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "stopped" and len(fields) == 4:
                stopped.setdefault(fields[1], []).append((float(fields[2]), float(fields[3])))
            elif fields[0] == "latency" and len(fields) == 5:
                latency.setdefault((fields[1], fields[2]), []).append((float(fields[3]), float(fields[4])))
            else:
                fail(f"unparsed line in {path}: {line.rstrip()}")
    return stopped, latency


def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.end():block_end(text, match.start())]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: [float(value) for value in values.split(",")]
                   for key, values in re.findall(r'index_(\d)\s*\("([^"]*)"\)', body)}
        found[match.group(1)] = (variables, indices)
    return found


def patch_table(table, template, raise_by, floor):
    variables, indices = template
    name = table.group(2)
    values = [[float(value) for value in row.split(",")]
              for row in re.findall(r'"([^"]*)"', table.group(3))]
    axes = {}
    for key in ("1", "2"):
        axes[variables.get(key)] = indices.get(key)
    if None in axes or "related_pin_transition" not in axes or "constrained_pin_transition" not in axes:
        fail(f"template {name} has no clock and data slew axes")
    rows = []
    for row_index, row in enumerate(values):
        new_row = []
        for column_index, value in enumerate(row):
            at = {variables["1"]: indices["1"][row_index], variables["2"]: indices["2"][column_index]}
            new_value = max(value + raise_by(at["related_pin_transition"]),
                            floor(at["constrained_pin_transition"]))
            new_row.append(f"{new_value:.2f}")
        rows.append('"' + ",".join(new_row) + '"')
    return f'{table.group(1)}({name}) {{\n values(' + ",\\\n ".join(rows) + ");\n        }"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--measures", required=True)
    parser.add_argument("--pins", required=True)
    args = parser.parse_args()

    stopped, latency = read_measures(args.measures)
    with open(args.lib) as file:
        text = file.read()
    lib_templates = templates(text)

    for pin in args.pins.split():
        match = re.search(r'pin\("%s"\)\s*\{' % re.escape(pin), text)
        if not match:
            fail(f"no pin {pin} in {args.lib}")
        start, end = match.start(), block_end(text, match.start())
        block = text[start:end]
        stopped_points = stopped.get(pin)
        if stopped_points is None:
            fail(f"no stopped-path figures for {pin}")
        clocks = sorted(clock for reset, clock in latency if reset == pin)
        checks = 0
        parts = []
        position = 0
        for timing in re.finditer(r"timing\(\)\s*\{", block):
            timing_end = block_end(block, timing.start())
            body = block[timing.start():timing_end]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"\s*;', body)
            if not kind or not related:
                fail(f"timing group of {pin} without type or related pin")
            if kind.group(1) not in ("setup_rising", "recovery_rising"):
                continue
            clock = related.group(1)
            if (pin, clock) not in latency:
                fail(f"no latency figures of {clock} for {pin}")
            clock_points = latency[(pin, clock)]
            longest = max(value for _, value in stopped_points)

            def raise_by(slew, points=clock_points):
                return interpolate(points, slew)

            def floor(slew, points=stopped_points, longest=longest):
                return interpolate(points, slew) if longest > 0 else float("-inf")

            def replace(table):
                name = table.group(2)
                if name not in lib_templates:
                    fail(f"unknown template {name}")
                return patch_table(table, lib_templates[name], raise_by, floor)

            new_body, count = re.subn(r"(rise_constraint|fall_constraint)\((\w+)\)\s*\{\s*values\(([^;]*)\);\s*\}",
                                      replace, body)
            if count == 0:
                fail(f"no tables in the {kind.group(1)} check of {pin}")

            # Bound the falling data edge too
            # The stopped paths are bounded in both edges, but a reset's check
            # from the model writer may hold the rising (releasing) edge
            # alone, which left the falling edge through the test bypass
            # unchecked (10.1 ps looser than flat timing at a partition pin,
            # r013). The falling table then holds the stopped paths alone,
            # since no register's recovery check sees that edge.
            added = ""
            if longest > 0 and not re.search(r"fall_constraint\(", new_body):
                rise = re.search(r"rise_constraint\((\w+)\)\s*\{\s*values\(([^;]*)\);\s*\}", body)
                if not rise:
                    fail(f"no rising table in the {kind.group(1)} check of {pin}")

                def stopped_only(table, floor=floor):
                    name = table.group(2)
                    return patch_table(table, lib_templates[name], lambda slew: float("-inf"), floor)

                fall_text = re.sub(r"(rise_constraint)\((\w+)\)\s*\{\s*values\(([^;]*)\);\s*\}",
                                   stopped_only, rise.group(0)).replace("rise_constraint", "fall_constraint", 1)
                at = new_body.rindex("}")
                new_body = new_body[:at].rstrip() + "\n        " + fall_text + "\n      " + new_body[at:]
                added = ", falling table added from the stopped paths"
            parts.append(block[position:timing.start()])
            parts.append(new_body)
            position = timing_end
            checks += 1
            print(f"reset_arcs: {pin} against {clock}: raised by the clock latency "
                  f"{clock_points[0][1]:.1f} ps at slew 0, stopped paths up to {longest:.1f} ps, {count} tables{added}")
        parts.append(block[position:])
        if checks == 0 and (clocks or max(value for _, value in stopped_points) > 0):
            fail(f"{pin} reaches registers or stopped ends but its model has no setup check")
        text = text[:start] + "".join(parts) + text[end:]

    with open(args.lib, "w") as file:
        file.write(text)
    print(f"reset_arcs: wrote {args.lib}")


if __name__ == "__main__":
    main()
