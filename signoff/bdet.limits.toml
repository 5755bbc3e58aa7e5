# ----------------------------------------------------------------------------
# bdet.limits.toml
# Burst detector sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 64000                       # ceiling, twice the planned 32,000

[limits]
ir_drop_pct = 3.0                   # each rail

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# core clock
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.47
uncertainty_ns = [0.05, 0.25]

# AXI clock, core divided by 2
[[timing.clock]]
name           = ["axi_clk"]
modes          = ["func"]
period_ns      = 16.94
uncertainty_ns = [0.05, 0.25]

# sample clock, asynchronous
[[timing.clock]]
name           = ["sample_clk"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# sample input
[[timing.port]]
name      = ["smp_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# packet output
[[timing.port]]
name      = ["pkt_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 4.2]

# AXI4-Lite
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 7.6]
output_ns = [0.0, 7.6]

# test ports, drivers and loads
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# one fragment test per 2,048 core cycles
[[goal]]
figure = "bench_test_cycles"
max    = 2048

# outline fixed at RTL freeze: die 2,588.16 x 1,863.54 um, 1.4 : 1 core
# from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 4823140
