#!/usr/bin/env python3
# Routed layout check

import argparse
import re
import sys

VIOLATIONS = re.compile(r"^route: (\d+) violations left by the router")
ANTENNAS = re.compile(r"^route: (\d+) antenna violations after detailed routing")
SCENE = re.compile(r"^report: routed at (\S+) \((\S+) mode\): setup WNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps")
FLOP_SETUP = re.compile(r"^report: routed at (\S+) \((\S+) mode\): setup WNS at flip-flops and ports (-?[\d.]+) ps")
WROTE = re.compile(r"^route: wrote (\S+\.def)")
THRESHOLDS = re.compile(r"^report: routed logic by threshold: (.*)$")
SLVT_LIMIT = 28.0


def read_pending(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    key, _, reason = line.partition(" ")
                    rows[key] = reason.strip()
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, action="append",
                        help="a stage's log; where several report an item, the last one counts")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    results = []

    # collect the stages' own report lines
    violations = None
    antennas = None
    wrote = False
    scenes = []
    flop_setup = {}
    slvt = None
    for log in args.log:
        log_scenes = []
        log_flop_setup = {}
        with open(log) as handle:
            for line in handle:
                match = VIOLATIONS.match(line)
                if match:
                    violations = int(match.group(1))
                match = ANTENNAS.match(line)
                if match:
                    antennas = int(match.group(1))
                match = SCENE.match(line)
                if match:
                    log_scenes.append((match.group(1), float(match.group(3)), float(match.group(4))))
                match = FLOP_SETUP.match(line)
                if match:
                    log_flop_setup[match.group(1)] = float(match.group(3))
                if WROTE.match(line):
                    wrote = True
                match = THRESHOLDS.match(line)
                if match:
                    shares = dict(re.findall(r"(\w+) ([\d.]+)%", match.group(1)))
                    slvt = float(shares["SLVT"]) if "SLVT" in shares else None
        if log_scenes:
            scenes = log_scenes
            flop_setup = log_flop_setup
        print(f"check_route: read {log}")

    # judge each item; a missing line is a miss
    results.append(("routed", wrote, "the routed DEF was written" if wrote else "no routed DEF in the log"))
    results.append(("drc", violations == 0, f"{violations} router violations"))
    results.append(("antenna", antennas == 0, f"{antennas} antenna violations"))
    if slvt is None:
        results.append(("slvt_share", False, "no routed threshold line in the log"))
    else:
        results.append(("slvt_share", slvt <= SLVT_LIMIT,
                        f"SLVT {slvt:.1f}% of logic cells, limit {SLVT_LIMIT:.0f}%"))
    if not scenes:
        results.append(("slack", False, "no routed timing lines in the log"))
    for scene, setup, hold in scenes:
        if scene in flop_setup:
            # latches that borrow read 0, so the flip-flops' own figure joins them
            worst = min(setup, flop_setup[scene])
            results.append((f"setup_{scene}", setup >= 0.0 and worst >= 0.0,
                            f"setup WNS {setup:.1f} ps, at flip-flops and ports {flop_setup[scene]:.1f} ps"))
        else:
            results.append((f"setup_{scene}", setup >= 0.0, f"setup WNS {setup:.1f} ps"))
        results.append((f"hold_{scene}", hold >= 0.0, f"hold WNS {hold:.1f} ps"))

    # print every item, honouring the pending list
    passed = 0
    failed = 0
    for item, ok, text in results:
        key = f"check_route/{args.level}/{item}"
        if ok:
            if key in pending:
                print(f"FAIL {key}: {text}, but signoff/pending still lists it")
                failed += 1
            else:
                print(f"PASS {key}: {text}")
                passed += 1
        elif key in pending:
            print(f"OPEN {key}: {text} ({pending[key]})")
            passed += 1
        else:
            print(f"FAIL {key}: {text}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
