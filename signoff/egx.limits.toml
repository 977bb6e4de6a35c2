# egx.limits.toml: Gaugeglass-EGX specification limits

kind  = "block"
kit   = "asap7"
cells = 172000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner   = "SS"
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x128 = 3.0, fakeram_256x64 = 1.5, fakeregfile_64x64 = 1.0 }

[timing]
max_delay_ns = 0.678

# Clocks
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "capture"]
period_ns      = 0.67797
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "link_clk"
modes          = ["func", "capture"]
period_ns      = 0.71429
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "capture"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets
[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.260]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "lnk_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.270]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 3

[[timing.port]]
name      = "csr_*"
modes     = ["func"]
input_ns  = [0.0, 2.75]
output_ns = [0.0, 2.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Sustained throughput
[[goal]]
figure = "bench_tx_link_util_pct"
min    = 100

[[goal]]
figure = "bench_rx_link_util_pct"
min    = 100

# Outline at RTL freeze: 60 % start utilization in a 2.7:1 rectangle
[[goal]]
figure = "die_area_um2"
max    = 97000
