# Crux-EBC four-lane derivative layout flow: functional and shift clocks together (ps, fF)

# Mode
# test_mode and scan_en stay free, so that every clock gate passes an edge and placement,
# clock tree and hold repair see the shift paths as well as the functional ones.

# Clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set shift_period 5000
for {set group 0} {$group < 4} {incr group} {
  set rise [expr {$group * $shift_period / 4}]
  create_clock -name scan_clk$group -period $shift_period \
    -waveform [list $rise [expr {$rise + $shift_period / 2}]] [get_ports scan_clk$group]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The group muxes pass either the functional clocks or the scan clocks, never both, and
# these clocks meet nowhere else.
set_clock_groups -logically_exclusive \
  -group [get_clocks {clk ring_clk}] \
  -group [get_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# Derates
# The lane buffers and plane files have a typical view only, so they get 10% each way
# where every other cell and net gets 5%.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
for {set group 0} {$group < 4} {incr group} {
  set shift($group) [at_mean_arrival scan_clk$group]
}

# West: intake from the quantizer
set intake_inputs [get_ports {in_valid in_last in_band[*] in_data[*]}]
set_input_delay {*}$core -max 470 $intake_inputs
set_input_delay {*}$core -min 0 $intake_inputs
set_output_delay {*}$core -max 470 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# West: register ring
set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# East: codestream to the packetizer
set codestream_outputs [get_ports {out_valid out_last out_data[*] out_lane[*] out_plane[*] out_pass[*] out_length[*]}]
set_input_delay {*}$core -max 590 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 590 $codestream_outputs
set_output_delay {*}$core -min 0 $codestream_outputs

# North to south: video bus feedthrough
set_input_delay {*}$core -max 530 [get_ports {ft_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {ft_in[*]}]
set_output_delay {*}$core -max 530 [get_ports {ft_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {ft_out[*]}]

# Scan data, against the clock of each chain's group
for {set chain 0} {$chain < 32} {incr chain} {
  set group [expr {$chain / 8}]
  set_input_delay {*}$shift($group) -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$shift($group) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$shift($group) -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$shift($group) -min 0 [get_ports "scan_out\[$chain\]"]
}

# Test controls
# scan_en is static in either use, but it reaches every flop and clock gate, so it gets
# the core budget to keep its tree within one cycle. test_mode only selects clocks.
set_input_delay {*}$core -max 470 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Resets
# Both resets are asynchronous at the port and enter two-flop synchronizers.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# The path to the first synchronizer stage is bounded by one core period, and hold
# does not apply.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core crossings
# Handshakes between the ring node and the core pass two-flop synchronizers. The data
# they qualify is held stable, so one core period bounds each crossing and hold does not apply.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1176 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
