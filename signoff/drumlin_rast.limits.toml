# Drumlin-RAST stripe engine, limits from the specification.
# Corners are the kit's SS (0.63 V, 100 C), TT and FF; setup and hold are judged at each.

kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned; this is a ceiling of twice that,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
# The specification allows 3% static drop per rail at 1.25 times the
# peak-workload power. Static drop is linear in the load current, so that
# is 2.4% at the measured peak-workload power.
ir_drop_pct = 2.4

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input: one core period.
max_delay_ns = 1.0

# Functional mode

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz on both clock pins

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Edge records come from the adjacent figure-fetch block, which spends
# 400 ps of the cycle on its side in both directions.
[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The serializer sits across the die: 550 ps outside in both directions.
[[timing.port]]
name = ["gray_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Test pins share the south edge with the ring: 40% of the cycle outside.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["edge_*", "gray_*", "ring_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every port, clocks and resets included: driven by a mid-size buffer, loaded by 10 fF.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
# Signals route on M1 to M7; M8 and M9 carry power only.
top_layer = "M7"
top_supply_layer = "M9"

[power]
# IR drop is judged at the slow corner, where the targets are stated.
corner = "SS"

# Macro power at the peak workload. These are estimates: the macros have
# no characterized power.
[power.macro_mw]
fakeram_256x128 = 4.5
fakeram_256x64 = 2.5

# Throughput on the peak workload (the testbench's workload run prints
# FIGURE lanes, FIGURE updates_per_cycle and FIGURE sweep_cycles).
# Update throughput is half the lane count (3 or 4 lanes); bank conflicts
# and tile ends may cost at most 10% of it.
[[goal]]
figure = "update_rate_share"
value = "bench_updates_per_cycle * 2.0 / bench_lanes"
min = 0.9

# The 256 words of each tile of the workload take 1,024 cycles.
[[goal]]
figure = "bench_sweep_cycles"
max = 1024

# One tile is swept every 1,024 cycles: the longest period of back-to-back
# tiles whose sweep is the only limit (the testbench's directed run prints
# FIGURE sweep_period).
[[goal]]
figure = "bench_sweep_period"
max = 1024

# Release 2.0, the compact derivative: the outline that 56% utilization
# gives at its RTL freeze, at most 5% below release 1.0's 48,212 um2.
[[goal]]
figure = "die_area_um2"
max = 45800

# Release 2.0: peak-workload power 5% of release 1.0's 39.0 mW of
# standard-cell power below its 108.4 mW; the macro part does not move.
[[goal]]
figure = "power_mw"
max = 106.5
