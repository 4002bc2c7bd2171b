# Release 3.0: the 1.1 GHz grade of the partition. The period is the only
# bar that differs from the 1.0 GHz grade: 1.1 GHz carries 400 Gbit/s of
# source data at every repair count that the design supports (R up to
# N_ROWS = 10: 2,048 of 2,688 beats are source, so 400 Gbit/s needs
# 1.025 GHz of 512-bit beats).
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
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the same outline as the 1.0 GHz grade: the partition at 53 % utilization
# at start, 7,186 um2 with ten rows, and about 5 % for the macro grid
[[goal]]
figure = "die_area_um2"
max = 7550.0
