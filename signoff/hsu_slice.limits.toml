kind = "block"
kit = "asap7"
cells = 48000                  # ceiling, twice the 24,000-cell estimate

[limits]
ir_drop_pct = 1.2              # half of 3% at 1.25x peak power, shared with the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 15561.0                  # the square outline that 58% utilization gives: 124.74 um a side
