name,figure,value
crux_ebc-func,bench_block_cycles,5025
crux_ebc-func,bench_busy_from_ns,1217
crux_ebc-func,bench_busy_to_ns,18305
crux_ebc-func,bench_lanes,3
crux_ebc-func,bench_samples_per_kcycle,650
crux_ebc-func,bench_shift_from_ns,325
crux_ebc-func,bench_shift_to_ns,2325
crux_ebc-func,cell_area_um2,9302.32
crux_ebc-func,core_area_um2,24674.3
crux_ebc-func,die_area_um2,25376.4
crux_ebc-func,excepted_endpoints,444
crux_ebc-func,exceptions,12
crux_ebc-func,hold_slack_ns,0.016125
crux_ebc-func,lane_samples_per_kcycle,216.667
crux_ebc-func,max_delays_ns,1.176
crux_ebc-func,period_ns,1.176
crux_ebc-func,power_mw,60.9345
crux_ebc-func,setup_slack_ns,0.047851
crux_ebc-func,synth_cells,56213
crux_ebc-func,timed_endpoints,46892
crux_ebc-func,wire_length_um,353689
crux_ebc-shift,bench_block_cycles,5025
crux_ebc-shift,bench_busy_from_ns,1217
crux_ebc-shift,bench_busy_to_ns,18305
crux_ebc-shift,bench_lanes,3
crux_ebc-shift,bench_samples_per_kcycle,650
crux_ebc-shift,bench_shift_from_ns,325
crux_ebc-shift,bench_shift_to_ns,2325
crux_ebc-shift,cell_area_um2,9302.32
crux_ebc-shift,core_area_um2,24674.3
crux_ebc-shift,die_area_um2,25376.4
crux_ebc-shift,excepted_endpoints,444
crux_ebc-shift,exceptions,12
crux_ebc-shift,hold_slack_ns,0.016125
crux_ebc-shift,lane_samples_per_kcycle,216.667
crux_ebc-shift,max_delays_ns,1.176
crux_ebc-shift,period_ns,1.176
crux_ebc-shift,power_mw,35.8262
crux_ebc-shift,setup_slack_ns,0.047851
crux_ebc-shift,synth_cells,56213
crux_ebc-shift,timed_endpoints,46892
crux_ebc-shift,wire_length_um,353689
crux_ebc_1ghz-func,bench_block_cycles,5025
crux_ebc_1ghz-func,bench_busy_from_ns,1082
crux_ebc_1ghz-func,bench_busy_to_ns,15613
crux_ebc_1ghz-func,bench_lanes,3
crux_ebc_1ghz-func,bench_samples_per_kcycle,650
crux_ebc_1ghz-func,bench_shift_from_ns,325
crux_ebc_1ghz-func,bench_shift_to_ns,2325
crux_ebc_1ghz-func,cell_area_um2,9354.86
crux_ebc_1ghz-func,core_area_um2,24674.3
crux_ebc_1ghz-func,die_area_um2,25376.4
crux_ebc_1ghz-func,excepted_endpoints,558
crux_ebc_1ghz-func,exceptions,12
crux_ebc_1ghz-func,hold_slack_ns,0.01647
crux_ebc_1ghz-func,lane_samples_per_kcycle,216.667
crux_ebc_1ghz-func,max_delays_ns,1
crux_ebc_1ghz-func,period_ns,1
crux_ebc_1ghz-func,power_mw,71.6691
crux_ebc_1ghz-func,setup_slack_ns,0.041005
crux_ebc_1ghz-func,synth_cells,56993
crux_ebc_1ghz-func,timed_endpoints,47158
crux_ebc_1ghz-func,wire_length_um,361211
crux_ebc_1ghz-shift,bench_block_cycles,5025
crux_ebc_1ghz-shift,bench_busy_from_ns,1082
crux_ebc_1ghz-shift,bench_busy_to_ns,15613
crux_ebc_1ghz-shift,bench_lanes,3
crux_ebc_1ghz-shift,bench_samples_per_kcycle,650
crux_ebc_1ghz-shift,bench_shift_from_ns,325
crux_ebc_1ghz-shift,bench_shift_to_ns,2325
crux_ebc_1ghz-shift,cell_area_um2,9354.86
crux_ebc_1ghz-shift,core_area_um2,24674.3
crux_ebc_1ghz-shift,die_area_um2,25376.4
crux_ebc_1ghz-shift,excepted_endpoints,558
crux_ebc_1ghz-shift,exceptions,12
crux_ebc_1ghz-shift,hold_slack_ns,0.01647
crux_ebc_1ghz-shift,lane_samples_per_kcycle,216.667
crux_ebc_1ghz-shift,max_delays_ns,1
crux_ebc_1ghz-shift,period_ns,1
crux_ebc_1ghz-shift,power_mw,38.8609
crux_ebc_1ghz-shift,setup_slack_ns,0.041005
crux_ebc_1ghz-shift,synth_cells,56993
crux_ebc_1ghz-shift,timed_endpoints,47158
crux_ebc_1ghz-shift,wire_length_um,361211
crux_ebc_4lane-func,bench_block_cycles,5025
crux_ebc_4lane-func,bench_busy_from_ns,1518
crux_ebc_4lane-func,bench_busy_to_ns,17688
crux_ebc_4lane-func,bench_lanes,4
crux_ebc_4lane-func,bench_samples_per_kcycle,868
crux_ebc_4lane-func,bench_shift_from_ns,325
crux_ebc_4lane-func,bench_shift_to_ns,2325
crux_ebc_4lane-func,cell_area_um2,12070.8
crux_ebc_4lane-func,core_area_um2,32271.5
crux_ebc_4lane-func,die_area_um2,33073.7
crux_ebc_4lane-func,excepted_endpoints,618
crux_ebc_4lane-func,exceptions,12
crux_ebc_4lane-func,hold_slack_ns,0.01376
crux_ebc_4lane-func,lane_samples_per_kcycle,217
crux_ebc_4lane-func,max_delays_ns,1.176
crux_ebc_4lane-func,period_ns,1.176
crux_ebc_4lane-func,power_mw,80.5823
crux_ebc_4lane-func,setup_slack_ns,0.068996
crux_ebc_4lane-func,synth_cells,70992
crux_ebc_4lane-func,timed_endpoints,60952
crux_ebc_4lane-func,wire_length_um,486065
crux_ebc_4lane-shift,bench_block_cycles,5025
crux_ebc_4lane-shift,bench_busy_from_ns,1518
crux_ebc_4lane-shift,bench_busy_to_ns,17688
crux_ebc_4lane-shift,bench_lanes,4
crux_ebc_4lane-shift,bench_samples_per_kcycle,868
crux_ebc_4lane-shift,bench_shift_from_ns,325
crux_ebc_4lane-shift,bench_shift_to_ns,2325
crux_ebc_4lane-shift,cell_area_um2,12070.8
crux_ebc_4lane-shift,core_area_um2,32271.5
crux_ebc_4lane-shift,die_area_um2,33073.7
crux_ebc_4lane-shift,excepted_endpoints,618
crux_ebc_4lane-shift,exceptions,12
crux_ebc_4lane-shift,hold_slack_ns,0.01376
crux_ebc_4lane-shift,lane_samples_per_kcycle,217
crux_ebc_4lane-shift,max_delays_ns,1.176
crux_ebc_4lane-shift,period_ns,1.176
crux_ebc_4lane-shift,power_mw,48.3641
crux_ebc_4lane-shift,setup_slack_ns,0.068996
crux_ebc_4lane-shift,synth_cells,70992
crux_ebc_4lane-shift,timed_endpoints,60952
crux_ebc_4lane-shift,wire_length_um,486065
crux_ebc_4lane_eco1-func,bench_block_cycles,5025
crux_ebc_4lane_eco1-func,bench_busy_from_ns,1518
crux_ebc_4lane_eco1-func,bench_busy_to_ns,17688
crux_ebc_4lane_eco1-func,bench_lanes,4
crux_ebc_4lane_eco1-func,bench_samples_per_kcycle,868
crux_ebc_4lane_eco1-func,bench_shift_from_ns,325
crux_ebc_4lane_eco1-func,bench_shift_to_ns,2325
crux_ebc_4lane_eco1-func,cell_area_um2,12070.8
crux_ebc_4lane_eco1-func,core_area_um2,32271.5
crux_ebc_4lane_eco1-func,die_area_um2,33073.7
crux_ebc_4lane_eco1-func,excepted_endpoints,618
crux_ebc_4lane_eco1-func,exceptions,12
crux_ebc_4lane_eco1-func,hold_slack_ns,0.01376
crux_ebc_4lane_eco1-func,lane_samples_per_kcycle,217
crux_ebc_4lane_eco1-func,max_delays_ns,1.176
crux_ebc_4lane_eco1-func,period_ns,1.176
crux_ebc_4lane_eco1-func,power_mw,80.5834
crux_ebc_4lane_eco1-func,setup_slack_ns,0.068985
crux_ebc_4lane_eco1-func,synth_cells,72389
crux_ebc_4lane_eco1-func,timed_endpoints,60952
crux_ebc_4lane_eco1-func,wire_length_um,486804
crux_ebc_4lane_eco1-shift,bench_block_cycles,5025
crux_ebc_4lane_eco1-shift,bench_busy_from_ns,1518
crux_ebc_4lane_eco1-shift,bench_busy_to_ns,17688
crux_ebc_4lane_eco1-shift,bench_lanes,4
crux_ebc_4lane_eco1-shift,bench_samples_per_kcycle,868
crux_ebc_4lane_eco1-shift,bench_shift_from_ns,325
crux_ebc_4lane_eco1-shift,bench_shift_to_ns,2325
crux_ebc_4lane_eco1-shift,cell_area_um2,12070.8
crux_ebc_4lane_eco1-shift,core_area_um2,32271.5
crux_ebc_4lane_eco1-shift,die_area_um2,33073.7
crux_ebc_4lane_eco1-shift,excepted_endpoints,618
crux_ebc_4lane_eco1-shift,exceptions,12
crux_ebc_4lane_eco1-shift,hold_slack_ns,0.01376
crux_ebc_4lane_eco1-shift,lane_samples_per_kcycle,217
crux_ebc_4lane_eco1-shift,max_delays_ns,1.176
crux_ebc_4lane_eco1-shift,period_ns,1.176
crux_ebc_4lane_eco1-shift,power_mw,48.3689
crux_ebc_4lane_eco1-shift,setup_slack_ns,0.068985
crux_ebc_4lane_eco1-shift,synth_cells,72389
crux_ebc_4lane_eco1-shift,timed_endpoints,60952
crux_ebc_4lane_eco1-shift,wire_length_um,486804
crux_ebc_eco1-func,bench_block_cycles,5025
crux_ebc_eco1-func,bench_busy_from_ns,1217
crux_ebc_eco1-func,bench_busy_to_ns,18305
crux_ebc_eco1-func,bench_lanes,3
crux_ebc_eco1-func,bench_samples_per_kcycle,650
crux_ebc_eco1-func,bench_shift_from_ns,325
crux_ebc_eco1-func,bench_shift_to_ns,2325
crux_ebc_eco1-func,cell_area_um2,9348.27
crux_ebc_eco1-func,core_area_um2,24674.3
crux_ebc_eco1-func,die_area_um2,25376.4
crux_ebc_eco1-func,excepted_endpoints,510
crux_ebc_eco1-func,exceptions,12
crux_ebc_eco1-func,hold_slack_ns,0.015987
crux_ebc_eco1-func,lane_samples_per_kcycle,216.667
crux_ebc_eco1-func,max_delays_ns,1.176
crux_ebc_eco1-func,period_ns,1.176
crux_ebc_eco1-func,power_mw,61.0025
crux_ebc_eco1-func,setup_slack_ns,0.035548
crux_ebc_eco1-func,synth_cells,56630
crux_ebc_eco1-func,timed_endpoints,47158
crux_ebc_eco1-func,wire_length_um,359755
crux_ebc_eco1-shift,bench_block_cycles,5025
crux_ebc_eco1-shift,bench_busy_from_ns,1217
crux_ebc_eco1-shift,bench_busy_to_ns,18305
crux_ebc_eco1-shift,bench_lanes,3
crux_ebc_eco1-shift,bench_samples_per_kcycle,650
crux_ebc_eco1-shift,bench_shift_from_ns,325
crux_ebc_eco1-shift,bench_shift_to_ns,2325
crux_ebc_eco1-shift,cell_area_um2,9348.27
crux_ebc_eco1-shift,core_area_um2,24674.3
crux_ebc_eco1-shift,die_area_um2,25376.4
crux_ebc_eco1-shift,excepted_endpoints,510
crux_ebc_eco1-shift,exceptions,12
crux_ebc_eco1-shift,hold_slack_ns,0.015987
crux_ebc_eco1-shift,lane_samples_per_kcycle,216.667
crux_ebc_eco1-shift,max_delays_ns,1.176
crux_ebc_eco1-shift,period_ns,1.176
crux_ebc_eco1-shift,power_mw,35.9333
crux_ebc_eco1-shift,setup_slack_ns,0.035548
crux_ebc_eco1-shift,synth_cells,56630
crux_ebc_eco1-shift,timed_endpoints,47158
crux_ebc_eco1-shift,wire_length_um,359755
