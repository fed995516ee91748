# Namaka-SDS scan-test data streamer: the specification's limits
kind = "block"
kit  = "ihp-sg13g2"

# Planned size is about 31,000 cells; this ceiling is twice that estimate
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks, functional mode: setup uncertainty is 3% of each period, hold 50 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name           = ["half_*", "g0_sclk", "g1_sclk"]
modes          = ["func"]
period_ns      = 17.02
uncertainty_ns = [0.05, 0.5106]

[[timing.clock]]
name           = ["quarter_*", "g2_sclk", "g3_sclk"]
modes          = ["func"]
period_ns      = 34.04
uncertainty_ns = [0.05, 1.0212]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks, scan shift mode: 25 MHz on the core clock, dividers bypassed
[[timing.clock]]
name           = ["half_*", "quarter_*", "g0_sclk", "g1_sclk", "g2_sclk", "g3_sclk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]
optional       = true

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets, functional mode
[[timing.port]]
name      = ["fill_*", "req_*"]
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.8]

[[timing.port]]
name      = ["h*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["g0_*", "g1_*"]
modes     = ["func"]
input_ns  = [0.0, 8.5]
output_ns = [0.0, 7.7]

[[timing.port]]
name      = ["g2_*", "g3_*"]
modes     = ["func"]
input_ns  = [0.0, 17.0]
output_ns = [0.0, 15.3]

# Eight 512x64 banks
[[goal]]
figure = "macro_area_um2"
min    = 1200819

# Throughput: six slices drained every 16 core cycles with all groups shifting,
# and one fill word accepted every core cycle
[[goal]]
figure = "bench_drain_words_per_kcycle"
min    = 375

[[goal]]
figure = "bench_fill_words_per_kcycle"
min    = 1000

# Outline at RTL freeze: 52% starting utilization at about 1.5:1 gives a die
# of 2,525.28 x 1,693.44 um (4,276,410 um2)
[[goal]]
figure = "die_area_um2"
max    = 4276500
