# Batiste-TAA resolve slice: limits of the specification
kind = "block"
kit = "asap7"
cells = 48000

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

# Outline at 52% utilization of the core less macros, from the finished
# standard-cell area at RTL freeze (8,726 um2 and 9 macros of 7,022 um2)
[[goal]]
figure = "die_area_um2"
max = 24500
