# Crux-EBC 1 GHz grade sign-off limits, from the specification: release 1.1's function at a
# 1.000 ns core clock, in release 1.0's outline and pins
kind = "block"
kit = "asap7"

# ceiling: twice the 50,000-cell estimate, since synthesis settings alone move the count by half
cells = 100000

[limits]
# 3% static drop per rail at 1.25 times each workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 carry power only
top_layer = "M7"

[power]
# SRAM power for the drop analysis, all instances active, per instance (estimates): the 850 MHz
# figures of 2.0 and 1.5 mW scaled by 1.176 to the grade's clock
macro_mw.fakeram_256x64 = 2.352
macro_mw.fakeregfile_128x64 = 1.764

# core clock, 1 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.035]

# register ring clock, asynchronous to the core clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# scan shift at 200 MHz, four groups a quarter period apart
[[timing.clock]]
name = "scan_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

# Core-clock port budgets keep their share of the period: the neighbours of the faster part
# run on the same 1 GHz clock (470, 590 and 530 ps of 1,176 ps)

# intake from the quantizer, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# codestream to the packetizer, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.502]
output_ns = [0.0, 0.502]

# video bus feedthrough, north to south
[[timing.port]]
name = "ft_*"
modes = ["func"]
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]

# register ring, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

# scan data, west and east edges
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# throughput on the natural-image workload: one lane codes a 12-plane block within 6,500 cycles
[[goal]]
figure = "bench_block_cycles"
max = 6500

# array rate: 1,024 samples per 6,500 cycles for each lane; the bench prints it in steady state
# with the lane count
[[goal]]
figure = "lane_samples_per_kcycle"
value = "bench_samples_per_kcycle / bench_lanes"
min = 157.5

# release 1.0's outline, kept by the grade
[[goal]]
figure = "die_area_um2"
max = 25479
