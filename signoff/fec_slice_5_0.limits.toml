# Release 5.0: a new base of the eight-row partition (N_ROWS = 8, eight
# 64x64 two-port SRAMs a slice) at the block's 1.0 GHz clock, laid out anew
# from release 4.2's RTL in release 4.1's outline. Every bar and goal is
# release 4.1's; the goal on setup slack is new.
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 a slice at eight rows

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

# outline: at eight rows the slice synthesized to 10,083 cells against
# 12,353 at ten (record of the row count), so its logic takes about
# 1,480 um2 as placed and 2,790 um2 at 53 % utilization at start; four
# macro pairs with their keep-outs take about 3,150 um2, 5,940 um2 in all,
# and about 6 % is allowed for the macro grid
[[goal]]
figure = "die_area_um2"
max = 6300.0

# power at TT on the workload (R = 8): release 4.0 measured 44.23 mW, 35.7 mW
# of it in the eight macros, whose port clocks already run only in cycles
# that use the port, so the macros' energy is the least that the access
# pattern allows; the goal takes 0.73 mW, about 9 %, from the other 8.5 mW
[[goal]]
figure = "power_mw"
max = 43.5

# setup at SS: release 4.0's new layout read +83.4 ps and release 4.1's
# +60.6 ps after its power recovery; a new base keeps at least 55 ps of the
# period beyond the 30 ps uncertainty for the metal changes made on it
[[goal]]
figure = "setup_slack_ns"
min = 0.055
