name,figure,value
jcpr,bench_cycles,3755
jcpr,bench_delay_h0_offset_symbol_error_rate,0
jcpr,bench_delay_h0_offset_symbol_errors,0
jcpr,bench_hold_last_error_symbols,2
jcpr,bench_laser_200k_symbol_error_rate,0.001141
jcpr,bench_laser_200k_symbol_errors,146
jcpr,bench_laser_2m_symbol_error_rate,0.229508
jcpr,bench_laser_2m_symbol_errors,29377
jcpr,bench_phase_feedback_cycles,24
jcpr,bench_phase_feedback_delay,7
jcpr,bench_phase_feedback_half,5
jcpr,bench_ramp_10_eighths_symbol_error_rate,4.3e-05
jcpr,bench_ramp_10_eighths_symbol_errors,3
jcpr,bench_ramp_12_eighths_symbol_error_rate,0.015426
jcpr,bench_ramp_12_eighths_symbol_errors,1086
jcpr,bench_ramp_8_eighths_symbol_error_rate,0
jcpr,bench_ramp_8_eighths_symbol_errors,0
jcpr,bench_reset_last_error_symbols,35
jcpr,bench_symbols_per_cycle,32
jcpr,bench_unwrap_estimate_error,0
jcpr,bench_walk_symbol_error_rate,0
jcpr,cell_area_um2,1344.23
jcpr,core_area_um2,60157.6
jcpr,die_area_um2,61288
jcpr,excepted_endpoints,1004
jcpr,exceptions,16
jcpr,hold_slack_ns,0.012334
jcpr,max_delays_ns,0.941
jcpr,period_ns,0.941
jcpr,power_mw,295.714
jcpr,setup_slack_ns,0.013422
jcpr,synth_cells,5080
jcpr,timed_endpoints,9612
jcpr,wire_length_um,83819.5
jcpr_part,bench_cycles,3755
jcpr_part,bench_delay_h0_offset_symbol_error_rate,0
jcpr_part,bench_delay_h0_offset_symbol_errors,0
jcpr_part,bench_hold_last_error_symbols,2
jcpr_part,bench_laser_200k_symbol_error_rate,0.001141
jcpr_part,bench_laser_200k_symbol_errors,146
jcpr_part,bench_laser_2m_symbol_error_rate,0.229508
jcpr_part,bench_laser_2m_symbol_errors,29377
jcpr_part,bench_phase_feedback_cycles,24
jcpr_part,bench_phase_feedback_delay,7
jcpr_part,bench_phase_feedback_half,5
jcpr_part,bench_ramp_10_eighths_symbol_error_rate,4.3e-05
jcpr_part,bench_ramp_10_eighths_symbol_errors,3
jcpr_part,bench_ramp_12_eighths_symbol_error_rate,0.015426
jcpr_part,bench_ramp_12_eighths_symbol_errors,1086
jcpr_part,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_part,bench_ramp_8_eighths_symbol_errors,0
jcpr_part,bench_reset_last_error_symbols,35
jcpr_part,bench_symbols_per_cycle,32
jcpr_part,bench_unwrap_estimate_error,0
jcpr_part,bench_walk_symbol_error_rate,0
jcpr_part,cell_area_um2,4169.43
jcpr_part,core_area_um2,10045.4
jcpr_part,die_area_um2,10498.6
jcpr_part,excepted_endpoints,0
jcpr_part,exceptions,2
jcpr_part,hold_slack_ns,0.010229
jcpr_part,period_ns,0.941
jcpr_part,power_mw,68.0592
jcpr_part,setup_slack_ns,0.029645
jcpr_part,synth_cells,26016
jcpr_part,timed_endpoints,17498
jcpr_part,wire_length_um,114962
jcpr_part_pilot,bench_cycles,3755
jcpr_part_pilot,bench_delay_h0_offset_symbol_error_rate,0
jcpr_part_pilot,bench_delay_h0_offset_symbol_errors,0
jcpr_part_pilot,bench_hold_last_error_symbols,29
jcpr_part_pilot,bench_laser_200k_symbol_error_rate,0.00125
jcpr_part_pilot,bench_laser_200k_symbol_errors,160
jcpr_part_pilot,bench_laser_2m_symbol_error_rate,0.246695
jcpr_part_pilot,bench_laser_2m_symbol_errors,31577
jcpr_part_pilot,bench_phase_feedback_cycles,24
jcpr_part_pilot,bench_phase_feedback_delay,7
jcpr_part_pilot,bench_phase_feedback_half,5
jcpr_part_pilot,bench_ramp_10_eighths_symbol_error_rate,1.4e-05
jcpr_part_pilot,bench_ramp_10_eighths_symbol_errors,1
jcpr_part_pilot,bench_ramp_12_eighths_symbol_error_rate,0.020057
jcpr_part_pilot,bench_ramp_12_eighths_symbol_errors,1412
jcpr_part_pilot,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_part_pilot,bench_ramp_8_eighths_symbol_errors,0
jcpr_part_pilot,bench_reset_last_error_symbols,35
jcpr_part_pilot,bench_symbols_per_cycle,32
jcpr_part_pilot,bench_unwrap_estimate_error,0
jcpr_part_pilot,bench_walk_symbol_error_rate,0
jcpr_part_pilot,cell_area_um2,4183.16
jcpr_part_pilot,cells_moved_pct,0
jcpr_part_pilot,core_area_um2,10045.4
jcpr_part_pilot,die_area_um2,10498.6
jcpr_part_pilot,excepted_endpoints,0
jcpr_part_pilot,exceptions,2
jcpr_part_pilot,hold_slack_ns,0.008837
jcpr_part_pilot,period_ns,0.941
jcpr_part_pilot,power_mw,68.1426
jcpr_part_pilot,setup_slack_ns,0.03039
jcpr_part_pilot,synth_cells,26531
jcpr_part_pilot,timed_endpoints,17558
jcpr_part_pilot,wire_length_um,116975
jcpr_pilot,bench_cycles,3755
jcpr_pilot,bench_delay_h0_offset_symbol_error_rate,0
jcpr_pilot,bench_delay_h0_offset_symbol_errors,0
jcpr_pilot,bench_hold_last_error_symbols,29
jcpr_pilot,bench_laser_200k_symbol_error_rate,0.00125
jcpr_pilot,bench_laser_200k_symbol_errors,160
jcpr_pilot,bench_laser_2m_symbol_error_rate,0.246695
jcpr_pilot,bench_laser_2m_symbol_errors,31577
jcpr_pilot,bench_phase_feedback_cycles,24
jcpr_pilot,bench_phase_feedback_delay,7
jcpr_pilot,bench_phase_feedback_half,5
jcpr_pilot,bench_ramp_10_eighths_symbol_error_rate,1.4e-05
jcpr_pilot,bench_ramp_10_eighths_symbol_errors,1
jcpr_pilot,bench_ramp_12_eighths_symbol_error_rate,0.020057
jcpr_pilot,bench_ramp_12_eighths_symbol_errors,1412
jcpr_pilot,bench_ramp_8_eighths_symbol_error_rate,0
jcpr_pilot,bench_ramp_8_eighths_symbol_errors,0
jcpr_pilot,bench_reset_last_error_symbols,35
jcpr_pilot,bench_symbols_per_cycle,32
jcpr_pilot,bench_unwrap_estimate_error,0
jcpr_pilot,bench_walk_symbol_error_rate,0
jcpr_pilot,cell_area_um2,1344.23
jcpr_pilot,cells_moved_pct,0
jcpr_pilot,core_area_um2,60157.6
jcpr_pilot,die_area_um2,61288
jcpr_pilot,excepted_endpoints,1004
jcpr_pilot,exceptions,16
jcpr_pilot,hold_slack_ns,0.012334
jcpr_pilot,max_delays_ns,0.941
jcpr_pilot,period_ns,0.941
jcpr_pilot,power_mw,296.056
jcpr_pilot,setup_slack_ns,0.013422
jcpr_pilot,synth_cells,5080
jcpr_pilot,timed_endpoints,9612
jcpr_pilot,wire_length_um,83819.5
