name,figure,value
crux_ebc-func,bench_block_cycles,5025
crux_ebc-func,bench_busy_from_ns,1217
crux_ebc-func,bench_busy_to_ns,18305
crux_ebc-func,bench_lanes,3
crux_ebc-func,bench_samples_per_kcycle,650
crux_ebc-func,bench_shift_from_ns,325
crux_ebc-func,bench_shift_to_ns,2325
crux_ebc-func,cell_area_um2,9279.47
crux_ebc-func,core_area_um2,24687.6
crux_ebc-func,die_area_um2,25389.6
crux_ebc-func,excepted_endpoints,484
crux_ebc-func,exceptions,12
crux_ebc-func,hold_slack_ns,0.016441
crux_ebc-func,lane_samples_per_kcycle,216.667
crux_ebc-func,max_delays_ns,1.176
crux_ebc-func,period_ns,1.176
crux_ebc-func,power_mw,61.085
crux_ebc-func,setup_slack_ns,0.078622
crux_ebc-func,synth_cells,56028
crux_ebc-func,timed_endpoints,46892
crux_ebc-func,wire_length_um,357009
crux_ebc-shift,bench_block_cycles,5025
crux_ebc-shift,bench_busy_from_ns,1217
crux_ebc-shift,bench_busy_to_ns,18305
crux_ebc-shift,bench_lanes,3
crux_ebc-shift,bench_samples_per_kcycle,650
crux_ebc-shift,bench_shift_from_ns,325
crux_ebc-shift,bench_shift_to_ns,2325
crux_ebc-shift,cell_area_um2,9279.47
crux_ebc-shift,core_area_um2,24687.6
crux_ebc-shift,die_area_um2,25389.6
crux_ebc-shift,excepted_endpoints,484
crux_ebc-shift,exceptions,12
crux_ebc-shift,hold_slack_ns,0.016441
crux_ebc-shift,lane_samples_per_kcycle,216.667
crux_ebc-shift,max_delays_ns,1.176
crux_ebc-shift,period_ns,1.176
crux_ebc-shift,power_mw,35.897
crux_ebc-shift,setup_slack_ns,0.078622
crux_ebc-shift,synth_cells,56028
crux_ebc-shift,timed_endpoints,46892
crux_ebc-shift,wire_length_um,357009
crux_ebc_1ghz-func,bench_block_cycles,5025
crux_ebc_1ghz-func,bench_busy_from_ns,1082
crux_ebc_1ghz-func,bench_busy_to_ns,15613
crux_ebc_1ghz-func,bench_lanes,3
crux_ebc_1ghz-func,bench_samples_per_kcycle,650
crux_ebc_1ghz-func,bench_shift_from_ns,325
crux_ebc_1ghz-func,bench_shift_to_ns,2325
crux_ebc_1ghz-func,cell_area_um2,9398.66
crux_ebc_1ghz-func,core_area_um2,24687.6
crux_ebc_1ghz-func,die_area_um2,25389.6
crux_ebc_1ghz-func,excepted_endpoints,538
crux_ebc_1ghz-func,exceptions,12
crux_ebc_1ghz-func,hold_slack_ns,0.016101
crux_ebc_1ghz-func,lane_samples_per_kcycle,216.667
crux_ebc_1ghz-func,max_delays_ns,1
crux_ebc_1ghz-func,period_ns,1
crux_ebc_1ghz-func,power_mw,71.6748
crux_ebc_1ghz-func,setup_slack_ns,0.037203
crux_ebc_1ghz-func,synth_cells,56973
crux_ebc_1ghz-func,timed_endpoints,47158
crux_ebc_1ghz-func,wire_length_um,361832
crux_ebc_1ghz-shift,bench_block_cycles,5025
crux_ebc_1ghz-shift,bench_busy_from_ns,1082
crux_ebc_1ghz-shift,bench_busy_to_ns,15613
crux_ebc_1ghz-shift,bench_lanes,3
crux_ebc_1ghz-shift,bench_samples_per_kcycle,650
crux_ebc_1ghz-shift,bench_shift_from_ns,325
crux_ebc_1ghz-shift,bench_shift_to_ns,2325
crux_ebc_1ghz-shift,cell_area_um2,9398.66
crux_ebc_1ghz-shift,core_area_um2,24687.6
crux_ebc_1ghz-shift,die_area_um2,25389.6
crux_ebc_1ghz-shift,excepted_endpoints,538
crux_ebc_1ghz-shift,exceptions,12
crux_ebc_1ghz-shift,hold_slack_ns,0.016101
crux_ebc_1ghz-shift,lane_samples_per_kcycle,216.667
crux_ebc_1ghz-shift,max_delays_ns,1
crux_ebc_1ghz-shift,period_ns,1
crux_ebc_1ghz-shift,power_mw,38.9373
crux_ebc_1ghz-shift,setup_slack_ns,0.037203
crux_ebc_1ghz-shift,synth_cells,56973
crux_ebc_1ghz-shift,timed_endpoints,47158
crux_ebc_1ghz-shift,wire_length_um,361832
crux_ebc_4lane-func,bench_block_cycles,5025
crux_ebc_4lane-func,bench_busy_from_ns,1518
crux_ebc_4lane-func,bench_busy_to_ns,17688
crux_ebc_4lane-func,bench_lanes,4
crux_ebc_4lane-func,bench_samples_per_kcycle,868
crux_ebc_4lane-func,bench_shift_from_ns,325
crux_ebc_4lane-func,bench_shift_to_ns,2325
crux_ebc_4lane-func,cell_area_um2,12119.7
crux_ebc_4lane-func,core_area_um2,32279.1
crux_ebc_4lane-func,die_area_um2,33081.1
crux_ebc_4lane-func,excepted_endpoints,630
crux_ebc_4lane-func,exceptions,12
crux_ebc_4lane-func,hold_slack_ns,0.014559
crux_ebc_4lane-func,lane_samples_per_kcycle,217
crux_ebc_4lane-func,max_delays_ns,1.176
crux_ebc_4lane-func,period_ns,1.176
crux_ebc_4lane-func,power_mw,80.668
crux_ebc_4lane-func,setup_slack_ns,0.077025
crux_ebc_4lane-func,synth_cells,71708
crux_ebc_4lane-func,timed_endpoints,60952
crux_ebc_4lane-func,wire_length_um,481060
crux_ebc_4lane-shift,bench_block_cycles,5025
crux_ebc_4lane-shift,bench_busy_from_ns,1518
crux_ebc_4lane-shift,bench_busy_to_ns,17688
crux_ebc_4lane-shift,bench_lanes,4
crux_ebc_4lane-shift,bench_samples_per_kcycle,868
crux_ebc_4lane-shift,bench_shift_from_ns,325
crux_ebc_4lane-shift,bench_shift_to_ns,2325
crux_ebc_4lane-shift,cell_area_um2,12119.7
crux_ebc_4lane-shift,core_area_um2,32279.1
crux_ebc_4lane-shift,die_area_um2,33081.1
crux_ebc_4lane-shift,excepted_endpoints,630
crux_ebc_4lane-shift,exceptions,12
crux_ebc_4lane-shift,hold_slack_ns,0.014559
crux_ebc_4lane-shift,lane_samples_per_kcycle,217
crux_ebc_4lane-shift,max_delays_ns,1.176
crux_ebc_4lane-shift,period_ns,1.176
crux_ebc_4lane-shift,power_mw,48.2717
crux_ebc_4lane-shift,setup_slack_ns,0.077025
crux_ebc_4lane-shift,synth_cells,71708
crux_ebc_4lane-shift,timed_endpoints,60952
crux_ebc_4lane-shift,wire_length_um,481060
crux_ebc_4lane_eco1-func,bench_block_cycles,5025
crux_ebc_4lane_eco1-func,bench_busy_from_ns,1518
crux_ebc_4lane_eco1-func,bench_busy_to_ns,17688
crux_ebc_4lane_eco1-func,bench_lanes,4
crux_ebc_4lane_eco1-func,bench_samples_per_kcycle,868
crux_ebc_4lane_eco1-func,bench_shift_from_ns,325
crux_ebc_4lane_eco1-func,bench_shift_to_ns,2325
crux_ebc_4lane_eco1-func,cell_area_um2,12119.7
crux_ebc_4lane_eco1-func,core_area_um2,32279.1
crux_ebc_4lane_eco1-func,die_area_um2,33081.1
crux_ebc_4lane_eco1-func,excepted_endpoints,630
crux_ebc_4lane_eco1-func,exceptions,12
crux_ebc_4lane_eco1-func,hold_slack_ns,0.014763
crux_ebc_4lane_eco1-func,lane_samples_per_kcycle,217
crux_ebc_4lane_eco1-func,max_delays_ns,1.176
crux_ebc_4lane_eco1-func,period_ns,1.176
crux_ebc_4lane_eco1-func,power_mw,80.6694
crux_ebc_4lane_eco1-func,setup_slack_ns,0.077025
crux_ebc_4lane_eco1-func,synth_cells,72374
crux_ebc_4lane_eco1-func,timed_endpoints,60952
crux_ebc_4lane_eco1-func,wire_length_um,481855
crux_ebc_4lane_eco1-shift,bench_block_cycles,5025
crux_ebc_4lane_eco1-shift,bench_busy_from_ns,1518
crux_ebc_4lane_eco1-shift,bench_busy_to_ns,17688
crux_ebc_4lane_eco1-shift,bench_lanes,4
crux_ebc_4lane_eco1-shift,bench_samples_per_kcycle,868
crux_ebc_4lane_eco1-shift,bench_shift_from_ns,325
crux_ebc_4lane_eco1-shift,bench_shift_to_ns,2325
crux_ebc_4lane_eco1-shift,cell_area_um2,12119.7
crux_ebc_4lane_eco1-shift,core_area_um2,32279.1
crux_ebc_4lane_eco1-shift,die_area_um2,33081.1
crux_ebc_4lane_eco1-shift,excepted_endpoints,630
crux_ebc_4lane_eco1-shift,exceptions,12
crux_ebc_4lane_eco1-shift,hold_slack_ns,0.014763
crux_ebc_4lane_eco1-shift,lane_samples_per_kcycle,217
crux_ebc_4lane_eco1-shift,max_delays_ns,1.176
crux_ebc_4lane_eco1-shift,period_ns,1.176
crux_ebc_4lane_eco1-shift,power_mw,48.2772
crux_ebc_4lane_eco1-shift,setup_slack_ns,0.077025
crux_ebc_4lane_eco1-shift,synth_cells,72374
crux_ebc_4lane_eco1-shift,timed_endpoints,60952
crux_ebc_4lane_eco1-shift,wire_length_um,481855
crux_ebc_eco1-func,bench_block_cycles,5025
crux_ebc_eco1-func,bench_busy_from_ns,1217
crux_ebc_eco1-func,bench_busy_to_ns,18305
crux_ebc_eco1-func,bench_lanes,3
crux_ebc_eco1-func,bench_samples_per_kcycle,650
crux_ebc_eco1-func,bench_shift_from_ns,325
crux_ebc_eco1-func,bench_shift_to_ns,2325
crux_ebc_eco1-func,cell_area_um2,9325.09
crux_ebc_eco1-func,core_area_um2,24687.6
crux_ebc_eco1-func,die_area_um2,25389.6
crux_ebc_eco1-func,excepted_endpoints,550
crux_ebc_eco1-func,exceptions,12
crux_ebc_eco1-func,hold_slack_ns,0.016441
crux_ebc_eco1-func,lane_samples_per_kcycle,216.667
crux_ebc_eco1-func,max_delays_ns,1.176
crux_ebc_eco1-func,period_ns,1.176
crux_ebc_eco1-func,power_mw,61.1571
crux_ebc_eco1-func,setup_slack_ns,0.039558
crux_ebc_eco1-func,synth_cells,56423
crux_ebc_eco1-func,timed_endpoints,47158
crux_ebc_eco1-func,wire_length_um,363367
crux_ebc_eco1-shift,bench_block_cycles,5025
crux_ebc_eco1-shift,bench_busy_from_ns,1217
crux_ebc_eco1-shift,bench_busy_to_ns,18305
crux_ebc_eco1-shift,bench_lanes,3
crux_ebc_eco1-shift,bench_samples_per_kcycle,650
crux_ebc_eco1-shift,bench_shift_from_ns,325
crux_ebc_eco1-shift,bench_shift_to_ns,2325
crux_ebc_eco1-shift,cell_area_um2,9325.09
crux_ebc_eco1-shift,core_area_um2,24687.6
crux_ebc_eco1-shift,die_area_um2,25389.6
crux_ebc_eco1-shift,excepted_endpoints,550
crux_ebc_eco1-shift,exceptions,12
crux_ebc_eco1-shift,hold_slack_ns,0.016441
crux_ebc_eco1-shift,lane_samples_per_kcycle,216.667
crux_ebc_eco1-shift,max_delays_ns,1.176
crux_ebc_eco1-shift,period_ns,1.176
crux_ebc_eco1-shift,power_mw,36.0046
crux_ebc_eco1-shift,setup_slack_ns,0.039558
crux_ebc_eco1-shift,synth_cells,56423
crux_ebc_eco1-shift,timed_endpoints,47158
crux_ebc_eco1-shift,wire_length_um,363367
