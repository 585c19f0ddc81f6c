# Top level sign-off
# The bump feed points come from the placed top's power grid.
include = ["signoff/rfdac_top.limits.toml", "$build/rfdac_top/place/power_sources.toml"]
design = "designs/rfdac_top.json"
patience = 3

# Build folder, which make passes as -D build=...
[vars]
build = "build"

[files]
synth = "$build/rfdac_top/synth/rfdac_top.v"
def = "$build/rfdac_top/route/rfdac_top.def"
gds = "$build/rfdac_top/route/rfdac_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rfdac_top_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rfdac_top_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfdac_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rfdac_top_capture.sdc"]

# Port budgets beyond the specification's
# The scan ports are idle in the functional modes; the chains end in lockup
# latches, so scan_out has a short external delay there. In test mode the
# tester drives the resets as timed inputs.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "core_rst_n"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "presetn"
modes = ["shift", "capture"]
input_pct = [0.0, 40.0]

# Channel partition, hardened
[[macro]]
name = "rfdac_channel"
lef = "$build/rfdac_channel/views_routed/rfdac_channel.lef"
gds = "$build/rfdac_channel/route/rfdac_channel.gds"
lib = { slow = "$build/rfdac_channel/views_routed/rfdac_channel_ss.lib", typical = "$build/rfdac_channel/views_routed/rfdac_channel_tt.lib", fast = "$build/rfdac_channel/views_routed/rfdac_channel_ff.lib" }

# Calibration table macro inside the partitions
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each raw reset enters through the reset synchronizers of its domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester drives the resets as timed inputs"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset clears the TAP asynchronously, as IEEE 1149.1 allows, and reaches core_clk only through a synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at each scan chain end and clock crossing"

# Power from the workload's window of sustained traffic
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
