# Release 3.0: the 1.1 GHz grade of the block, a drop-in for the 1.0 GHz
# grade. The period is the only bar that differs: 1.1 GHz carries 400 Gbit/s
# of source data at every repair count that the design supports (R up to
# N_ROWS = 10: 2,048 of 2,688 beats are source, so 400 Gbit/s needs
# 1.025 GHz of 512-bit beats). The port delays are the neighbours' and stay
# as they are in picoseconds.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the planned 16,000 of top logic

[limits]
ir_drop_pct = 2.0              # top share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# message buffer, west
[[timing.port]]
name = "mb_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# loss reports from across the die, north
[[timing.port]]
name = "lr_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# mac transmit path, east
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# one 512-bit beat per cycle: the bench counts 512 bits a cycle as
# 512 Gbit/s, its figure at 1 GHz
[[goal]]
figure = "bench_tx_gbps"
min = 512.0

# the same beat per cycle at this grade's clock
[[goal]]
figure = "grade_tx_gbps"
value = "bench_tx_gbps / 0.909"
min = 563.0

# both end cycles counted
[[goal]]
figure = "bench_passthrough_cycles"
max = 12

[[goal]]
figure = "bench_repair_start_cycles"
min = 1
max = 1

[[goal]]
figure = "bench_drain_gap_cycles"
max = 0

# the same outline as the 1.0 GHz grade, 481.1 x 160.4 um (77,165 um2): the
# smallest 3:1 die around eight slices at 53 %, 12 um channels and spine,
# a 25 um west and a 12 um east region, is about 476 x 159 um, and about 6 %
# is allowed for the slice's macro grid
[[goal]]
figure = "die_area_um2"
max = 80000.0
