# Betanzos-IBO: the specification's limits for the level betanzos

kind = "block"
kit = "asap7"

# The first synthesis at six lanes, the largest allowed, gave 67,300 cells
# against the planned 86,000, so the estimate is corrected to 67,300. The
# ceiling is twice that, since synthesis settings alone move the count by half.
cells = 135000

[limits]
# 3% per rail at 1.25 times power-virus power. Static drop scales with
# load current, so at the virus power itself the limit is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
# Signals and clocks on M1 to M7; M8 and M9 carry the grid.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# IR sign-off runs on the power-virus workload.
workload = "test=virus"

# Clocks, functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Ports, functional mode
[[timing.port]]
name = ["md_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["oe_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
# The exchange session sits on the far side of the die.
name = ["ack_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["imp_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Ports, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Clocks, resets and any other port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Throughput at six lanes: one event every two cycles, one spread per lane
# per event. Printed by the sustained run alone.
[[goal]]
figure = "bench_event_rate_mps"
min = 675.0

[[goal]]
figure = "bench_spread_rate_mps"
min = 4050.0

# Market update to implied output without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 13

# Outline fixed at RTL freeze: 66% starting utilization for the frozen
# netlist's 11,827 um2 of cells with scan flops, 1.5:1, 295.056 x 196.830 um.
[[goal]]
figure = "die_area_um2"
max = 58076.0
