# ----------------------------------------------------------------------
# lfva_135.limits.toml  Sign-off limits of the 135 MHz grade
# ----------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.40

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.40
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["s_axi_aclk"]
modes          = ["func"]
period_ns      = 17.02
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["clk", "s_axi_aclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Clock drivers
[[timing.port]]
name   = ["clk", "s_axi_aclk"]
modes  = ["func", "shift"]
driver = "sg13g2_buf_8"

# North edge, view-tile stream
[[timing.port]]
name      = ["tile_*"]
modes     = ["func"]
input_ns  = [0.0, 3.8]
output_ns = [0.0, 3.8]

# South edge, timing controller
[[timing.port]]
name      = ["tcon_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

# West edge, AXI4-Lite
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 8.5]
output_ns = [0.0, 8.5]

# Other ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.70]
output_ns = [0.0, 3.70]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver    = "sg13g2_buf_4"
load_ff   = 20.0

# ----------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_pixel_rate_mps"
min    = 135.0

[[goal]]
figure = "bench_latency_cycles"
max    = 9

# ----------------------------------------------------------------------
# Frozen outline
# ----------------------------------------------------------------------

# Die of 3,113.76 x 797.58 um, the outline of the 117.5 MHz block, kept so
# that the grade takes the same place in the chip
[[goal]]
figure = "die_area_um2"
max    = 2483500
