# Batiste-TAA top level: limits of the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 0.888

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Port budgets by interface
[[timing.port]]
name = "lane*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "axi_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Engine goals
[[goal]]
figure = "bench_resolve_rate_pct"
min = 80

[[goal]]
figure = "bench_bist_cycles"
max = 29999
