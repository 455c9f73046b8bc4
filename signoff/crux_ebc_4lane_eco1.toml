# Crux-EBC release 1.4: the metal-only ECO on the four-lane derivative's routed base, with
# STATUS bit 9 idle and the metal revision in ID, made of spare cells and new wires alone
include = "signoff/crux_ebc_4lane_eco1.limits.toml"
design = "metal_eco/design.json"
name = "crux_ebc_4lane_eco1-$variant"

# The shift variant: signoff run signoff/crux_ebc_4lane_eco1.toml -D variant=shift -D run=shift
#   -D window_from=shift_from_ns -D window_to=shift_to_ns
[vars]
variant = "func"
run = "dense"
window_from = "busy_from_ns"
window_to = "busy_to_ns"

[files]
synth = "build/crux_ebc_4lane_eco1/synth/crux_ebc.v"
def = "build/crux_ebc_4lane_eco1/layout/final.def"
gds = "build/crux_ebc_4lane_eco1/layout/crux_ebc.gds"

# Power and drop at the typical corner, over the window in which every lane codes (func)
# or the chains shift (shift). The feed points are the M9 straps under the bump pads:
# bumps on a 50 um pitch, centred on the outline, VDD and VSS in a checkerboard, each
# with a pad of about 20 um. scripts/flow_bumps.py writes them from the final DEF.
[power]
mode = "$variant"
workload = "test=$run"
from_ns = "$window_from"
to_ns = "$window_to"
# 7 VDD and 8 VSS bumps on a 50 um pitch over a die of 229.392 x 144.180 um
sources.VDD = [["M9", 24.480, 64.090], ["M9", 24.480, 72.090], ["M9", 24.480, 80.090], ["M9", 18.080, 64.090], ["M9", 18.080, 72.090], ["M9", 18.080, 80.090], ["M9", 11.680, 64.090], ["M9", 11.680, 72.090], ["M9", 11.680, 80.090], ["M9", 5.280, 64.090], ["M9", 5.280, 72.090], ["M9", 5.280, 80.090], ["M9", 69.280, 14.090], ["M9", 69.280, 22.090], ["M9", 69.280, 30.090], ["M9", 62.880, 14.090], ["M9", 62.880, 22.090], ["M9", 62.880, 30.090], ["M9", 56.480, 14.090], ["M9", 56.480, 22.090], ["M9", 56.480, 30.090], ["M9", 69.280, 114.090], ["M9", 69.280, 122.090], ["M9", 69.280, 130.090], ["M9", 62.880, 114.090], ["M9", 62.880, 122.090], ["M9", 62.880, 130.090], ["M9", 56.480, 114.090], ["M9", 56.480, 122.090], ["M9", 56.480, 130.090], ["M9", 120.480, 64.090], ["M9", 120.480, 72.090], ["M9", 120.480, 80.090], ["M9", 114.080, 64.090], ["M9", 114.080, 72.090], ["M9", 114.080, 80.090], ["M9", 107.680, 64.090], ["M9", 107.680, 72.090], ["M9", 107.680, 80.090], ["M9", 171.680, 14.090], ["M9", 171.680, 22.090], ["M9", 171.680, 30.090], ["M9", 165.280, 14.090], ["M9", 165.280, 22.090], ["M9", 165.280, 30.090], ["M9", 158.880, 14.090], ["M9", 158.880, 22.090], ["M9", 158.880, 30.090], ["M9", 171.680, 114.090], ["M9", 171.680, 122.090], ["M9", 171.680, 130.090], ["M9", 165.280, 114.090], ["M9", 165.280, 122.090], ["M9", 165.280, 130.090], ["M9", 158.880, 114.090], ["M9", 158.880, 122.090], ["M9", 158.880, 130.090], ["M9", 222.880, 64.090], ["M9", 222.880, 72.090], ["M9", 222.880, 80.090], ["M9", 216.480, 64.090], ["M9", 216.480, 72.090], ["M9", 216.480, 80.090], ["M9", 210.080, 64.090], ["M9", 210.080, 72.090], ["M9", 210.080, 80.090]]
sources.VSS = [["M9", 21.280, 14.090], ["M9", 21.280, 22.090], ["M9", 21.280, 30.090], ["M9", 14.880, 14.090], ["M9", 14.880, 22.090], ["M9", 14.880, 30.090], ["M9", 8.480, 14.090], ["M9", 8.480, 22.090], ["M9", 8.480, 30.090], ["M9", 21.280, 114.090], ["M9", 21.280, 122.090], ["M9", 21.280, 130.090], ["M9", 14.880, 114.090], ["M9", 14.880, 122.090], ["M9", 14.880, 130.090], ["M9", 8.480, 114.090], ["M9", 8.480, 122.090], ["M9", 8.480, 130.090], ["M9", 72.480, 64.090], ["M9", 72.480, 72.090], ["M9", 72.480, 80.090], ["M9", 66.080, 64.090], ["M9", 66.080, 72.090], ["M9", 66.080, 80.090], ["M9", 59.680, 64.090], ["M9", 59.680, 72.090], ["M9", 59.680, 80.090], ["M9", 123.680, 14.090], ["M9", 123.680, 22.090], ["M9", 123.680, 30.090], ["M9", 117.280, 14.090], ["M9", 117.280, 22.090], ["M9", 117.280, 30.090], ["M9", 110.880, 14.090], ["M9", 110.880, 22.090], ["M9", 110.880, 30.090], ["M9", 104.480, 14.090], ["M9", 104.480, 22.090], ["M9", 104.480, 30.090], ["M9", 123.680, 114.090], ["M9", 123.680, 122.090], ["M9", 123.680, 130.090], ["M9", 117.280, 114.090], ["M9", 117.280, 122.090], ["M9", 117.280, 130.090], ["M9", 110.880, 114.090], ["M9", 110.880, 122.090], ["M9", 110.880, 130.090], ["M9", 104.480, 114.090], ["M9", 104.480, 122.090], ["M9", 104.480, 130.090], ["M9", 174.880, 64.090], ["M9", 174.880, 72.090], ["M9", 174.880, 80.090], ["M9", 168.480, 64.090], ["M9", 168.480, 72.090], ["M9", 168.480, 80.090], ["M9", 162.080, 64.090], ["M9", 162.080, 72.090], ["M9", 162.080, 80.090], ["M9", 155.680, 64.090], ["M9", 155.680, 72.090], ["M9", 155.680, 80.090], ["M9", 219.680, 14.090], ["M9", 219.680, 22.090], ["M9", 219.680, 30.090], ["M9", 213.280, 14.090], ["M9", 213.280, 22.090], ["M9", 213.280, 30.090], ["M9", 206.880, 14.090], ["M9", 206.880, 22.090], ["M9", 206.880, 30.090], ["M9", 219.680, 114.090], ["M9", 219.680, 122.090], ["M9", 219.680, 130.090], ["M9", 213.280, 114.090], ["M9", 213.280, 122.090], ["M9", 213.280, 130.090], ["M9", 206.880, 114.090], ["M9", 206.880, 122.090], ["M9", 206.880, 130.090]]

[[mode]]
name = "func"
sdc = ["constraints/crux_ebc_4lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crux_ebc_4lane_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow; the RTL ties scan_out low and reads no scan_in"

# Port budgets that the specification leaves to the implementation: the scan ports in
# functional mode and the functional ports in shift mode, where the tester holds them,
# keep the budgets of their edge, so that every port stays timed in every mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "ft_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Drivers and loads of every port: a neighbour's x4 buffer and 3 fF of pin and wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Crossings between the core clock and the ring clock
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.acknowledge", "u_ring_node.core_end_reset", "u_ring_node.request", "u_ring_node.ring_end_reset"]
reason = "ring-to-core handshake: request and acknowledge, and each domain's end of reset as a level, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_hold", "u_ring_node.error_hold"]
reason = "read data and error flag, loaded in the core domain the cycle before acknowledge rises and held until the next request, so the ring takes them only after it has seen acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.data_high", "u_ring_node.data_low", "u_ring_node.header"]
reason = "write data and frame header held in the ring domain while request is high, so the core takes them only after it has seen request"

# Resets: asynchronous at the port, synchronized into their own domain. Shift mode
# holds test_mode and scan_en and is not searched for crossings.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "core reset, asserted and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.stage1"]
modes = ["func"]
reason = "ring reset, asserted and released through a two-flop synchronizer on ring_clk"

# What the ECO keeps of the base's routed database. Spare gates change their connections
# and only metal and vias below M8 change, so neither the netlist nor the logic stands in
# the list. The new nets are routed on the lowest layers that take them.
[frozen]
start = "build/crux_ebc_4lane/layout/12_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "V8", "M9"]
reason = "M8 and M9 carry only the supply straps under the bumps, and the new wires stay on M7 and below, so those masks are reused"

# The ECO's own figures. No cell is added, removed, moved or resized. The bound on nets
# routed again is twice the plan's count of about 30. The specification's gate-level
# mapping counts 56, tie nets included, since idle has 15 source nets.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
