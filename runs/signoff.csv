name,figure,value
jcpr,bench_cycles,3755
jcpr,bench_delay_h0_offset_symbol_error_rate,0
jcpr,bench_delay_h0_offset_symbol_errors,0
jcpr,bench_half_ramp_slip_flags,0
jcpr,bench_hold_last_error_symbols,26
jcpr,bench_laser_200k_burst_symbol_error_rate,0.002234
jcpr,bench_laser_200k_burst_symbol_errors,286
jcpr,bench_laser_200k_seed13_symbol_error_rate,0.000758
jcpr,bench_laser_200k_seed13_symbol_errors,97
jcpr,bench_laser_200k_seed21_symbol_error_rate,0.00225
jcpr,bench_laser_200k_seed21_symbol_errors,288
jcpr,bench_laser_200k_seed22_symbol_error_rate,0.001164
jcpr,bench_laser_200k_seed22_symbol_errors,149
jcpr,bench_laser_200k_seed23_symbol_error_rate,0.000531
jcpr,bench_laser_200k_seed23_symbol_errors,68
jcpr,bench_laser_200k_seed24_symbol_error_rate,0.001047
jcpr,bench_laser_200k_seed24_symbol_errors,134
jcpr,bench_laser_200k_seed25_symbol_error_rate,0.000648
jcpr,bench_laser_200k_seed25_symbol_errors,83
jcpr,bench_laser_200k_total_symbol_errors,1105
jcpr,bench_laser_2m_symbol_error_rate,0.525477
jcpr,bench_laser_2m_symbol_errors,67261
jcpr,bench_phase_feedback_cycles,24
jcpr,bench_phase_feedback_delay,7
jcpr,bench_phase_feedback_half,5
jcpr,bench_ramp_10_eighths_symbol_error_rate,1.4e-05
jcpr,bench_ramp_10_eighths_symbol_errors,1
jcpr,bench_ramp_12_eighths_symbol_error_rate,0.020866
jcpr,bench_ramp_12_eighths_symbol_errors,1469
jcpr,bench_ramp_8_eighths_symbol_error_rate,0
jcpr,bench_ramp_8_eighths_symbol_errors,0
jcpr,bench_reset_last_error_symbols,44
jcpr,bench_stimulus_checksum,1.32165e+19
jcpr,bench_symbols_per_cycle,32
jcpr,bench_unwrap_estimate_error,0
jcpr,bench_walk_symbol_error_rate,0
jcpr,cell_area_um2,1465.7
jcpr,core_area_um2,60157.6
jcpr,die_area_um2,61288
jcpr,excepted_endpoints,592
jcpr,exceptions,16
jcpr,hold_slack_ns,0.014798
jcpr,max_delays_ns,0.941
jcpr,period_ns,0.941
jcpr,power_mw,295.806
jcpr,setup_slack_ns,0.024879
jcpr,synth_cells,5954
jcpr,timed_endpoints,10444
jcpr,wire_length_um,88018
jcpr_follow,bench_cycles,3755
jcpr_follow,bench_delay_h0_offset_symbol_error_rate,0
jcpr_follow,bench_delay_h0_offset_symbol_errors,0
jcpr_follow,bench_hold_last_error_symbols,26
jcpr_follow,bench_laser_200k_burst_symbol_error_rate,0.002234
jcpr_follow,bench_laser_200k_burst_symbol_errors,286
jcpr_follow,bench_laser_200k_seed13_symbol_error_rate,0.000758
jcpr_follow,bench_laser_200k_seed13_symbol_errors,97
jcpr_follow,bench_laser_200k_seed21_symbol_error_rate,0.00225
jcpr_follow,bench_laser_200k_seed21_symbol_errors,288
jcpr_follow,bench_laser_200k_seed22_symbol_error_rate,0.001164
jcpr_follow,bench_laser_200k_seed22_symbol_errors,149
jcpr_follow,bench_laser_200k_seed23_symbol_error_rate,0.000531
jcpr_follow,bench_laser_200k_seed23_symbol_errors,68
jcpr_follow,bench_laser_200k_seed24_symbol_error_rate,0.001047
jcpr_follow,bench_laser_200k_seed24_symbol_errors,134
jcpr_follow,bench_laser_200k_seed25_symbol_error_rate,0.000648
jcpr_follow,bench_laser_200k_seed25_symbol_errors,83
jcpr_follow,bench_laser_200k_total_symbol_errors,1105
jcpr_follow,bench_laser_2m_symbol_error_rate,0.525477
jcpr_follow,bench_laser_2m_symbol_errors,67261
jcpr_follow,bench_phase_feedback_cycles,24
jcpr_follow,bench_phase_feedback_delay,7
jcpr_follow,bench_phase_feedback_half,5
jcpr_follow,bench_ramp_10_eighths_symbol_error_rate,1.4e-05
jcpr_follow,bench_ramp_10_eighths_symbol_errors,1
jcpr_follow,bench_ramp_12_eighths_symbol_error_rate,0.020866
jcpr_follow,bench_ramp_12_eighths_symbol_errors,1469
jcpr_follow,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_follow,bench_ramp_8_eighths_symbol_errors,0
jcpr_follow,bench_reset_last_error_symbols,44
jcpr_follow,bench_stimulus_checksum,1.32165e+19
jcpr_follow,bench_symbols_per_cycle,32
jcpr_follow,bench_unwrap_estimate_error,0
jcpr_follow,bench_walk_symbol_error_rate,0
jcpr_follow,cell_area_um2,1344.23
jcpr_follow,cells_moved_pct,0
jcpr_follow,core_area_um2,60157.6
jcpr_follow,die_area_um2,61288
jcpr_follow,excepted_endpoints,1004
jcpr_follow,exceptions,16
jcpr_follow,hold_slack_ns,0.012334
jcpr_follow,max_delays_ns,0.941
jcpr_follow,period_ns,0.941
jcpr_follow,power_mw,296.41
jcpr_follow,setup_slack_ns,0.013422
jcpr_follow,synth_cells,5080
jcpr_follow,timed_endpoints,9612
jcpr_follow,wire_length_um,83819.5
jcpr_g1125,bench_cycles,3830
jcpr_g1125,bench_delay_h0_offset_symbol_error_rate,0
jcpr_g1125,bench_delay_h0_offset_symbol_errors,0
jcpr_g1125,bench_half_ramp_slip_flags,0
jcpr_g1125,bench_hold_last_error_symbols,25
jcpr_g1125,bench_laser_200k_burst_symbol_error_rate,0.002234
jcpr_g1125,bench_laser_200k_burst_symbol_errors,286
jcpr_g1125,bench_laser_200k_seed13_symbol_error_rate,0.000758
jcpr_g1125,bench_laser_200k_seed13_symbol_errors,97
jcpr_g1125,bench_laser_200k_seed21_symbol_error_rate,0.00225
jcpr_g1125,bench_laser_200k_seed21_symbol_errors,288
jcpr_g1125,bench_laser_200k_seed22_symbol_error_rate,0.001164
jcpr_g1125,bench_laser_200k_seed22_symbol_errors,149
jcpr_g1125,bench_laser_200k_seed23_symbol_error_rate,0.000531
jcpr_g1125,bench_laser_200k_seed23_symbol_errors,68
jcpr_g1125,bench_laser_200k_seed24_symbol_error_rate,0.001047
jcpr_g1125,bench_laser_200k_seed24_symbol_errors,134
jcpr_g1125,bench_laser_200k_seed25_symbol_error_rate,0.000648
jcpr_g1125,bench_laser_200k_seed25_symbol_errors,83
jcpr_g1125,bench_laser_200k_total_symbol_errors,1105
jcpr_g1125,bench_laser_2m_symbol_error_rate,0.525477
jcpr_g1125,bench_laser_2m_symbol_errors,67261
jcpr_g1125,bench_phase_feedback_cycles,24
jcpr_g1125,bench_phase_feedback_delay,7
jcpr_g1125,bench_phase_feedback_half,5
jcpr_g1125,bench_ramp_10_eighths_symbol_error_rate,0
jcpr_g1125,bench_ramp_10_eighths_symbol_errors,0
jcpr_g1125,bench_ramp_12_eighths_symbol_error_rate,0.020767
jcpr_g1125,bench_ramp_12_eighths_symbol_errors,1462
jcpr_g1125,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_g1125,bench_ramp_8_eighths_symbol_errors,0
jcpr_g1125,bench_reset_last_error_symbols,45
jcpr_g1125,bench_stimulus_checksum,1.24856e+19
jcpr_g1125,bench_symbols_per_cycle,32
jcpr_g1125,bench_unwrap_estimate_error,0
jcpr_g1125,bench_walk_symbol_error_rate,0
jcpr_g1125,cell_area_um2,1461.64
jcpr_g1125,core_area_um2,60157.6
jcpr_g1125,die_area_um2,61288
jcpr_g1125,excepted_endpoints,592
jcpr_g1125,exceptions,16
jcpr_g1125,hold_slack_ns,0.009793
jcpr_g1125,max_delays_ns,0.888
jcpr_g1125,period_ns,0.888
jcpr_g1125,power_mw,310.962
jcpr_g1125,setup_slack_ns,0.014285
jcpr_g1125,synth_cells,5919
jcpr_g1125,timed_endpoints,10444
jcpr_g1125,wire_length_um,87409.4
jcpr_g1125_pilot,bench_cycles,3830
jcpr_g1125_pilot,bench_delay_h0_offset_symbol_error_rate,0
jcpr_g1125_pilot,bench_delay_h0_offset_symbol_errors,0
jcpr_g1125_pilot,bench_half_ramp_slip_flags,0
jcpr_g1125_pilot,bench_hold_last_error_symbols,36
jcpr_g1125_pilot,bench_laser_200k_burst_symbol_error_rate,0.002242
jcpr_g1125_pilot,bench_laser_200k_burst_symbol_errors,287
jcpr_g1125_pilot,bench_laser_200k_seed13_symbol_error_rate,0.00075
jcpr_g1125_pilot,bench_laser_200k_seed13_symbol_errors,96
jcpr_g1125_pilot,bench_laser_200k_seed21_symbol_error_rate,0.002477
jcpr_g1125_pilot,bench_laser_200k_seed21_symbol_errors,317
jcpr_g1125_pilot,bench_laser_200k_seed22_symbol_error_rate,0.001148
jcpr_g1125_pilot,bench_laser_200k_seed22_symbol_errors,147
jcpr_g1125_pilot,bench_laser_200k_seed23_symbol_error_rate,0.000703
jcpr_g1125_pilot,bench_laser_200k_seed23_symbol_errors,90
jcpr_g1125_pilot,bench_laser_200k_seed24_symbol_error_rate,0.001125
jcpr_g1125_pilot,bench_laser_200k_seed24_symbol_errors,144
jcpr_g1125_pilot,bench_laser_200k_seed25_symbol_error_rate,0.000812
jcpr_g1125_pilot,bench_laser_200k_seed25_symbol_errors,104
jcpr_g1125_pilot,bench_laser_200k_total_symbol_errors,1185
jcpr_g1125_pilot,bench_laser_2m_symbol_error_rate,0.183148
jcpr_g1125_pilot,bench_laser_2m_symbol_errors,23443
jcpr_g1125_pilot,bench_phase_feedback_cycles,24
jcpr_g1125_pilot,bench_phase_feedback_delay,7
jcpr_g1125_pilot,bench_phase_feedback_half,5
jcpr_g1125_pilot,bench_pilot_quadrant_misses,0
jcpr_g1125_pilot,bench_ramp_10_eighths_symbol_error_rate,2.8e-05
jcpr_g1125_pilot,bench_ramp_10_eighths_symbol_errors,2
jcpr_g1125_pilot,bench_ramp_12_eighths_symbol_error_rate,0.023253
jcpr_g1125_pilot,bench_ramp_12_eighths_symbol_errors,1637
jcpr_g1125_pilot,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_g1125_pilot,bench_ramp_8_eighths_symbol_errors,0
jcpr_g1125_pilot,bench_reset_last_error_symbols,45
jcpr_g1125_pilot,bench_stimulus_checksum,1.29674e+19
jcpr_g1125_pilot,bench_symbols_per_cycle,32
jcpr_g1125_pilot,bench_unwrap_estimate_error,0
jcpr_g1125_pilot,bench_walk_symbol_error_rate,0
jcpr_g1125_pilot,bench_wrap_spin_delay_writes,63
jcpr_g1125_pilot,bench_wrap_spin_edges,1
jcpr_g1125_pilot,bench_wrap_spin_spins,18
jcpr_g1125_pilot,cell_area_um2,1461.64
jcpr_g1125_pilot,core_area_um2,60157.6
jcpr_g1125_pilot,die_area_um2,61288
jcpr_g1125_pilot,excepted_endpoints,592
jcpr_g1125_pilot,exceptions,16
jcpr_g1125_pilot,hold_slack_ns,0.009793
jcpr_g1125_pilot,max_delays_ns,0.888
jcpr_g1125_pilot,period_ns,0.888
jcpr_g1125_pilot,power_mw,311.186
jcpr_g1125_pilot,setup_slack_ns,0.014285
jcpr_g1125_pilot,synth_cells,5919
jcpr_g1125_pilot,timed_endpoints,10444
jcpr_g1125_pilot,wire_length_um,87409.4
jcpr_part,bench_cycles,3755
jcpr_part,bench_delay_h0_offset_symbol_error_rate,0
jcpr_part,bench_delay_h0_offset_symbol_errors,0
jcpr_part,bench_hold_last_error_symbols,26
jcpr_part,bench_laser_200k_burst_symbol_error_rate,0.002234
jcpr_part,bench_laser_200k_burst_symbol_errors,286
jcpr_part,bench_laser_200k_seed13_symbol_error_rate,0.000758
jcpr_part,bench_laser_200k_seed13_symbol_errors,97
jcpr_part,bench_laser_200k_seed21_symbol_error_rate,0.00225
jcpr_part,bench_laser_200k_seed21_symbol_errors,288
jcpr_part,bench_laser_200k_seed22_symbol_error_rate,0.001164
jcpr_part,bench_laser_200k_seed22_symbol_errors,149
jcpr_part,bench_laser_200k_seed23_symbol_error_rate,0.000531
jcpr_part,bench_laser_200k_seed23_symbol_errors,68
jcpr_part,bench_laser_200k_seed24_symbol_error_rate,0.001047
jcpr_part,bench_laser_200k_seed24_symbol_errors,134
jcpr_part,bench_laser_200k_seed25_symbol_error_rate,0.000648
jcpr_part,bench_laser_200k_seed25_symbol_errors,83
jcpr_part,bench_laser_200k_total_symbol_errors,1105
jcpr_part,bench_laser_2m_symbol_error_rate,0.525477
jcpr_part,bench_laser_2m_symbol_errors,67261
jcpr_part,bench_phase_feedback_cycles,24
jcpr_part,bench_phase_feedback_delay,7
jcpr_part,bench_phase_feedback_half,5
jcpr_part,bench_ramp_10_eighths_symbol_error_rate,1.4e-05
jcpr_part,bench_ramp_10_eighths_symbol_errors,1
jcpr_part,bench_ramp_12_eighths_symbol_error_rate,0.020866
jcpr_part,bench_ramp_12_eighths_symbol_errors,1469
jcpr_part,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_part,bench_ramp_8_eighths_symbol_errors,0
jcpr_part,bench_reset_last_error_symbols,44
jcpr_part,bench_stimulus_checksum,1.32165e+19
jcpr_part,bench_symbols_per_cycle,32
jcpr_part,bench_unwrap_estimate_error,0
jcpr_part,bench_walk_symbol_error_rate,0
jcpr_part,cell_area_um2,4248.35
jcpr_part,core_area_um2,10045.4
jcpr_part,die_area_um2,10498.6
jcpr_part,excepted_endpoints,0
jcpr_part,exceptions,2
jcpr_part,hold_slack_ns,0.010161
jcpr_part,period_ns,0.941
jcpr_part,power_mw,68.0223
jcpr_part,setup_slack_ns,0.032676
jcpr_part,synth_cells,26310
jcpr_part,timed_endpoints,17578
jcpr_part,wire_length_um,118286
jcpr_part_follow,bench_cycles,3755
jcpr_part_follow,bench_delay_h0_offset_symbol_error_rate,0
jcpr_part_follow,bench_delay_h0_offset_symbol_errors,0
jcpr_part_follow,bench_hold_last_error_symbols,26
jcpr_part_follow,bench_laser_200k_burst_symbol_error_rate,0.002234
jcpr_part_follow,bench_laser_200k_burst_symbol_errors,286
jcpr_part_follow,bench_laser_200k_seed13_symbol_error_rate,0.000758
jcpr_part_follow,bench_laser_200k_seed13_symbol_errors,97
jcpr_part_follow,bench_laser_200k_seed21_symbol_error_rate,0.00225
jcpr_part_follow,bench_laser_200k_seed21_symbol_errors,288
jcpr_part_follow,bench_laser_200k_seed22_symbol_error_rate,0.001164
jcpr_part_follow,bench_laser_200k_seed22_symbol_errors,149
jcpr_part_follow,bench_laser_200k_seed23_symbol_error_rate,0.000531
jcpr_part_follow,bench_laser_200k_seed23_symbol_errors,68
jcpr_part_follow,bench_laser_200k_seed24_symbol_error_rate,0.001047
jcpr_part_follow,bench_laser_200k_seed24_symbol_errors,134
jcpr_part_follow,bench_laser_200k_seed25_symbol_error_rate,0.000648
jcpr_part_follow,bench_laser_200k_seed25_symbol_errors,83
jcpr_part_follow,bench_laser_200k_total_symbol_errors,1105
jcpr_part_follow,bench_laser_2m_symbol_error_rate,0.525477
jcpr_part_follow,bench_laser_2m_symbol_errors,67261
jcpr_part_follow,bench_phase_feedback_cycles,24
jcpr_part_follow,bench_phase_feedback_delay,7
jcpr_part_follow,bench_phase_feedback_half,5
jcpr_part_follow,bench_ramp_10_eighths_symbol_error_rate,1.4e-05
jcpr_part_follow,bench_ramp_10_eighths_symbol_errors,1
jcpr_part_follow,bench_ramp_12_eighths_symbol_error_rate,0.020866
jcpr_part_follow,bench_ramp_12_eighths_symbol_errors,1469
jcpr_part_follow,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_part_follow,bench_ramp_8_eighths_symbol_errors,0
jcpr_part_follow,bench_reset_last_error_symbols,44
jcpr_part_follow,bench_stimulus_checksum,1.32165e+19
jcpr_part_follow,bench_symbols_per_cycle,32
jcpr_part_follow,bench_unwrap_estimate_error,0
jcpr_part_follow,bench_walk_symbol_error_rate,0
jcpr_part_follow,cell_area_um2,4178.32
jcpr_part_follow,cells_moved_pct,0
jcpr_part_follow,core_area_um2,10045.4
jcpr_part_follow,die_area_um2,10498.6
jcpr_part_follow,excepted_endpoints,0
jcpr_part_follow,exceptions,2
jcpr_part_follow,hold_slack_ns,0.010215
jcpr_part_follow,period_ns,0.941
jcpr_part_follow,power_mw,68.2448
jcpr_part_follow,setup_slack_ns,0.021201
jcpr_part_follow,synth_cells,26060
jcpr_part_follow,timed_endpoints,17498
jcpr_part_follow,wire_length_um,115379
jcpr_part_g1125,bench_cycles,3830
jcpr_part_g1125,bench_delay_h0_offset_symbol_error_rate,0
jcpr_part_g1125,bench_delay_h0_offset_symbol_errors,0
jcpr_part_g1125,bench_hold_last_error_symbols,25
jcpr_part_g1125,bench_laser_200k_burst_symbol_error_rate,0.002234
jcpr_part_g1125,bench_laser_200k_burst_symbol_errors,286
jcpr_part_g1125,bench_laser_200k_seed13_symbol_error_rate,0.000758
jcpr_part_g1125,bench_laser_200k_seed13_symbol_errors,97
jcpr_part_g1125,bench_laser_200k_seed21_symbol_error_rate,0.00225
jcpr_part_g1125,bench_laser_200k_seed21_symbol_errors,288
jcpr_part_g1125,bench_laser_200k_seed22_symbol_error_rate,0.001164
jcpr_part_g1125,bench_laser_200k_seed22_symbol_errors,149
jcpr_part_g1125,bench_laser_200k_seed23_symbol_error_rate,0.000531
jcpr_part_g1125,bench_laser_200k_seed23_symbol_errors,68
jcpr_part_g1125,bench_laser_200k_seed24_symbol_error_rate,0.001047
jcpr_part_g1125,bench_laser_200k_seed24_symbol_errors,134
jcpr_part_g1125,bench_laser_200k_seed25_symbol_error_rate,0.000648
jcpr_part_g1125,bench_laser_200k_seed25_symbol_errors,83
jcpr_part_g1125,bench_laser_200k_total_symbol_errors,1105
jcpr_part_g1125,bench_laser_2m_symbol_error_rate,0.525477
jcpr_part_g1125,bench_laser_2m_symbol_errors,67261
jcpr_part_g1125,bench_phase_feedback_cycles,24
jcpr_part_g1125,bench_phase_feedback_delay,7
jcpr_part_g1125,bench_phase_feedback_half,5
jcpr_part_g1125,bench_ramp_10_eighths_symbol_error_rate,0
jcpr_part_g1125,bench_ramp_10_eighths_symbol_errors,0
jcpr_part_g1125,bench_ramp_12_eighths_symbol_error_rate,0.020767
jcpr_part_g1125,bench_ramp_12_eighths_symbol_errors,1462
jcpr_part_g1125,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_part_g1125,bench_ramp_8_eighths_symbol_errors,0
jcpr_part_g1125,bench_reset_last_error_symbols,45
jcpr_part_g1125,bench_stimulus_checksum,1.24856e+19
jcpr_part_g1125,bench_symbols_per_cycle,32
jcpr_part_g1125,bench_unwrap_estimate_error,0
jcpr_part_g1125,bench_walk_symbol_error_rate,0
jcpr_part_g1125,cell_area_um2,4210
jcpr_part_g1125,core_area_um2,10045.4
jcpr_part_g1125,die_area_um2,10498.6
jcpr_part_g1125,excepted_endpoints,0
jcpr_part_g1125,exceptions,2
jcpr_part_g1125,hold_slack_ns,0.00998
jcpr_part_g1125,period_ns,0.888
jcpr_part_g1125,power_mw,71.5058
jcpr_part_g1125,setup_slack_ns,0.038518
jcpr_part_g1125,synth_cells,25339
jcpr_part_g1125,timed_endpoints,17578
jcpr_part_g1125,wire_length_um,118156
jcpr_part_g1125_pilot,bench_cycles,3830
jcpr_part_g1125_pilot,bench_delay_h0_offset_symbol_error_rate,0
jcpr_part_g1125_pilot,bench_delay_h0_offset_symbol_errors,0
jcpr_part_g1125_pilot,bench_hold_last_error_symbols,36
jcpr_part_g1125_pilot,bench_laser_200k_burst_symbol_error_rate,0.002242
jcpr_part_g1125_pilot,bench_laser_200k_burst_symbol_errors,287
jcpr_part_g1125_pilot,bench_laser_200k_seed13_symbol_error_rate,0.00075
jcpr_part_g1125_pilot,bench_laser_200k_seed13_symbol_errors,96
jcpr_part_g1125_pilot,bench_laser_200k_seed21_symbol_error_rate,0.002477
jcpr_part_g1125_pilot,bench_laser_200k_seed21_symbol_errors,317
jcpr_part_g1125_pilot,bench_laser_200k_seed22_symbol_error_rate,0.001148
jcpr_part_g1125_pilot,bench_laser_200k_seed22_symbol_errors,147
jcpr_part_g1125_pilot,bench_laser_200k_seed23_symbol_error_rate,0.000703
jcpr_part_g1125_pilot,bench_laser_200k_seed23_symbol_errors,90
jcpr_part_g1125_pilot,bench_laser_200k_seed24_symbol_error_rate,0.001125
jcpr_part_g1125_pilot,bench_laser_200k_seed24_symbol_errors,144
jcpr_part_g1125_pilot,bench_laser_200k_seed25_symbol_error_rate,0.000812
jcpr_part_g1125_pilot,bench_laser_200k_seed25_symbol_errors,104
jcpr_part_g1125_pilot,bench_laser_200k_total_symbol_errors,1185
jcpr_part_g1125_pilot,bench_laser_2m_symbol_error_rate,0.183148
jcpr_part_g1125_pilot,bench_laser_2m_symbol_errors,23443
jcpr_part_g1125_pilot,bench_phase_feedback_cycles,24
jcpr_part_g1125_pilot,bench_phase_feedback_delay,7
jcpr_part_g1125_pilot,bench_phase_feedback_half,5
jcpr_part_g1125_pilot,bench_pilot_quadrant_misses,0
jcpr_part_g1125_pilot,bench_ramp_10_eighths_symbol_error_rate,2.8e-05
jcpr_part_g1125_pilot,bench_ramp_10_eighths_symbol_errors,2
jcpr_part_g1125_pilot,bench_ramp_12_eighths_symbol_error_rate,0.023253
jcpr_part_g1125_pilot,bench_ramp_12_eighths_symbol_errors,1637
jcpr_part_g1125_pilot,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_part_g1125_pilot,bench_ramp_8_eighths_symbol_errors,0
jcpr_part_g1125_pilot,bench_reset_last_error_symbols,45
jcpr_part_g1125_pilot,bench_stimulus_checksum,1.29674e+19
jcpr_part_g1125_pilot,bench_symbols_per_cycle,32
jcpr_part_g1125_pilot,bench_unwrap_estimate_error,0
jcpr_part_g1125_pilot,bench_walk_symbol_error_rate,0
jcpr_part_g1125_pilot,bench_wrap_spin_delay_writes,63
jcpr_part_g1125_pilot,bench_wrap_spin_edges,1
jcpr_part_g1125_pilot,bench_wrap_spin_spins,18
jcpr_part_g1125_pilot,cell_area_um2,4210
jcpr_part_g1125_pilot,core_area_um2,10045.4
jcpr_part_g1125_pilot,die_area_um2,10498.6
jcpr_part_g1125_pilot,excepted_endpoints,0
jcpr_part_g1125_pilot,exceptions,2
jcpr_part_g1125_pilot,hold_slack_ns,0.00998
jcpr_part_g1125_pilot,period_ns,0.888
jcpr_part_g1125_pilot,power_mw,71.562
jcpr_part_g1125_pilot,setup_slack_ns,0.012801
jcpr_part_g1125_pilot,synth_cells,25462
jcpr_part_g1125_pilot,timed_endpoints,17608
jcpr_part_g1125_pilot,wire_length_um,120299
jcpr_part_pilot,bench_cycles,3755
jcpr_part_pilot,bench_delay_h0_offset_symbol_error_rate,0
jcpr_part_pilot,bench_delay_h0_offset_symbol_errors,0
jcpr_part_pilot,bench_hold_last_error_symbols,36
jcpr_part_pilot,bench_laser_200k_burst_symbol_error_rate,0.002242
jcpr_part_pilot,bench_laser_200k_burst_symbol_errors,287
jcpr_part_pilot,bench_laser_200k_seed13_symbol_error_rate,0.00075
jcpr_part_pilot,bench_laser_200k_seed13_symbol_errors,96
jcpr_part_pilot,bench_laser_200k_seed21_symbol_error_rate,0.002477
jcpr_part_pilot,bench_laser_200k_seed21_symbol_errors,317
jcpr_part_pilot,bench_laser_200k_seed22_symbol_error_rate,0.001148
jcpr_part_pilot,bench_laser_200k_seed22_symbol_errors,147
jcpr_part_pilot,bench_laser_200k_seed23_symbol_error_rate,0.000703
jcpr_part_pilot,bench_laser_200k_seed23_symbol_errors,90
jcpr_part_pilot,bench_laser_200k_seed24_symbol_error_rate,0.001125
jcpr_part_pilot,bench_laser_200k_seed24_symbol_errors,144
jcpr_part_pilot,bench_laser_200k_seed25_symbol_error_rate,0.000812
jcpr_part_pilot,bench_laser_200k_seed25_symbol_errors,104
jcpr_part_pilot,bench_laser_200k_total_symbol_errors,1185
jcpr_part_pilot,bench_laser_2m_symbol_error_rate,0.183148
jcpr_part_pilot,bench_laser_2m_symbol_errors,23443
jcpr_part_pilot,bench_phase_feedback_cycles,24
jcpr_part_pilot,bench_phase_feedback_delay,7
jcpr_part_pilot,bench_phase_feedback_half,5
jcpr_part_pilot,bench_pilot_quadrant_misses,0
jcpr_part_pilot,bench_ramp_10_eighths_symbol_error_rate,2.8e-05
jcpr_part_pilot,bench_ramp_10_eighths_symbol_errors,2
jcpr_part_pilot,bench_ramp_12_eighths_symbol_error_rate,0.02331
jcpr_part_pilot,bench_ramp_12_eighths_symbol_errors,1641
jcpr_part_pilot,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_part_pilot,bench_ramp_8_eighths_symbol_errors,0
jcpr_part_pilot,bench_reset_last_error_symbols,44
jcpr_part_pilot,bench_stimulus_checksum,1.58134e+19
jcpr_part_pilot,bench_symbols_per_cycle,32
jcpr_part_pilot,bench_unwrap_estimate_error,0
jcpr_part_pilot,bench_walk_symbol_error_rate,0
jcpr_part_pilot,bench_wrap_spin_delay_writes,162
jcpr_part_pilot,bench_wrap_spin_edges,1
jcpr_part_pilot,bench_wrap_spin_spins,43
jcpr_part_pilot,cell_area_um2,4248.35
jcpr_part_pilot,core_area_um2,10045.4
jcpr_part_pilot,die_area_um2,10498.6
jcpr_part_pilot,excepted_endpoints,0
jcpr_part_pilot,exceptions,2
jcpr_part_pilot,hold_slack_ns,0.010161
jcpr_part_pilot,period_ns,0.941
jcpr_part_pilot,power_mw,68.0611
jcpr_part_pilot,setup_slack_ns,0.032677
jcpr_part_pilot,synth_cells,26426
jcpr_part_pilot,timed_endpoints,17608
jcpr_part_pilot,wire_length_um,119803
jcpr_pilot,bench_cycles,3755
jcpr_pilot,bench_delay_h0_offset_symbol_error_rate,0
jcpr_pilot,bench_delay_h0_offset_symbol_errors,0
jcpr_pilot,bench_half_ramp_slip_flags,0
jcpr_pilot,bench_hold_last_error_symbols,36
jcpr_pilot,bench_laser_200k_burst_symbol_error_rate,0.002242
jcpr_pilot,bench_laser_200k_burst_symbol_errors,287
jcpr_pilot,bench_laser_200k_seed13_symbol_error_rate,0.00075
jcpr_pilot,bench_laser_200k_seed13_symbol_errors,96
jcpr_pilot,bench_laser_200k_seed21_symbol_error_rate,0.002477
jcpr_pilot,bench_laser_200k_seed21_symbol_errors,317
jcpr_pilot,bench_laser_200k_seed22_symbol_error_rate,0.001148
jcpr_pilot,bench_laser_200k_seed22_symbol_errors,147
jcpr_pilot,bench_laser_200k_seed23_symbol_error_rate,0.000703
jcpr_pilot,bench_laser_200k_seed23_symbol_errors,90
jcpr_pilot,bench_laser_200k_seed24_symbol_error_rate,0.001125
jcpr_pilot,bench_laser_200k_seed24_symbol_errors,144
jcpr_pilot,bench_laser_200k_seed25_symbol_error_rate,0.000812
jcpr_pilot,bench_laser_200k_seed25_symbol_errors,104
jcpr_pilot,bench_laser_200k_total_symbol_errors,1185
jcpr_pilot,bench_laser_2m_symbol_error_rate,0.183148
jcpr_pilot,bench_laser_2m_symbol_errors,23443
jcpr_pilot,bench_phase_feedback_cycles,24
jcpr_pilot,bench_phase_feedback_delay,7
jcpr_pilot,bench_phase_feedback_half,5
jcpr_pilot,bench_pilot_quadrant_misses,0
jcpr_pilot,bench_ramp_10_eighths_symbol_error_rate,2.8e-05
jcpr_pilot,bench_ramp_10_eighths_symbol_errors,2
jcpr_pilot,bench_ramp_12_eighths_symbol_error_rate,0.02331
jcpr_pilot,bench_ramp_12_eighths_symbol_errors,1641
jcpr_pilot,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_pilot,bench_ramp_8_eighths_symbol_errors,0
jcpr_pilot,bench_reset_last_error_symbols,44
jcpr_pilot,bench_stimulus_checksum,1.58134e+19
jcpr_pilot,bench_symbols_per_cycle,32
jcpr_pilot,bench_unwrap_estimate_error,0
jcpr_pilot,bench_walk_symbol_error_rate,0
jcpr_pilot,bench_wrap_spin_delay_writes,162
jcpr_pilot,bench_wrap_spin_edges,1
jcpr_pilot,bench_wrap_spin_spins,43
jcpr_pilot,cell_area_um2,1465.7
jcpr_pilot,core_area_um2,60157.6
jcpr_pilot,die_area_um2,61288
jcpr_pilot,excepted_endpoints,592
jcpr_pilot,exceptions,16
jcpr_pilot,hold_slack_ns,0.014798
jcpr_pilot,max_delays_ns,0.941
jcpr_pilot,period_ns,0.941
jcpr_pilot,power_mw,295.957
jcpr_pilot,setup_slack_ns,0.024879
jcpr_pilot,synth_cells,5954
jcpr_pilot,timed_endpoints,10444
jcpr_pilot,wire_length_um,88018
