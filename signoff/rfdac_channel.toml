# Channel partition sign-off
include = "signoff/rfdac_channel.limits.toml"
design = "designs/rfdac_channel.json"

# Build folder, which make passes as -D build=...
[vars]
build = "build"

[files]
synth = "$build/rfdac_channel/synth/rfdac_channel.v"
def = "$build/rfdac_channel/eco/rfdac_channel.def"
gds = "$build/rfdac_channel/eco/rfdac_channel.gds"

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
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
