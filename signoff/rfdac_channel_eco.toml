# Channel partition sign-off, release 1.2
include = "signoff/rfdac_channel.limits.toml"
design = "$build/eco/designs/rfdac_channel.json"

# Build folder, which make passes as -D build=...
[vars]
build = "build"

# The patched partition's synthesis and the functional ECO's layout
[files]
synth = "$build/eco/rfdac_channel/synth/rfdac_channel.v"
def = "$build/eco/rfdac_channel/eco/rfdac_channel.def"
gds = "$build/eco/rfdac_channel/eco/rfdac_channel.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rfdac_channel_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rfdac_channel_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfdac_channel_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rfdac_channel_capture.sdc"]

# Port budgets
# The top's register or port takes the rest of each cycle. The chains end in
# lockup latches, so scan_out has a shorter external delay while it is idle.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "sts_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "code_*"
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.15]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# Calibration table macro
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "the raw reset enters through the three-stage synchronizer u_rst_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each scan chain"

# Power from the workload's window of sustained traffic
[power]
workload = "+test=workload +cases=$build/eco/source/tests/cases"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Functional ECO on release 1.1's routed partition
# The netlist, its logic and the base layers change with the new cones, so
# they are not kept. The new register joins a leaf net of the clock tree.
[frozen]
start = "$build/rfdac_channel/eco/rfdac_channel.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The 106 names after the new register are the gates of the old cones of
# the output, answer and error registers, which the ECO swept once nothing
# read them (edit/removed_cells.txt of the ECO stage lists them).
except = [
    "u_regs.mute_q$_DFFE_PP_",
    "_34158_", "_34159_", "_61390_", "_61391_", "_61392_", "_61393_", "_61394_", "_61395_",
    "_61396_", "_61397_", "_61398_", "_61399_", "_61400_", "_61401_", "_61402_", "_61403_",
    "_61404_", "_61405_", "_61406_", "_61407_", "_61408_", "_61409_", "_61410_", "_61411_",
    "_61412_", "_61413_", "_61414_", "_61415_", "_61416_", "_61417_", "_61418_", "_61419_",
    "_61420_", "_61697_", "_61698_", "_61699_", "_61700_", "_61701_", "_61702_", "_61703_",
    "_61704_", "_61705_", "_61706_", "_61707_", "_61708_", "_61709_", "_61710_", "_61711_",
    "_61712_", "_61713_", "_61714_", "_61715_", "_61716_", "_61717_", "_61718_", "_61719_",
    "_61720_", "_61721_", "_61722_", "_61723_", "_61724_", "_61725_", "_61726_", "_61727_",
    "_61924_", "_61925_", "_61926_", "_61927_", "_61928_", "_61929_", "_61930_", "_61931_",
    "_61932_", "_61933_", "_61934_", "_61935_", "_61936_", "_61937_", "_61938_", "_61939_",
    "_62083_", "_62084_", "_62085_", "_62086_", "_62087_", "_62088_", "_62089_", "_62090_",
    "_62091_", "_62092_", "_62093_", "_62094_", "_62095_", "_62096_", "_62097_", "_62098_",
    "_62192_", "_62193_", "_62195_", "_62197_", "fanout1416", "fanout1444", "rebuffer1049",
    "rebuffer1188", "rebuffer2251", "rebuffer2252"
]
reason = "release 1.2 adds the CONTROL register and the output mute as a functional ECO. The netlist and its logic change with the copied cones, and base_layers with the new cells and the fill around them. The new register u_regs.mute_q is one more sink of the clock tree, and the swept gates of the changed registers' old cones are the only removed cells"

[[goal]]
figure = "cells_added"
max = 332

[[goal]]
figure = "cells_moved"
max = 0
