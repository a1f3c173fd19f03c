# ======================================================================
# sfe_top_eco.toml  Sign-off of the top level, ECO revision
# ======================================================================

include = ["signoff/sfe_top.limits.toml", "signoff/sfe_top.power.toml"]
design  = "designs/sfe_top.json"
patience = 4

[files]
synth = "build/sfe_top/1_synth.v"
odb   = "build/eco/sfe_top/6_final.odb"
gds   = "build/eco/sfe_top/6_final.gds"

# ----------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------
# The error bus moves to the south edge through the spares of rooms 2
# and 1, which stay in place, and its old repeaters, which move down the
# east channel. The north input buffers are tied off in place to one
# added tie cell, and the last bit takes two spares of room 0. Hold
# buffers go in on the data side; added cells are no frozen change, so
# they are not listed. scan_out[40] and scan_out[41] keep their places
# on the north edge, but the error bus pins between which they stood
# have left, so their neighbours in the pin order change.
[frozen]
start  = "build/sfe_top/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
except = ["err_valid*", "err_sign*", "spare_buf_0_*", "scan_out[40]", "scan_out[41]"]
reason = "the late change moves the error bus pins to the south edge and its repeaters down the east channel, so the two scan outputs that stood between error bus pins on the north edge, in place, get new neighbours"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["eco/sfe_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["eco/sfe_top.shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------
# The late change gives the error bus 471 ps outside and the east
# outputs 489 ps.
[[timing.port]]
name     = "err_*"
modes    = ["func"]
input_ns = [0.0, 0.471]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.489]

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

# The ECO leaves both partitions as they are: their ECO layouts are
# byte for byte the base's (eco_count: 0 instances changed, and
# scripts/signoff_all.sh compares the GDS with the base's). Sign-off refuses a frozen
# comparison of a layout with itself, so the ECO partitions' own runs
# stay open on 'frozen' (signoff/pending), and the check 'levels' reads
# the base partitions' runs, made on the same GDS bytes.
[[macro]]
name   = "sfe_slice"
lef    = "build/eco/sfe_slice/abstract/sfe_slice.lef"
gds    = "build/eco/sfe_slice/6_final.gds"
report = "build/signoff/sfe_slice/report.json"
lib    = { slow = "build/eco/sfe_slice/abstract/sfe_slice_slow.lib", typical = "build/eco/sfe_slice/abstract/sfe_slice_typical.lib", fast = "build/eco/sfe_slice/abstract/sfe_slice_fast.lib" }

[[macro]]
name   = "sfe_update"
lef    = "build/eco/sfe_update/abstract/sfe_update.lef"
gds    = "build/eco/sfe_update/6_final.gds"
report = "build/signoff/sfe_update/report.json"
lib    = { slow = "build/eco/sfe_update/abstract/sfe_update_slow.lib", typical = "build/eco/sfe_update/abstract/sfe_update_typical.lib", fast = "build/eco/sfe_update/abstract/sfe_update_fast.lib" }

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
