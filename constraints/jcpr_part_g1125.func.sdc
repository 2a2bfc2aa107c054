# Partition jcpr_part, 1.125 GHz grade, functional mode

# Port budgets
#
# As in the 1.0625 GHz grade, the wire between a top port register and a
# partition port register has one core clock period (888 ps) less 28 ps of
# setup uncertainty, 860 ps. The split is set from placed timing of both
# levels (see the floorplan document), which gives the top's metric sum more
# than the partition's port paths need: the top keeps 490 ps as input and output
# delay, and the partition keeps the remaining 370 ps from a pin to its port
# register and back. Hold is budgeted from 0 ps outside, as in the other grade.

set_units -time ps -capacitance fF

# Core clock
set period 888
set port_budget 490
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Mode
# Hold the scan enable low so that every scan flop and clock gate takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memories have a typical view only, so their delays carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# West edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set west_inputs [get_ports {sym_in[*] valid_in strobe_in est_in[*] align_delay[*] threshold[*] part_index[*] rst_n scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {metric_out[*] scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {metric_out[*] scan_out[*]}]

# East edge
set east_outputs [get_ports {sym_out[*] valid_out strobe_out slip_out[*]}]
set_output_delay {*}$outside -max $port_budget $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
