# Crux-EBC sign-off configuration, with the limits of the specification
include = "signoff/crux_ebc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/crux_ebc.v"
def = "build/layout/6_detail_place.def"

[[mode]]
name = "func"
sdc = ["constraints/crux_ebc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/crux_ebc_shift.sdc"]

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
