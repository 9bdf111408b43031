# Lympstone-WBE, top level (wbe_top): the specification's limits.
kind = "block"
kit = "asap7"
cells = 50000                     # ceiling: twice the estimate of 25,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% static drop per rail; each partition has 1.0

[routing]
top_layer = "M7"                  # the top routes on M1 to M7
top_supply_layer = "M9"           # M8 and M9 carry power

[timing]
max_delay_ns = 0.74               # longest bound on a clock-domain crossing or an asynchronous input: one core period

# Clocks. The first entry that matches a clock in a mode binds, so each names its mode.
[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 1.0                   # transport clock, 1.0 GHz
uncertainty_ns = [0.008, 0.030]   # hold, setup

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.7407                # core clock, 1.35 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# Ports. Driver and load hold in every mode; each budget names its mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["evict_*"]                # eviction stream, west edge
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["refault_*"]              # refault port, north edge
modes = ["func"]
input_ns = [0.0, 0.260]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["shadow_*"]               # shadow stream, south edge
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.260]

[[timing.port]]
name = ["tx_*", "ack_*"]          # transport egress and acknowledgments, east edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"                        # any other timed port in functional mode (scan ports)
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"                        # every timed port in scan shift
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[power]
macro_mw.fakeregfile_64x64 = 1.5  # each 64x64, for analysis

# Throughput: one page and its shadow every 64 core cycles at 128 bits per lane, every 128 at 64 bits.
[[goal]]
figure = "page_bit_cycles"
value = "bench_page_cycles * bench_lane_bits"
max = 8192

# Refault answer at most 7 core cycles after the query is accepted, without contention.
[[goal]]
figure = "bench_refault_cycles"
max = 7

# Outline at RTL freeze: 501.12 x 310.77 um, from 60% utilization of the partitions. Revision B lies inside it.
[[goal]]
figure = "die_area_um2"
max = 155734
