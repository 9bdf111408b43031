# Lympstone-WBE, tracker partition (wbe_tracker): the specification's limits.
kind = "block"
kit = "asap7"
cells = 70000                     # ceiling: twice the estimate of 35,000 cells

[limits]
ir_drop_pct = 1.0                 # the partition's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "M6"                  # partitions route on M1 to M6
top_supply_layer = "M6"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.7407                # core clock, 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]   # hold, setup

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# Driver and load at the partition's ports; the port budgets follow from the top's budgeting.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[power]
macro_mw.fakeram7_256x32 = 1.5    # the 256x32 segment scoreboard, for analysis
macro_mw.fakeram7_64x28 = 0.8     # each 64x28 frame-record bank, for analysis

# Outline at RTL freeze: 76.032 x 221.13 um, 60% utilization. Revision B lies inside it.
[[goal]]
figure = "die_area_um2"
max = 16813
