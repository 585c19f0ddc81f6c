#!/usr/bin/env python3
"""Picture of an ECO's layout with its new cells marked."""

import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--mark", action="append", required=True, help="instance name pattern of new cells")
parser.add_argument("--out", required=True, help="SVG file")
parser.add_argument("--title", default="")
arguments = parser.parse_args()

# Read the cell sizes
sizes = {}
for lef in arguments.lef:
    with open(lef) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Read the die and the placed instances
with open(arguments.def_file) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
cells = []
for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    if master not in sizes:
        sys.exit(f"eco_picture: FAIL no size for {master}")
    cells.append((name, master, float(x) / units, float(y) / units))
marked = [cell for cell in cells if any(fnmatch.fnmatchcase(cell[0], pattern) for pattern in arguments.mark)]
if not marked:
    sys.exit("eco_picture: FAIL no instance matches " + " ".join(arguments.mark))

# Draw the cells, the macros and the marked cells on top
scale = 8.0
width = (die[2] - die[0]) * scale
height = (die[3] - die[1]) * scale
lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 30:.0f}">',
         f'<rect width="100%" height="100%" fill="black"/>']
for name, master, x, y in cells:
    cell_width, cell_height = sizes[master]
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    colour = "#a6d96a" if master.startswith("fakeram") else "#555555"
    left = (x - die[0]) * scale
    top = height - (y - die[1] + cell_height) * scale
    lines.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{cell_width * scale:.1f}" '
                 f'height="{cell_height * scale:.1f}" fill="{colour}"/>')
for name, master, x, y in marked:
    cell_width, cell_height = sizes[master]
    centre_x = (x - die[0] + cell_width / 2) * scale
    centre_y = height - (y - die[1] + cell_height / 2) * scale
    lines.append(f'<circle cx="{centre_x:.1f}" cy="{centre_y:.1f}" r="14" fill="red" fill-opacity="0.7"/>')
lines.append(f'<text x="4" y="{height + 20:.0f}" fill="white" font-size="14">'
             f'{arguments.title} {len(marked)} new cells marked in red</text>')
lines.append("</svg>")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"eco_picture: {len(cells)} instances, {len(marked)} marked, wrote {arguments.out}")
