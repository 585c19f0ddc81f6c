# Top level sign-off, releases 1.2 and 1.4
# The bump feed points come from the placed top's power grid.
include = ["signoff/rfdac_top.limits.toml", "$build/rfdac_top/place/power_sources.toml"]
design = "$build/eco/designs/rfdac_top.json"
patience = 3

# Build folder, which make passes as -D build=...
[vars]
build = "build"

# The patched top's synthesis and the top's functional ECO on release 1.1's
# routed top, merged with the ECO partition's GDS.
[files]
synth = "$build/eco/rfdac_top/synth/rfdac_top.v"
def = "$build/eco/rfdac_top/eco/rfdac_top.def"
gds = "$build/eco/rfdac_top/eco/rfdac_top.gds"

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
# The scan ports are idle in the functional modes. Nothing samples scan_out
# there, and its chains end in lockup latches, so it has a short external
# delay. The resets have no
# budget in any mode: they are asynchronous at their pins, and every path
# from them is bounded to one core period instead.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.05]

# Channel partition, hardened
[[macro]]
name = "rfdac_channel"
lef = "$build/eco/rfdac_channel/views_routed/rfdac_channel.lef"
gds = "$build/eco/rfdac_channel/eco/rfdac_channel.gds"
lib = { slow = "$build/eco/rfdac_channel/views_routed/rfdac_channel_ss.lib", typical = "$build/eco/rfdac_channel/views_routed/rfdac_channel_tt.lib", fast = "$build/eco/rfdac_channel/views_routed/rfdac_channel_ff.lib" }
report = "$build/signoff/rfdac_channel_eco/report.json"

# Calibration table macro inside the partitions
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Resets
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_ch*.core_rst_n"]
modes = ["func", "mbist"]
reason = "core_rst_n goes to every partition unsynchronized and each partition synchronizes it in its own three-stage u_rst_sync (specification, section Resets); the partition is a hardened block here, so that synchronizer is not seen at this level and is checked with the reset scheme by the partition's own sign-off"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "the TAP takes trst_n directly, as IEEE 1149.1 allows (specification, section Resets). While it is low, the receiving side of the result crossing, which takes it as a synchronous clear, feeds only TAP flops held in reset and the acknowledge synchronizer. With tap_tms at 1 while trst_n rises (interface, section Resets at the ports), every TAP flop loads its reset value again at the releasing edge, so the release needs no synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "presetn", "trst_n"]
modes = ["func", "mbist"]
reason = "each raw reset enters every other domain that it clears through its own rfdac_reset_sync (specification, section Resets)"

# Configuration bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.req_toggle_q", "u_cfg_bridge.ack_toggle_q"]
stages = 2
reason = "request toggle into core_clk (u_req_sync) and acknowledge toggle into pclk (u_ack_sync), each through a two-stage rfdac_sync (specification, section Configuration path)"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_bridge.core_up_q"]
stages = 2
reason = "the core half's reset state, sent back to the APB half as a level through the two-stage u_core_up_sync, so that core_ready rises only after both halves have left reset (specification, section Configuration path)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_bridge.held_write_q", "u_cfg_bridge.held_target_q", "u_cfg_bridge.held_addr_q", "u_cfg_bridge.held_wdata_q"]
reason = "held request, loaded with the request toggle and unchanged until the APB access ends or a reset clears both halves; the master takes it only in the cycle in which the output of u_req_sync differs from the seen copy (specification, section Configuration path)"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_master.ans_rdata", "u_cfg_master.ans_error"]
reason = "held answer, loaded with the acknowledge toggle and unchanged until the next request; the APB bank takes it only when the output of u_ack_sync equals the request toggle, and a reset that clears it while it is taken ends the access with pslverr (specification, section Configuration path)"

# MBIST start and result
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_req_q"]
stages = 3
reason = "MBIST start toggle into core_clk through the three-stage u_start_sync, one stage more than the reset synchronizer's plain flops (specification, section MBIST)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.result_req_q", "u_tap.result_ack_q"]
stages = 2
reason = "result request toggle into tck (u_result_req_sync) and its acknowledge into core_clk (u_result_ack_sync), each through a two-stage rfdac_sync (specification, section MBIST)"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.msg_tag_q", "u_mbist.msg_done_q", "u_mbist.msg_rejected_q", "u_bist_stage*.fail_q"]
reason = "held result: the message registers load with the request toggle, and the fail bits in the stage registers settle before done is set and change again only at a core reset, which the TAP's four-cycle confirm window catches, or at the next accepted start, which needs a new start from the TAP; the TAP takes them only in the cycle after the output of u_result_req_sync changes (specification, section MBIST)"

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

[[allow]]
what = "latch"
names = ["u_align*.u_latch"]
reason = "the alignment buffers hold their sample history in latch arrays outside the scan chains, one entry written per valid sample through its own clock gate"

# Power from the workload's window of sustained traffic
[power]
workload = "+test=workload +cases=$build/eco/source/tests/cases"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Functional ECO on release 1.1's routed top
# Release 1.4 mends the APB bank's answer in reset by copying the new cones
# of its pready and pslverr registers into release 1.1's routed top. The
# netlist, its logic and the base layers change with the copied cones, so
# they are not kept; M8 and M9, which no changed net uses, are. The start is
# release 1.1's routed DEF read into the database format that sign-off reads
# (scripts/def_to_odb.tcl), since sign-off takes neither a start that equals
# the final layout nor the layout tool's own database, whose schema is newer
# than its reader's.
[frozen]
start = "$build/eco/rfdac_top/start/rfdac_top.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9"]
# The swept gates of the two registers' old cones, three hold buffers among
# them, are the only removed cells (edit/removed_cells.txt of the ECO stage
# lists them).
except = ["_20414_", "_20415_", "_20418_", "_20419_", "_20469_", "_20470_", "_20471_", "hold3411", "hold4310",
    "hold5368"]
reason = "release 1.4 mends the APB bank's answer to an access that is waiting when presetn asserts, as a functional ECO on release 1.1's routed top; no released cell moves or changes size, the clock tree and every port, pin and edge stay, and only the gates of the two changed cones are added or swept"

[[goal]]
figure = "cells_added"
max = 9

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44
