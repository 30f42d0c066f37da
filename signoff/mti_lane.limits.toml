# Lane tile: limits from the Uberaba-MTI specification
kind = "block"
kit = "asap7"
# Cell ceiling, twice the planned 46,000 (specification, Size)
cells = 92000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline fixed at RTL freeze, the die that 62% utilization gives
[[goal]]
figure = "die_area_um2"
max = 10253
