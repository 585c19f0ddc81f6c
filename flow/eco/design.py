#!/usr/bin/env python3
"""Design description of a patched copy."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="released design description")
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--runs", required=True, help="bench runs, separated by commas")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# Point the RTL and the bench at the patched copy
design["files"] = [f"{arguments.source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{arguments.source}/{path}" for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = f"{arguments.source}/{design['model']}"
# Name the patched copy's vectors, since sign-off runs the bench from the root
cases = f"+cases={arguments.source}/tests/cases"
design["bench"]["plusargs"] = [f"{run.strip()} {cases}" for run in arguments.runs.split(",") if run.strip()]

with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design: wrote {arguments.out} with {len(design['files'])} RTL files and "
      f"{len(design['bench']['plusargs'])} bench runs")
