#!/usr/bin/env python3
"""Negative cases of the routed layout check (scripts/check_route.py).

A clean log of each level's kind must pass, and each damaged copy must
fail: a router violation, an antenna violation, a setup miss, a hold miss
at a top whose latches borrow (so that its setup line reads 0 and the
flip-flops' own figure joins it), a missing timing section, and a missing
DEF line. Each case runs the check as make does, on its own log files.
"""

import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_route.py"

ROUTE = """route: 0 violations left by the router
route: 0 antenna violations after detailed routing
route: wrote build/x/rfdac_x.def
report: routed logic by threshold: RVT 89.7%, LVT 7.5%, SLVT 2.8%
"""
PARTITION = """report: routed at ss (func mode): setup WNS 32.8 ps, hold WNS 62.3 ps, at the macros 122.7 ps
report: routed at ff (func mode): setup WNS 219.2 ps, hold WNS 25.1 ps, at the macros 27.4 ps
"""
TOP = """report: routed at ss (func mode): setup WNS -0.0 ps, hold WNS 37.0 ps, at the macros 123.3 ps
report: routed at ff (func mode): setup WNS -0.0 ps, hold WNS 12.4 ps, at the macros 37.9 ps
report: routed at ss (func mode): setup WNS at flip-flops and ports 56.8 ps
report: routed at ff (func mode): setup WNS at flip-flops and ports 170.4 ps
"""

CASES = [
    # name, route log, timing log, expected exit (0 pass, 1 fail)
    ("partition clean", ROUTE, PARTITION, 0),
    ("top clean", ROUTE, TOP, 0),
    ("router violation", ROUTE.replace("0 violations", "3 violations"), PARTITION, 1),
    ("antenna violation", ROUTE.replace("0 antenna", "1 antenna"), PARTITION, 1),
    ("setup miss", ROUTE, PARTITION.replace("setup WNS 32.8", "setup WNS -1.5"), 1),
    ("hold miss at the partition", ROUTE, PARTITION.replace("hold WNS 25.1", "hold WNS -0.4"), 1),
    ("hold miss at the top", ROUTE, TOP.replace("hold WNS 12.4", "hold WNS -2.0"), 1),
    ("setup miss at the top's flip-flops", ROUTE, TOP.replace("ports 56.8", "ports -3.0"), 1),
    ("no timing lines", ROUTE, "", 1),
    ("no DEF written", ROUTE.replace("route: wrote build/x/rfdac_x.def\n", ""), PARTITION, 1),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        pending = Path(folder) / "pending"
        pending.write_text("")
        for index, (name, route, timing, expected) in enumerate(CASES):
            route_log = Path(folder) / f"route_{index}.log"
            timing_log = Path(folder) / f"eco_{index}.log"
            route_log.write_text(route)
            timing_log.write_text(timing)
            result = subprocess.run(
                [sys.executable, str(CHECK), "--level", "rfdac_test", "--log", str(route_log),
                 "--log", str(timing_log), "--pending", str(pending)],
                capture_output=True, text=True)
            ok = result.returncode == expected
            verdict = "passes" if result.returncode == 0 else "fails"
            print(f"{'PASS' if ok else 'FAIL'} check_route {name}: the check {verdict}, "
                  f"expected to {'pass' if expected == 0 else 'fail'}")
            if not ok:
                failures += 1
                print(result.stdout)
    print(f"check_route negative cases: {len(CASES) - failures} of {len(CASES)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
