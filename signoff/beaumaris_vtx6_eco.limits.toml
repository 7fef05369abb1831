# the six-layer derivative after its metal-only functional change: the same specification limits as the derivative
kind = "block"
kit = "ihp-sg13g2"

# a ceiling at twice the planned 31,000 cells at six layers, since synthesis settings alone move the count by half
cells = 62000

[limits]
# 2% at 1.25 times the peak workload's power, and static drop scales with the current
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# scan shift on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 33.333
uncertainty_ns = [0.05, 0.25]

# apb clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# hit streams
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 3.3]

# seed stream
[[timing.port]]
name = "seed_*"
modes = ["func"]
input_ns = [0.0, 3.75]

# apb bus, both directions
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# decision stream
[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 4.2]

# scan ports in functional mode take the hit and decision budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.2]

# every port in scan shift, 30% of the shift period at each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# decision latency in cycles after the end of event
[[goal]]
figure = "bench_max_latency_cycles"
max = 900

[[goal]]
figure = "bench_min_latency_cycles"
min = 900

# longest map buffer turnaround in the peak workload, 1,400 cycles less 16 of end-of-event skew
[[goal]]
figure = "bench_turnaround_cycles"
max = 1384

# events flagged as overrun or as having lost beats in the peak workload
[[goal]]
figure = "bench_overruns"
max = 0

# outline of the six-layer derivative, unchanged by a metal-only change: a 2:1 core at 53% starting utilization with its supply ring,
# about 2,458 x 1,263 um from the frozen RTL synthesized at six layers
[[goal]]
figure = "die_area_um2"
min = 3080000
max = 3130000
