# ----------------------------------------------------------------------
# sfe_slice.limits.toml  Norfork-SFE slice partition sign-off limits
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000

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

# Layers and supply

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

# Memory power

[power]
macro_mw.fakeregfile_128x64 = 1.5

# Outline at RTL freeze: placed area at 46% utilization

[[goal]]
figure = "die_area_um2"
max    = 23150
