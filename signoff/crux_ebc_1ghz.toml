# Crux-EBC release 1.2: the 1 GHz grade, a new implementation of release 1.1's function at
# a 1.000 ns core clock in release 1.0's outline and pins
include = "signoff/crux_ebc_1ghz.limits.toml"
design = "grade/design.json"
name = "crux_ebc_1ghz-$variant"

# The shift variant: signoff run signoff/crux_ebc_1ghz.toml -D variant=shift -D run=shift
#   -D window_from=shift_from_ns -D window_to=shift_to_ns
[vars]
variant = "func"
run = "dense"
window_from = "busy_from_ns"
window_to = "busy_to_ns"

[files]
synth = "build/crux_ebc_1ghz/synth/crux_ebc.v"
def = "build/crux_ebc_1ghz/layout/12_final.def"
gds = "build/crux_ebc_1ghz/layout/crux_ebc.gds"

# Power and drop at the typical corner, over the window in which every lane codes (func)
# or the chains shift (shift). The feed points are the M9 straps under the bump pads:
# bumps on a 50 um pitch, centred on the outline, VDD and VSS in a checkerboard, each
# with a pad of about 20 um. scripts/flow_bumps.py writes them from the final DEF.
[power]
mode = "$variant"
workload = "test=$run"
from_ns = "$window_from"
to_ns = "$window_to"
# 7 VDD and 8 VSS bumps on a 50 um pitch over a die of 200.826 x 126.360 um
sources.VDD = [["M9", 5.280, 55.180], ["M9", 5.280, 63.180], ["M9", 5.280, 71.180], ["M9", 56.480, 5.180], ["M9", 56.480, 13.180], ["M9", 56.480, 21.180], ["M9", 50.080, 5.180], ["M9", 50.080, 13.180], ["M9", 50.080, 21.180], ["M9", 43.680, 5.180], ["M9", 43.680, 13.180], ["M9", 43.680, 21.180], ["M9", 56.480, 105.180], ["M9", 56.480, 113.180], ["M9", 56.480, 121.180], ["M9", 50.080, 105.180], ["M9", 50.080, 113.180], ["M9", 50.080, 121.180], ["M9", 43.680, 105.180], ["M9", 43.680, 113.180], ["M9", 43.680, 121.180], ["M9", 107.680, 55.180], ["M9", 107.680, 63.180], ["M9", 107.680, 71.180], ["M9", 101.280, 55.180], ["M9", 101.280, 63.180], ["M9", 101.280, 71.180], ["M9", 94.880, 55.180], ["M9", 94.880, 63.180], ["M9", 94.880, 71.180], ["M9", 158.880, 5.180], ["M9", 158.880, 13.180], ["M9", 158.880, 21.180], ["M9", 152.480, 5.180], ["M9", 152.480, 13.180], ["M9", 152.480, 21.180], ["M9", 146.080, 5.180], ["M9", 146.080, 13.180], ["M9", 146.080, 21.180], ["M9", 139.680, 5.180], ["M9", 139.680, 13.180], ["M9", 139.680, 21.180], ["M9", 158.880, 105.180], ["M9", 158.880, 113.180], ["M9", 158.880, 121.180], ["M9", 152.480, 105.180], ["M9", 152.480, 113.180], ["M9", 152.480, 121.180], ["M9", 146.080, 105.180], ["M9", 146.080, 113.180], ["M9", 146.080, 121.180], ["M9", 139.680, 105.180], ["M9", 139.680, 113.180], ["M9", 139.680, 121.180], ["M9", 197.280, 55.180], ["M9", 197.280, 63.180], ["M9", 197.280, 71.180], ["M9", 190.880, 55.180], ["M9", 190.880, 63.180], ["M9", 190.880, 71.180]]
sources.VSS = [["M9", 8.480, 5.180], ["M9", 8.480, 13.180], ["M9", 8.480, 21.180], ["M9", 2.080, 5.180], ["M9", 2.080, 13.180], ["M9", 2.080, 21.180], ["M9", 8.480, 105.180], ["M9", 8.480, 113.180], ["M9", 8.480, 121.180], ["M9", 2.080, 105.180], ["M9", 2.080, 113.180], ["M9", 2.080, 121.180], ["M9", 59.680, 55.180], ["M9", 59.680, 63.180], ["M9", 59.680, 71.180], ["M9", 53.280, 55.180], ["M9", 53.280, 63.180], ["M9", 53.280, 71.180], ["M9", 46.880, 55.180], ["M9", 46.880, 63.180], ["M9", 46.880, 71.180], ["M9", 40.480, 55.180], ["M9", 40.480, 63.180], ["M9", 40.480, 71.180], ["M9", 110.880, 5.180], ["M9", 110.880, 13.180], ["M9", 110.880, 21.180], ["M9", 104.480, 5.180], ["M9", 104.480, 13.180], ["M9", 104.480, 21.180], ["M9", 98.080, 5.180], ["M9", 98.080, 13.180], ["M9", 98.080, 21.180], ["M9", 91.680, 5.180], ["M9", 91.680, 13.180], ["M9", 91.680, 21.180], ["M9", 110.880, 105.180], ["M9", 110.880, 113.180], ["M9", 110.880, 121.180], ["M9", 104.480, 105.180], ["M9", 104.480, 113.180], ["M9", 104.480, 121.180], ["M9", 98.080, 105.180], ["M9", 98.080, 113.180], ["M9", 98.080, 121.180], ["M9", 91.680, 105.180], ["M9", 91.680, 113.180], ["M9", 91.680, 121.180], ["M9", 155.680, 55.180], ["M9", 155.680, 63.180], ["M9", 155.680, 71.180], ["M9", 149.280, 55.180], ["M9", 149.280, 63.180], ["M9", 149.280, 71.180], ["M9", 142.880, 55.180], ["M9", 142.880, 63.180], ["M9", 142.880, 71.180], ["M9", 194.080, 5.180], ["M9", 194.080, 13.180], ["M9", 194.080, 21.180], ["M9", 194.080, 105.180], ["M9", 194.080, 113.180], ["M9", 194.080, 121.180]]

[[mode]]
name = "func"
sdc = ["constraints/crux_ebc_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crux_ebc_1ghz_shift.sdc"]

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
# functional mode keep the grade's budgets of their edge, and the functional ports in
# shift mode, where the tester holds them, keep release 1.0's, since the shift clocks
# did not change. Every port stays timed in every mode.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.502]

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

# The grade keeps release 1.1's outline, ports and pins, so that the parent keeps its
# floorplan and abstract. Everything inside the core is new.
[frozen]
start = "build/crux_ebc_eco1/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
