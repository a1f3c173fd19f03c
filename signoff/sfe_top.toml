# ======================================================================
# sfe_top.toml  Sign-off configuration of the top level
# ======================================================================

include = ["signoff/sfe_top.limits.toml", "signoff/sfe_top.power.toml"]
design  = "designs/sfe_top.json"
patience = 4

[files]
synth = "build/sfe_top/1_synth.v"
odb   = "build/sfe_top/6_final.odb"
gds   = "build/sfe_top/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/sfe_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------
# The scan ports carry no function in functional mode and keep a bound
# of 100 ps outside there; in shift mode every port has 3 ns of the 10 ns
# scan period outside.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

[[macro]]
name = "sfe_slice"
lef  = "build/sfe_slice/abstract/sfe_slice.lef"
gds  = "build/sfe_slice/6_final.gds"
lib  = { slow = "build/sfe_slice/abstract/sfe_slice_slow.lib", typical = "build/sfe_slice/abstract/sfe_slice_typical.lib", fast = "build/sfe_slice/abstract/sfe_slice_fast.lib" }

[[macro]]
name = "sfe_update"
lef  = "build/sfe_update/abstract/sfe_update.lef"
gds  = "build/sfe_update/6_final.gds"
lib  = { slow = "build/sfe_update/abstract/sfe_update_slow.lib", typical = "build/sfe_update/abstract/sfe_update_typical.lib", fast = "build/sfe_update/abstract/sfe_update_fast.lib" }

# ----------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through the two-stage reset synchronizers"

# The top's ring node runs the same four-phase handshake as the
# partitions' nodes.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_top.req_reg", "u_ring_top.ack_reg", "u_ring_top.clk_ready_reg", "u_ring_top.clk_running_reg"]
reason = "ring node handshake levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_top.hold_*"]
reason = "holding registers: the clk side takes them within four clk cycles of the request's rise, and the next frame to the node can reload them one ring_clk beat after it, so the crossing holds while four clk periods are shorter than one ring_clk period (interface specification section 5.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_top.done_*"]
reason = "access results, taken by the ring side only when the synchronized acknowledge rises, and stable until the request falls"

# ----------------------------------------------------------------------
# Scan inserted in the layout
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after placement"
