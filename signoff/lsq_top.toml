# lsq_top: spine logic and eight lsq_bank partitions
include = ["signoff/lsq_top.limits.toml", "signoff/lsq_top_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/lsq_top/synth/lsq_top.v"
def = "build/lsq_top/final/lsq_top.def"
gds = "build/lsq_top/final/lsq_top.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/lsq_top.sdc", "flow/constraints/lsq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/lsq_top_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
lef = "build/macros/lef/fakeregfile_32x46.lef"
lib = "build/macros/lib/fakeregfile_32x46_0.7v_25c.lib"
model = ["build/macros/verilog/fakeregfile_32x46.v"]

[[macro]]
name = "lsq_bank"
lef = "build/lsq_bank/views/lsq_bank.lef"
gds = "build/lsq_bank/final/lsq_bank.gds"
lib = { slow = "build/lsq_bank/views/lsq_bank_slow.lib", fast = "build/lsq_bank/views/lsq_bank_fast.lib", typical = "build/lsq_bank/views/lsq_bank_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# The annotations at the West ports and two of the fence set bits are part of the interface but need no logic: every
# ordering rule comes from the records on fence_ (Inshore-LSQ interface, Ordering records).
[[allow]]
what = "unread_input"
names = ["ld0_lr", "ld1_lr", "ld0_acquire", "ld1_acquire", "st_acquire", "st_release"]
reason = "informational annotations; the ROB presents every acquire and release as a record on fence_"

[[allow]]
what = "unread_input"
names = ["fence_pred[1]", "fence_succ[0]"]
reason = "a barrier is pushed only when every older load has retired, so R in the predecessor set is always met, and every barrier holds every younger drain, so W in the successor set changes nothing"

# clock-domain crossings of the ring node: two four-phase handshakes, each with its request and acknowledgement through
# lsq_sync and its data held in the source until the acknowledgement
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_control_crossing.request", "u_ring_node.u_control_crossing.acknowledge", "u_ring_node.u_status_crossing.request", "u_ring_node.u_status_crossing.acknowledge"]
reason = "request and acknowledgement of the control and status handshakes, each into a two-flop lsq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_control_crossing.held_data"]
to = ["u_ring_node.u_control_crossing.destination_data"]
reason = "the control word is held on ring_clk from the request until the acknowledgement, and loaded on core_clk only when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_crossing.held_data"]
to = ["u_ring_node.u_status_crossing.destination_data"]
reason = "the status word is held on core_clk from the request until the acknowledgement, and loaded on ring_clk only when the synchronized request toggles"

# Release 1.3's power target: the whole block at TT below release 1.2's 132.28 mW by at least a quarter of 1.2's clock
# tree power, eight banks at 1.281 mW and the top at 3.941 mW, so by 3.548 mW (runs/recovery.rst, Baseline)
[[goal]]
figure = "power_mw"
max = 128.73
