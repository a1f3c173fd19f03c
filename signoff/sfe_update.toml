# ======================================================================
# sfe_update.toml  Sign-off configuration of the update engine partition
# ======================================================================

include = ["signoff/sfe_update.limits.toml", "signoff/sfe_update.power.toml"]
design  = "designs/sfe_update.json"

[files]
synth = "build/sfe_update/1_synth.v"
odb   = "build/sfe_update/6_final.odb"
gds   = "build/sfe_update/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sfe_update.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfe_update.shift.sdc"]

# ----------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------
# Every port is registered at the partition edge. Of the 941 ps period,
# 653 ps lie outside: the far side (254), the top's channel (329), clock
# OCV (40) and boundary skew (30). The ring ports take the same split of
# 8 ns, and shift mode 6.27 ns of the 10 ns scan period.
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 5.03]
output_ns = [0.0, 5.03]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.653]
output_ns = [0.0, 0.653]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.27]
output_ns = [0.0, 6.27]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# The ring node's four-phase handshake: request, acknowledge and the two
# status levels of the clk side cross through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_node.req_reg", "u_node.ack_reg", "u_node.clk_ready_reg", "u_node.clk_running_reg"]
reason = "ring node handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_node.hold_*"]
reason = "holding registers: the clk side takes them within four clk cycles of the request's rise, and the next frame to the node can reload them one ring_clk beat after it, so the crossing holds while four clk periods are shorter than one ring_clk period (interface specification section 5.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_node.done_*"]
reason = "access results, taken by the ring side only when the synchronized acknowledge rises, and stable until the request falls"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no clock gate of its own; the port keeps the test interface of every level alike"

# ----------------------------------------------------------------------
# Scan inserted in the layout
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after placement"
