# Crux-EBC four-lane derivative, scan shift mode (ps, fF)

# Mode
# Test mode selects each group's scan clock at its mux, and scan enable selects the SI pins.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Clocks
# The tester drives the four group clocks a quarter period apart. They share one source,
# so every path between groups is timed.
set shift_period 5000
for {set group 0} {$group < 4} {incr group} {
  set rise [expr {$group * $shift_period / 4}]
  create_clock -name scan_clk$group -period $shift_period \
    -waveform [list $rise [expr {$rise + $shift_period / 2}]] [get_ports scan_clk$group]
  set_clock_uncertainty -setup 35 [get_clocks scan_clk$group]
  set_clock_uncertainty -hold 10 [get_clocks scan_clk$group]
}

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
for {set group 0} {$group < 4} {incr group} {
  set shift($group) [at_mean_arrival scan_clk$group]
}

# Scan data
# Chains 8g to 8g+7 shift on the clock of group g.
for {set chain 0} {$chain < 32} {incr chain} {
  set group [expr {$chain / 8}]
  set_input_delay {*}$shift($group) -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$shift($group) -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$shift($group) -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$shift($group) -min 0 [get_ports "scan_out\[$chain\]"]
}

# Functional ports
# The tester holds them while it shifts. They keep their functional budgets against the
# clock of the group that owns their registers, so that no path from or to a port goes
# untimed: intake in group 2, codestream in group 1, ring in group 0, and the feedthrough
# bits in groups 0, 2, 1 and 3 from bit 0 on (90, 55, 57 and 63 bits).
set intake_ports [get_ports {in_valid in_last in_band[*] in_data[*]}]
set_input_delay {*}$shift(2) -max 470 $intake_ports
set_input_delay {*}$shift(2) -min 0 $intake_ports
set_output_delay {*}$shift(2) -max 470 [get_ports in_ready]
set_output_delay {*}$shift(2) -min 0 [get_ports in_ready]

set codestream_outputs [get_ports {out_valid out_last out_data[*] out_lane[*] out_plane[*] out_pass[*] out_length[*]}]
set_input_delay {*}$shift(1) -max 590 [get_ports out_ready]
set_input_delay {*}$shift(1) -min 0 [get_ports out_ready]
set_output_delay {*}$shift(1) -max 590 $codestream_outputs
set_output_delay {*}$shift(1) -min 0 $codestream_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_sof ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sof ring_out_data[*]}]
set_input_delay {*}$shift(0) -max 4000 $ring_inputs
set_input_delay {*}$shift(0) -min 0 $ring_inputs
set_output_delay {*}$shift(0) -max 4000 $ring_outputs
set_output_delay {*}$shift(0) -min 0 $ring_outputs

foreach {group first last} {0 0 89 2 90 144 1 145 201 3 202 264} {
  for {set bit $first} {$bit <= $last} {incr bit} {
    set_input_delay {*}$shift($group) -max 530 [get_ports "ft_in\[$bit\]"]
    set_input_delay {*}$shift($group) -min 0 [get_ports "ft_in\[$bit\]"]
    set_output_delay {*}$shift($group) -max 530 [get_ports "ft_out\[$bit\]"]
    set_output_delay {*}$shift($group) -min 0 [get_ports "ft_out\[$bit\]"]
  }
}

# Resets
# Both resets are asynchronous at the port and enter two-flop synchronizers.
set_input_delay 0 -clock scan_clk0 [get_ports rst_n]
set_input_delay 0 -clock scan_clk0 [get_ports ring_rst_n]
# The path to the first synchronizer stage is bounded by one core period, and hold
# does not apply.
set_max_delay -ignore_clock_latency 1176 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
