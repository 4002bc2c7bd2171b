# Release 5.0: a new base of the eight-row block (N_ROWS = 8, 64 SRAM
# macros, 1.0 GHz), laid out anew at both levels from release 4.2's RTL in
# release 4.1's outline, pins and bumps. At R up to 8 a window is 2,048
# source beats of 2,560, so 1.0 GHz of 512-bit beats carries 409.6 Gbit/s
# of source data. Every bar and goal is release 4.2's; the goal on setup
# slack is new.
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
period_ns = 1.0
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

# one 512-bit beat per cycle
[[goal]]
figure = "bench_tx_gbps"
min = 512.0

# source data at the largest repair count, R = 8: 2,048 of 2,560 beats
[[goal]]
figure = "source_gbps_at_eight_rows"
value = "bench_tx_gbps * 2048 / 2560"
min = 400.0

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

# outline: the smallest 3:1 die around eight slices of about 5,940 um2 at
# 53 %, with 12 um channels and spine, a 25 um west and a 12 um east region,
# is about 438 x 146 um (64,000 um2); about 6 % is allowed for the slice's
# macro grid and for a west region that holds the top's logic in a lower die
[[goal]]
figure = "die_area_um2"
max = 68000.0

# power at TT on the workload (R = 8): release 4.1 measured 352.8 mW and
# release 4.2 352.81 mW; a new layout of the same RTL keeps release 4.1's goal
[[goal]]
figure = "power_mw"
max = 355.0

# setup at SS: release 4.0's new layout read +85.0 ps, release 4.1's +47.6 ps
# after its power recovery and release 4.2's +39.0 ps after its metal change;
# a new base gives back what the metal change took, for the changes to come
[[goal]]
figure = "setup_slack_ns"
min = 0.045
