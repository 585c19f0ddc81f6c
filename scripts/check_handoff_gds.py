"""Hand-off GDS against the routed top."""

import argparse
import re
import sys

import klayout.db as kdb


def read_def(path, partition):
    """Die box, units and partition places of a DEF."""
    units = None
    die = None
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                die = (min(xs), min(ys), max(xs), max(ys))
            else:
                match = pattern.match(line)
                if match and match.group(2) == partition:
                    places[match.group(1)] = (int(match.group(3)), int(match.group(4)), match.group(5))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise SystemExit(f"check_handoff_gds: FAIL, {path} has no units or die area")
    return units, die, places


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", default="rfdac_top")
parser.add_argument("--partition", default="rfdac_channel")
args = parser.parse_args()

print(f"check_handoff_gds: reading {args.gds}", flush=True)
mismatches = []
units, die, places = read_def(args.def_file, args.partition)
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print(f"check_handoff_gds: FAIL, {args.gds} does not read: {error}")
    sys.exit(1)

# Check the top cell and its extent
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    mismatches.append(f"top cells are {tops}, expected [{args.top}]")
top = layout.cell(args.top)
if top is not None:
    box = top.dbbox()
    extent = tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top))
    print(f"check_handoff_gds: {args.top} spans {extent}, the routed die {die} (1/{units} um)")
    if extent != die:
        mismatches.append(f"{args.top} spans {extent}, the routed die is {die}")

# Check the partitions' layout and places
partition = layout.cell(args.partition)
if partition is None or partition.is_empty():
    mismatches.append(f"{args.partition} has no layout")
elif top is not None:
    found = {}
    for instance in top.each_inst():
        if instance.cell.name == args.partition:
            shift = instance.dcplx_trans.disp
            found[(round(shift.x * units), round(shift.y * units))] = instance
    for name, (x, y, orient) in sorted(places.items()):
        if (x, y) not in found:
            mismatches.append(f"{name} at ({x}, {y}) has no {args.partition} instance there")
    if len(found) != len(places):
        mismatches.append(f"{len(found)} {args.partition} instances, the routed top has {len(places)}")
    print(f"check_handoff_gds: {len(found)} {args.partition} instances, the routed top places {len(places)}")

for text in mismatches:
    print(f"check_handoff_gds: MISMATCH GDS: {text}")
if mismatches:
    print(f"check_handoff_gds: FAIL, {len(mismatches)} mismatches")
    sys.exit(1)
print("check_handoff_gds: PASS")
