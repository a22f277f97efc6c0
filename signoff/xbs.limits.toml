# Oolite-XBS, the flat top: limits from the statement of work
kind = "block"
kit = "asap7"

# ceiling: twice the planned 82,000 cells
cells = 164000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_32x46 = 0.9 }

# core clock, functional and BIST at speed
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.024]

# register clock, synchronous at half the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func", "bist"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.024]

# scan shift at 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.024]
optional = true

# requests
[[timing.port]]
name = "report_data*"
modes = ["func", "bist"]
input_ns = [0.0, 0.36]

# grants
[[timing.port]]
name = "grant_data*"
modes = ["func", "bist"]
output_ns = [0.0, 0.32]

# crossbar selects
[[timing.port]]
name = "select_data*"
modes = ["func", "bist"]
output_ns = [0.0, 0.44]

# register port, against reg_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

# sustained throughput from the workload run
[[goal]]
figure = "bench_matchings_per_slot"
min = 1.0

# outline fixed at RTL freeze: 60% starting utilization at 1.6:1, die 224.532 x 140.940 um
[[goal]]
figure = "die_area_um2"
max = 31646
