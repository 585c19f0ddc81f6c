"""Hand-off checks on damaged copies of the views."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=Path)
parser.add_argument("--check-work", required=True, type=Path)
parser.add_argument("--placed-def", required=True, type=Path)
parser.add_argument("--openroad", required=True)
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--models", type=Path, help="the model comparison's folder, whose arguments the case reuses")
args = parser.parse_args()


def copy_views(folder, damaged):
    """Link every view into folder, and return a writable copy of one."""
    views = folder / "views"
    shutil.copytree(args.views.resolve(), views, symlinks=False, copy_function=os.symlink)
    target = views / damaged
    target.unlink()
    shutil.copyfile(args.views / damaged, target)
    return views, target


def copy_routed(folder):
    """Give a netlist check the routed ports and cells of the first check."""
    (folder / "check").mkdir(parents=True)
    for name in ("def_ports.txt", "def_cells.txt"):
        shutil.copyfile(args.check_work / name, folder / "check" / name)


def edit(path, change):
    """Apply change to the text of path, which must alter it."""
    text = path.read_text()
    changed = change(text)
    if changed == text:
        raise SystemExit(f"check_handoff_negative: FAIL, the damage left {path} unchanged")
    path.write_text(changed)


def move_lef_pin(text):
    """Move the first shape of code_i_unary[0] one M5 track east."""
    block = re.search(r"PIN code_i_unary\[0\]\n.*?END code_i_unary\[0\]", text, re.S)
    rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = f"RECT  {x0 + 0.048:g} {y0:g} {x1 + 0.048:g} {y1:g} ;"
    start = block.start() + rect.start()
    return text[:start] + moved + text[block.start() + rect.end():]


def rename_netlist_port(text):
    """Rename the port tap_tdo wherever it stands."""
    return re.sub(r"\btap_tdo\b", "tap_tdo_renamed", text)


def rename_liberty_pin(text):
    """Rename the pin tap_tdo of the model."""
    return text.replace('pin("tap_tdo")', 'pin("tap_tdo_renamed")')


def loosen_setup(text):
    """Make every setup check of tap_tms 10 ps smaller."""
    pin = re.search(r'pin\("tap_tms"\) \{', text)
    if not pin:
        return text
    start = text.index("timing_type : setup_rising;", pin.end())
    ends = [text.find(marker, start) for marker in ("timing()", "    pin(", "    bus(")]
    end = min(index for index in ends if index >= 0)

    def lower(match):
        values = [f"{float(value) - 10:.2f}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'
    return text[:start] + re.sub(r'"(-?[0-9.,-]+)"', lower, text[start:end]) + text[end:]


def models_command(views):
    """The model comparison of the functional mode, with the models of views."""
    saved = json.loads((args.models / "arguments.json").read_text())
    command = ["python3", "scripts/check_models.py"]
    for key in ("top", "partition", "top_netlist", "top_spef", "partition_netlist", "partition_spef",
                "partition_view", "top_sdc", "partition_sdc", "limit", "session", "jobs"):
        command += ["--" + key.replace("_", "-"), str(saved[key])]
    for name, libs in saved["corner"]:
        command += ["--corner", name, libs]
    return command + ["--top-model", "func", str(views / "rfdac_top_{corner}.lib"), "--modes", "func"]


def raise_sample_delay(text):
    """Add 5 ps to the samples' -max input delay."""
    return re.sub(r"(set_input_delay -clock core_clk -max )(-?[0-9.]+)( \[get_ports \{smp_valid)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) + 5:.3f}{match.group(3)}", text, count=1)


def swap_def_pins(text):
    """Swap the places of code_i_unary[0] and code_i_unary[1]."""
    places = {}
    for name in ("code_i_unary[0]", "code_i_unary[1]"):
        match = re.search(r"- " + re.escape(name) + r" .*?\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \))", text, re.S)
        places[name] = match
    first, second = places["code_i_unary[0]"], places["code_i_unary[1]"]
    if first.start(1) > second.start(1):
        first, second = second, first
    return (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
            + first.group(1) + text[second.end(1):])


def run(name, command, environment, expected, log):
    """Run a check, which must fail with the expected line."""
    print(f"check_handoff_negative: {name}: running {' '.join(command[-1:])}", flush=True)
    result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    found = [line for line in result.stdout.splitlines() if re.search(expected, line)]
    if result.returncode == 0:
        print(f"check_handoff_negative: {name}: the check passed on the damaged view (log {log})")
        return False
    if not found:
        print(f"check_handoff_negative: {name}: the check failed, but not on the damage (log {log})")
        return False
    print(f"check_handoff_negative: {name}: the check failed as it must: {found[0].strip()}")
    return True


openroad = shlex.split(args.openroad)
if args.out.exists():
    shutil.rmtree(args.out)
caught = 0
cases = 0

# Damage the top abstract
cases += 1
folder = args.out / "lef"
views, target = copy_views(folder, "rfdac_top.lef")
edit(target, move_lef_pin)
caught += run("LEF with code_i_unary[0] moved", openroad + ["scripts/check_handoff.tcl"],
              {"CHECK_VIEWS": str(views), "CHECK_WORK": str(folder / "check"), "CHECK_STEP": "layout"},
              r"MISMATCH top LEF: code_i_unary\[0\] has", folder / "check.log")

# Damage the netlist
cases += 1
folder = args.out / "netlist"
views, target = copy_views(folder, "rfdac_top.v")
edit(target, rename_netlist_port)
copy_routed(folder)
caught += run("netlist with tap_tdo renamed", openroad + ["scripts/check_handoff.tcl"],
              {"CHECK_VIEWS": str(views), "CHECK_WORK": str(folder / "check"), "CHECK_STEP": "netlist",
               "CHECK_NETLIST": str(target), "CHECK_PHYSICAL": "0", "CHECK_TIMING": "0"},
              r"MISMATCH netlist: port tap_tdo is missing", folder / "check.log")

# Damage the slow timing model
cases += 1
folder = args.out / "liberty"
views, target = copy_views(folder, "rfdac_top_ss.lib")
edit(target, rename_liberty_pin)
copy_routed(folder)
caught += run("slow model with tap_tdo renamed", openroad + ["scripts/check_handoff.tcl"],
              {"CHECK_VIEWS": str(views), "CHECK_WORK": str(folder / "check"), "CHECK_STEP": "netlist",
               "CHECK_NETLIST": str(views / "rfdac_top.v"), "CHECK_PHYSICAL": "0", "CHECK_TIMING": "1",
               "CHECK_MODES": "", "CHECK_CORNERS": "ss"},
              r"MISMATCH rfdac_top_ss.lib: pin tap_tdo is missing", folder / "check.log")

# Loosen one setup check of the slow model
# The model comparison must find tap_tms looser than flat timing.
if args.models:
    cases += 1
    folder = args.out / "model"
    views, target = copy_views(folder, "rfdac_top_ss.lib")
    edit(target, loosen_setup)
    caught += run("slow model with the setup of tap_tms 10 ps smaller",
                  models_command(views) + ["--out", str(folder / "models")], {},
                  r"models: miss: top model, func at ss: top/tap_tms: setup slack", folder / "check.log")

# Damage the functional constraints
cases += 1
folder = args.out / "sdc"
views, target = copy_views(folder, "rfdac_top_func_ss.sdc")
edit(target, rename_netlist_port)
copy_routed(folder)
caught += run("functional constraints naming a port tap_tdo_renamed", openroad + ["scripts/check_handoff.tcl"],
              {"CHECK_VIEWS": str(views), "CHECK_WORK": str(folder / "check"), "CHECK_STEP": "netlist",
               "CHECK_NETLIST": str(views / "rfdac_top.v"), "CHECK_PHYSICAL": "0", "CHECK_TIMING": "1",
               "CHECK_MODES": "func", "CHECK_CORNERS": "ss", "CHECK_SDC_CORNERS": "ss"},
              r"MISMATCH SDC func_ss: reading gives", folder / "check.log")

# Move one plain figure of the functional constraints
# The comparison with the project's constraints must find the samples'
# setup slack 5 ps smaller.
cases += 1
folder = args.out / "sdc_figure"
views, target = copy_views(folder, "rfdac_top_func_ss.sdc")
edit(target, raise_sample_delay)
caught += run("functional constraints with the samples' input delay 5 ps larger",
              ["python3", "scripts/check_handoff_sdc.py", "--views", str(views), "--modes", "func",
               "--corner", "ss", os.environ["KIT_LIBS"], "--lefs", os.environ["KIT_LEFS"],
               "--openroad", args.openroad, "--jobs", "2", "--out", str(folder / "compare")], {},
              r"MISMATCH func ss: smp_\S+ setup: .* apart", folder / "check.log")

# Swap two code pins of the placed top
cases += 1
folder = args.out / "pin_order"
folder.mkdir(parents=True)
target = folder / "rfdac_top.def"
shutil.copyfile(args.placed_def, target)
edit(target, swap_def_pins)
caught += run("placed top with code_i_unary[0] and [1] swapped", openroad + ["scripts/check_floorplan.tcl"],
              {"FLOW_LEVEL": "rfdac_top", "CHECK_DEF": str(target)},
              r"MISS check_floorplan/rfdac_top/pin_order: channel 0 has code_i_unary\[", folder / "check.log")

if caught != cases:
    print(f"check_handoff_negative: FAIL, {cases - caught} of {cases} damaged views passed or failed otherwise")
    sys.exit(1)
print(f"check_handoff_negative: PASS, the checks failed on all {cases} damaged views")
