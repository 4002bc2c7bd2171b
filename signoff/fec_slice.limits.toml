kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000

[limits]
ir_drop_pct = 1.0              # slice share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline: the partition at 53 % utilization at start, 7,186 um2 with ten rows,
# and about 5 % for the macro grid
[[goal]]
figure = "die_area_um2"
max = 7550.0
