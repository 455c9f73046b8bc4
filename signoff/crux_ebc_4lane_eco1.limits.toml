# Crux-EBC four-lane derivative's first ECO sign-off limits: the same as the derivative's, since a
# metal-only change keeps its function's targets, outline and supply
kind = "block"
kit = "asap7"

# ceiling: twice the 50,000-cell estimate of the four-lane plan, since synthesis settings alone
# move the count by half
cells = 100000

[limits]
# 3% static drop per rail at 1.25 times each workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
# signals on M1 to M7, M8 and M9 carry power only
top_layer = "M7"

[power]
# SRAM power for the drop analysis, all instances active, per instance (estimates)
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 1.5

# core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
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

# intake from the quantizer, west edge
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# codestream to the packetizer, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

# video bus feedthrough, north to south
[[timing.port]]
name = "ft_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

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

# array rate: 1,024 samples per 6,500 cycles for each lane, so 0.63 samples per cycle with four lanes;
# the bench prints it in steady state with the lane count
[[goal]]
figure = "lane_samples_per_kcycle"
value = "bench_samples_per_kcycle / bench_lanes"
min = 157.5

# the derivative has four lanes, as the bench reads them from the ID register
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# outline from the derivative's first synthesis at 52% starting utilization and 1.6:1,
# die 229.014 x 144.450 um, kept from release 1.3 on
[[goal]]
figure = "die_area_um2"
max = 33082
