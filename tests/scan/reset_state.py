"""Register values after a core reset in test mode, from the RTL."""

import glob
import os
import re
import subprocess

# Clock gate and macro for the cycle simulation of the RTL
# The gate passes the clock while either enable is high, which gives the same
# rising edges as the latch. The macro's read data is unknown.
STAND_INS = """
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  assign GCLK = CLK & (ENA | SE);
endmodule

module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in, input [31:0] wd_in,
                        input clk, input ce_in);
  assign rd_out = 32'bx;
endmodule
"""

# Top in test mode with core_rst_n low, only core_clk running
WRAPPER = """
module reset_probe (input core_clk);
  rfdac_top dut (
    .core_clk (core_clk), .pclk (1'b0), .tck (1'b0),
    .core_rst_n (1'b0), .presetn (1'b1), .trst_n (1'b1),
    .smp_valid (8'd0), .smp_data (256'd0),
    .code_i_unary (), .code_i_sign (), .code_q_unary (), .code_q_sign (), .code_trim_i (), .code_trim_q (),
    .apb_paddr (12'd0), .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_pwdata (32'd0),
    .apb_prdata (), .apb_pready (), .apb_pslverr (),
    .tap_tms (1'b1), .tap_tdi (1'b0), .tap_tdo (),
    .test_mode (1'b1), .scan_en (1'b0), .scan_in (36'd0), .scan_out ()
  );
endmodule
"""

# State that the scan protocol holds before the reset
# presetn and trst_n have been high for many edges of every clock, so the
# asynchronous stages of their synchronizers hold 1. The TAP was reset by
# trst_n and tck has stood still since, so its flops hold their reset values.
RELEASED_STAGES = ("u_presetn_core_sync.async_q", "u_trst_core_sync.async_q", "u_presetn_sync.async_q")
RESET_TAP = "u_tap."


def _wires(module_text):
    """Return the width and offset of every wire of a module."""
    wires = {}
    for match in re.finditer(r"^\s*wire ([^\n]*)$", module_text, re.M):
        parts = match.group(1).split()
        width = int(parts[parts.index("width") + 1]) if "width" in parts else 1
        offset = int(parts[parts.index("offset") + 1]) if "offset" in parts else 0
        wires[parts[-1]] = (width, offset)
    return wires


def _bits(spec, wires):
    """Return (wire, index) of every bit of an RTLIL signal, least significant first."""
    spec = spec.strip()
    if spec.startswith("{"):
        items = re.findall(r"([\\$]\S+)(?: \[(\d+)(?::(\d+))?\])?|(\d+'[01xz]+)", spec[1:-1])
        bits = []
        for name, high, low, constant in reversed(items):
            bits += _part(name, high, low, constant, wires)
        return bits
    match = re.fullmatch(r"(\S+)(?: \[(\d+)(?::(\d+))?\])?", spec)
    return _part(match.group(1), match.group(2), match.group(3), "", wires)


def _part(name, high, low, constant, wires):
    if constant:
        return [(None, character) for character in reversed(constant.split("'")[1])]
    width, offset = wires[name]
    if not high:
        return [(name, index) for index in range(offset, offset + width)]
    low = int(low) if low else int(high)
    return [(name, index) for index in range(low, int(high) + 1)]


def _const_bits(value, width):
    """Return the bits of an RTLIL constant, least significant first."""
    if "'" not in value:
        return list(reversed(format(int(value), f"0{width}b")))
    bits = value.split("'")[1]
    if len(bits) < width:
        bits = bits[0] * (width - len(bits)) + bits
    return list(reversed(bits))


def _register_name(wire, index, wires):
    """Return a register bit's name as synthesis gives it, without unnamed generate blocks."""
    name = wire[len("\\dut."):] if wire.startswith("\\dut.") else wire.lstrip("\\")
    name = re.sub(r"\bgenblk\d+\.", "", name)
    return f"{name}[{index}]" if wires[wire][0] > 1 else name


def predict(rtl_dir, edges, out_dir, yosys="yosys"):
    """Return the value of every register bit after the given core_clk edges.

    Every register starts unknown except the state above, so a bit that comes
    out 0 or 1 is set by the reset whatever the pattern left in it. Registers
    of pclk and tck get no edge and stay unknown here.
    """
    os.makedirs(out_dir, exist_ok=True)
    stand_ins = os.path.join(out_dir, "stand_ins.v")
    with open(stand_ins, "w") as handle:
        handle.write(STAND_INS + WRAPPER)
    sources = sorted(glob.glob(os.path.join(rtl_dir, "*.v")))
    if not sources:
        raise RuntimeError(f"no RTL in {rtl_dir}")
    before = os.path.join(out_dir, "before.il")
    after = os.path.join(out_dir, "after.il")
    log_name = os.path.join(out_dir, "yosys.log")

    # Elaborate and flatten the RTL
    script = (f"read_verilog -sv {' '.join(sources)} {stand_ins}\n"
              "hierarchy -top reset_probe\nproc\nflatten\n"
              f"write_rtlil {before}\n")
    _run(yosys, script, out_dir, log_name)
    with open(before) as handle:
        text = handle.read()
    module = text[text.index("\nmodule \\reset_probe"):]
    wires = _wires(module)

    # Set the state that the protocol holds
    initial = {}
    for kind, body in re.findall(r"\n  cell (\$\w+) \S+\n(.*?)\n  end", module, re.S):
        if kind != "$adff":
            continue
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        bits = _bits(re.search(r"connect \\Q (.*)", body).group(1), wires)
        value = _const_bits(re.search(r"parameter \\ARST_VALUE (\S+)", body).group(1), width)
        for (wire, index), bit in zip(bits, value):
            name = _register_name(wire, index, wires)
            if name.startswith(RELEASED_STAGES):
                initial[(wire, index)] = "1"
            elif name.startswith(RESET_TAP):
                initial[(wire, index)] = bit
    by_wire = {}
    for (wire, index), bit in initial.items():
        by_wire.setdefault(wire, {})[index] = bit
    lines = module.split("\n")
    for number, line in enumerate(lines):
        parts = line.split()
        if parts[:1] == ["wire"] and parts[-1] in by_wire:
            width, offset = wires[parts[-1]]
            values = by_wire[parts[-1]]
            bits = "".join(values.get(index, "x") for index in reversed(range(offset, offset + width)))
            lines[number] = f"  attribute \\init {width}'{bits}\n{line}"
    with open(before, "w") as handle:
        handle.write(text[:text.index("\nmodule \\reset_probe")] + "\n".join(lines))

    # Simulate the core_clk edges
    _run(yosys, f"read_rtlil {before}\nsim -clock core_clk -n {edges} -w\nwrite_rtlil {after}\n", out_dir, log_name)
    with open(after) as handle:
        text = handle.read()
    module = text[text.index("\nmodule \\reset_probe"):]
    wires = _wires(module)
    final = {}
    for match in re.finditer(r"((?:\s*attribute [^\n]*\n)*)\s*wire ([^\n]*)", module):
        init = re.search(r"attribute \\init (\S+)", match.group(1))
        if init:
            name = match.group(2).split()[-1]
            width, offset = wires[name]
            final[name] = dict(zip(range(offset, offset + width), _const_bits(init.group(1), width)))

    # Read each register bit
    values = {}
    for kind, body in re.findall(r"\n  cell (\$\w+) \S+\n(.*?)\n  end", module, re.S):
        if kind not in ("$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$adffe"):
            continue
        for wire, index in _bits(re.search(r"connect \\Q (.*)", body).group(1), wires):
            bit = final.get(wire, {}).get(index, "x")
            values[_register_name(wire, index, wires)] = int(bit) if bit in "01" else None
    if not values:
        raise RuntimeError(f"no registers read from {after}")
    return values


def _run(yosys, script, out_dir, log_name):
    script_name = os.path.join(out_dir, "step.ys")
    with open(script_name, "w") as handle:
        handle.write(script)
    with open(log_name, "a") as log:
        status = subprocess.run([yosys, "-q", "-s", script_name], stdout=log, stderr=subprocess.STDOUT,
                                cwd=out_dir).returncode
    if status != 0:
        raise RuntimeError(f"yosys ended with status {status}, log in {log_name}")
