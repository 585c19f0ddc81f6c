"""Kit cell models for netlist simulation."""

import os
import re

THRESHOLDS = ("L", "SL")


def kit_model_dir():
    """Return the folder of the kit's cell Verilog."""
    folder = os.environ.get("KIT_VERILOG")
    if not folder:
        folder = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    if not os.path.isdir(folder):
        raise RuntimeError(f"no cell models at '{folder}' (set KIT_VERILOG)")
    return folder


def prepare(out_dir):
    """Return the model files for every threshold of the kit.

    The kit has models of the regular threshold only. The low and super-low
    cells have the same function, so each file is copied with its module names
    renamed, and without its primitives, which the original file defines once.
    The copies go to out_dir, outside the repository.
    """
    kit = kit_model_dir()
    os.makedirs(out_dir, exist_ok=True)
    files = []
    for name in sorted(os.listdir(kit)):
        if not (name.startswith("asap7sc7p5t_") and name.endswith(".v")):
            continue
        source = os.path.join(kit, name)
        files.append(source)
        with open(source) as handle:
            text = handle.read()
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for threshold in THRESHOLDS:
            renamed = re.sub(r"(\bmodule\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + threshold, text)
            copy = os.path.join(out_dir, name[:-2] + "_" + threshold + ".v")
            with open(copy, "w") as handle:
                handle.write(renamed)
            files.append(copy)
    if not files:
        raise RuntimeError(f"no cell model files in '{kit}'")
    files.append(os.path.join(kit, "empty.v"))
    return files
