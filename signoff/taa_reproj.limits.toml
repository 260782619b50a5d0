# Batiste-TAA reprojection partition: limits of the specification
kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"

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
