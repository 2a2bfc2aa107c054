name,figure,value
jcpr,bench_cycles,3755
jcpr,bench_symbols_per_cycle,32
jcpr,bench_walk_symbol_error_rate,0
jcpr,cell_area_um2,1375.9
jcpr,core_area_um2,65615.8
jcpr,die_area_um2,66794
jcpr,excepted_endpoints,1004
jcpr,exceptions,16
jcpr,hold_slack_ns,0.012208
jcpr,max_delays_ns,0.941
jcpr,period_ns,0.941
jcpr,power_mw,292.514
jcpr,setup_slack_ns,0.009501
jcpr,synth_cells,5080
jcpr,timed_endpoints,9612
jcpr,wire_length_um,90069.5
jcpr_part,bench_cycles,3755
jcpr_part,bench_symbols_per_cycle,32
jcpr_part,bench_walk_symbol_error_rate,0
jcpr_part,cell_area_um2,3902.47
jcpr_part,core_area_um2,10378.1
jcpr_part,die_area_um2,10838.6
jcpr_part,excepted_endpoints,0
jcpr_part,exceptions,2
jcpr_part,hold_slack_ns,0.006756
jcpr_part,period_ns,0.941
jcpr_part,power_mw,67.2833
jcpr_part,setup_slack_ns,0.028931
jcpr_part,synth_cells,24203
jcpr_part,timed_endpoints,16826
jcpr_part,wire_length_um,107890
jcpr_part_pilot,bench_cycles,3755
jcpr_part_pilot,bench_symbols_per_cycle,32
jcpr_part_pilot,bench_walk_symbol_error_rate,0
jcpr_part_pilot,cell_area_um2,3915.46
jcpr_part_pilot,cells_moved_pct,0
jcpr_part_pilot,core_area_um2,10378.1
jcpr_part_pilot,die_area_um2,10838.6
jcpr_part_pilot,excepted_endpoints,0
jcpr_part_pilot,exceptions,2
jcpr_part_pilot,hold_slack_ns,0.006922
jcpr_part_pilot,period_ns,0.941
jcpr_part_pilot,power_mw,67.3576
jcpr_part_pilot,setup_slack_ns,0.028916
jcpr_part_pilot,synth_cells,24524
jcpr_part_pilot,timed_endpoints,16886
jcpr_part_pilot,wire_length_um,109468
jcpr_pilot,bench_cycles,3755
jcpr_pilot,bench_symbols_per_cycle,32
jcpr_pilot,bench_walk_symbol_error_rate,0
jcpr_pilot,cell_area_um2,1375.9
jcpr_pilot,cells_moved_pct,0
jcpr_pilot,core_area_um2,65615.8
jcpr_pilot,die_area_um2,66794
jcpr_pilot,excepted_endpoints,1004
jcpr_pilot,exceptions,16
jcpr_pilot,hold_slack_ns,0.012208
jcpr_pilot,max_delays_ns,0.941
jcpr_pilot,period_ns,0.941
jcpr_pilot,power_mw,292.82
jcpr_pilot,setup_slack_ns,0.009501
jcpr_pilot,synth_cells,5080
jcpr_pilot,timed_endpoints,9612
jcpr_pilot,wire_length_um,90069.5
