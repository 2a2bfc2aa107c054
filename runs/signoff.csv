name,figure,value
jcpr,bench_cycles,3755
jcpr,bench_symbols_per_cycle,32
jcpr,cell_area_um2,1334.68
jcpr,core_area_um2,64757.3
jcpr,die_area_um2,65926.9
jcpr,excepted_endpoints,1004
jcpr,exceptions,16
jcpr,hold_slack_ns,-0.012519
jcpr,max_delays_ns,0.941
jcpr,period_ns,0.941
jcpr,power_mw,291.945
jcpr,setup_slack_ns,0.010743
jcpr,synth_cells,5080
jcpr,timed_endpoints,9612
jcpr,wire_length_um,87175.3
jcpr_part,bench_cycles,3755
jcpr_part,bench_symbols_per_cycle,32
jcpr_part,cell_area_um2,3829.2
jcpr_part,core_area_um2,10212
jcpr_part,die_area_um2,10669.1
jcpr_part,excepted_endpoints,0
jcpr_part,exceptions,2
jcpr_part,hold_slack_ns,0.010949
jcpr_part,period_ns,0.941
jcpr_part,power_mw,67.1966
jcpr_part,setup_slack_ns,0.033414
jcpr_part,synth_cells,23655
jcpr_part,timed_endpoints,16682
jcpr_part,wire_length_um,105645
