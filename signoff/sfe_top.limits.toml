# ----------------------------------------------------------------------
# sfe_top.limits.toml  Norfork-SFE top level sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 22000

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 8.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets

[[timing.port]]
name     = "in_*"
modes    = ["func"]
input_ns = [0.0, 0.358]

[[timing.port]]
name     = "err_*"
modes    = ["func"]
input_ns = [0.0, 0.424]

[[timing.port]]
name     = "ring_in_*"
modes    = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Layers and supply

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

# Throughput and latency

[[goal]]
figure = "bench_samples_per_cycle"
min    = 32

[[goal]]
figure = "bench_latency_cycles"
max    = 13

# Outline at RTL freeze: partition outlines and channels

[[goal]]
figure = "die_area_um2"
max    = 118300
