#!/usr/bin/env python3
"""Static IR drop of both levels at the heavier of two scaled loads."""

import argparse
import csv
import hashlib
import json
import os
import sys
import tomllib

CASES = ("func", "mbist")
NETS = ("VDD", "VSS")
CASE_NAMES = {"func": "full load, all channels", "mbist": "MBIST on all macros"}


class InputError(Exception):
    pass


def need(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} is missing: {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_run(run, layout_def, name):
    """Check that a sign-off run's power report belongs to the given layout."""
    report_path = need(os.path.join(run, "report.json"), f"the {name} sign-off report")
    need(os.path.join(run, "power", "instances.tsv"), f"the {name} power report")
    with open(report_path) as stream:
        report = json.load(stream)
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise InputError(f"the {name} power check of {run} did not pass (status {status})")
    need(layout_def, f"the {name} layout")
    wanted = os.path.realpath(layout_def)
    for path, digest in report.get("inputs", {}).items():
        if os.path.realpath(path) == wanted:
            if digest != sha256(layout_def):
                raise InputError(f"the {name} power report of {run} was made from another {layout_def}")
            print(f"ir_drop: {name} power from {run}, {report['figures']['power_mw']:.2f} mW at 1.0 times")
            return
    raise InputError(f"the {name} power report of {run} names no {layout_def} among its inputs")


def prepare(args):
    check_run(args.channel_run, args.channel_def, "partition")
    check_run(args.top_run, args.top_def, "top")
    with open(need(args.sources, "the bump list"), "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    folder = os.path.join(args.out, "sources")
    os.makedirs(folder, exist_ok=True)
    for net in NETS:
        points = sources.get(net)
        if not points:
            raise InputError(f"{args.sources} gives no {net} sources")
        with open(os.path.join(folder, f"{net}.txt"), "w") as stream:
            for point in points:
                layer, x, y = point
                stream.write(f"{layer} {float(x):.3f} {float(y):.3f}\n")
        print(f"ir_drop: {len(points)} {net} feed points from {args.sources}")


def read_loads(folder):
    with open(need(os.path.join(folder, "loads.tsv"), "a load summary")) as stream:
        rows = {row["case"]: row for row in csv.DictReader(stream, delimiter="\t")}
    for case in CASES:
        if case not in rows:
            raise InputError(f"{folder}/loads.tsv has no {case} row")
    return rows


def read_voltages(path, net, volts):
    """Return the worst drop in volts of each instance pin on the net."""
    drops = {}
    with open(need(path, "a voltage file")) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise InputError(f"{path} has an unknown header")
        for row in reader:
            name = row[0].replace("\\", "")
            drop = volts - float(row[-1]) if net == "VDD" else float(row[-1])
            drops[name] = max(drop, drops.get(name, drop))
    if not drops:
        raise InputError(f"{path} lists no instance pins")
    return drops


def report(args):
    channel = os.path.join(args.out, "rfdac_channel")
    top = os.path.join(args.out, "rfdac_top")
    channel_loads = read_loads(channel)
    top_loads = read_loads(top)
    with open(need(os.path.join(top, "partitions.txt"), "the list of partitions")) as stream:
        partitions = stream.read().split()
    if not partitions:
        raise InputError("the top holds no partitions")

    def pct(volts):
        return 100.0 * volts / args.volts

    results = []
    for net in NETS:
        for case in CASES:
            inner = read_voltages(os.path.join(channel, f"{case}_{net}.csv"), net, args.volts)
            outer = read_voltages(os.path.join(top, f"{case}_{net}.csv"), net, args.volts)
            missing = [name for name in partitions if name not in outer]
            if missing:
                raise InputError(f"the top's {case} {net} voltages leave out {', '.join(missing)}")
            partition_drop = max(inner.values())
            at_partition = {name: outer[name] for name in partitions}
            worst_partition = max(at_partition, key=at_partition.get)
            own = max(drop for name, drop in outer.items() if name not in at_partition)
            total = max(at_partition[worst_partition] + partition_drop, own)
            results.append({
                "net": net,
                "case": case,
                "current_a": float(top_loads[case]["current_a"]),
                "partition_current_a": float(channel_loads[case]["current_a"]),
                "top_pct": pct(at_partition[worst_partition]),
                "top_at": worst_partition,
                "top_cells_pct": pct(own),
                "partition_pct": pct(partition_drop),
                "total_pct": pct(total),
                "limit_pct": args.limit_pct,
            })

    print()
    print(f"Static IR drop at {args.scale:g} times each load, in % of {args.volts:g} V")
    print(f"{'rail':5} {'load':26} {'current A':>9} {'top %':>7} {'partition %':>11} {'total %':>8} {'limit %':>8}")
    for result in results:
        verdict = "ok" if result["total_pct"] <= result["limit_pct"] else "OVER"
        print(f"{result['net']:5} {CASE_NAMES[result['case']]:26} {result['current_a']:9.4f} "
              f"{result['top_pct']:7.3f} {result['partition_pct']:11.3f} {result['total_pct']:8.3f} "
              f"{result['limit_pct']:8.2f}  {verdict}")
    print()
    for result in results:
        print(f"{result['net']} {result['case']}: top drop worst at {result['top_at']}'s pins; "
              f"{result['top_cells_pct']:.3f}% at the top's own cells; "
              f"partition current {result['partition_current_a'] * 1e3:.2f} mA")
    for net in NETS:
        rows = [result for result in results if result["net"] == net]
        heavier = max(rows, key=lambda result: result["total_pct"])
        print(f"{net}: the heavier load is {CASE_NAMES[heavier['case']]} ({heavier['total_pct']:.3f}%)")
    for case in CASES:
        inner, outer = channel_loads[case], top_loads[case]
        print(f"{case} at 1.0 times: partition {float(inner['workload_w']) * 1e3:.3f} mW "
              f"(macros {float(inner['macro_w']) * 1e3:.3f} mW, BIST logic of {inner['bist_cells']} cells "
              f"+{float(inner['bist_added_w']) * 1e6:.1f} uW); top {float(outer['workload_w']) * 1e3:.3f} mW in all "
              f"(BIST logic of {outer['bist_cells']} cells +{float(outer['bist_added_w']) * 1e6:.1f} uW)")

    with open(os.path.join(args.out, "ir_drop.json"), "w") as stream:
        json.dump({"scale": args.scale, "volts": args.volts, "results": results}, stream, indent=2)
    over = [result for result in results if result["total_pct"] > result["limit_pct"]]
    if over:
        for result in over:
            print(f"ir_drop: FAIL {result['net']} {result['case']} {result['total_pct']:.3f}% "
                  f"over {result['limit_pct']:g}%")
        return 1
    print(f"ir_drop: PASS, every rail within {args.limit_pct:g}% at {args.scale:g} times the heavier load")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="check the inputs and write the feed points")
    first.add_argument("--channel-run", required=True, help="sign-off run folder of the partition")
    first.add_argument("--channel-def", required=True)
    first.add_argument("--top-run", required=True, help="sign-off run folder of the top")
    first.add_argument("--top-def", required=True)
    first.add_argument("--sources", required=True, help="bump feed points (TOML)")
    first.add_argument("--out", required=True)
    last = commands.add_parser("report", help="add the levels' drops and judge them")
    last.add_argument("--out", required=True)
    last.add_argument("--volts", type=float, required=True)
    last.add_argument("--scale", type=float, required=True)
    last.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return report(args)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"ir_drop: ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
