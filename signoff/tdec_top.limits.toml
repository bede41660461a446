# Diffa-TDEC engine top level, with five hardened partitions
kind = "block"
kit = "asap7"

# planned 10,000 cells of the top's own; the ceiling is twice that
cells = 20000

[limits]
# 3% per rail, shared as 0.5% in a partition and 2.5% at the top
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# register ring clock, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# demapper stream, both directions of the handshake
[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# transport-block buffer stream, both directions of the handshake
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan shift, every timed port at a quarter of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput of a 6,144-bit LTE block at six iterations
[[goal]]
figure = "bench_max_half_iteration_cycles"
max = 1700

[[goal]]
figure = "bench_decode_mbps"
min = 240

# exchange latency, slice output register to destination input register
[[goal]]
figure = "bench_max_exchange_latency_cycles"
max = 6

# outline fixed at RTL freeze: 631.68 x 210.43 um, one 3:1 rectangle from 56%
# utilization in each partition
[[goal]]
figure = "die_area_um2"
max = 132930
