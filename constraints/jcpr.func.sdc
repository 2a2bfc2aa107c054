# Top jcpr, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Mode
# Hold scan enable and scan mode low, so that flops take functional data and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

source /opt/signoff/sdc.tcl

# West edge, equalizer
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 612 [get_ports {eq_sym[*] eq_valid eq_strobe}]
set_input_delay {*}$core -min 0 [get_ports {eq_sym[*] eq_valid eq_strobe}]
set_output_delay {*}$core -max 612 [get_ports {eq_phase[*]}]
set_output_delay {*}$core -min 0 [get_ports {eq_phase[*]}]

# East edge, demapper
set_output_delay {*}$core -max 425 [get_ports {dm_sym[*] dm_valid dm_strobe dm_slip[*]}]
set_output_delay {*}$core -min 0 [get_ports {dm_sym[*] dm_valid dm_strobe dm_slip[*]}]

# North edge, APB
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 5000 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$apb -max 5000 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata[*] pready pslverr}]

# North edge, scan
# Scan data moves only in shift. Here the chain heads and tails are timed only so
# that no path is left untimed. A partition's chain runs from a north port through
# the top straight into the partition, so its port keeps the top's 470 ps share of a
# partition port wire less the 150 ps that the repeated wire from the north edge
# to the southern partition takes: 320 ps. Half a period (470 ps) left nothing
# for that wire once the partition's chains ran through its spare flops.
# Chain 19 holds the pclk domain, so its ends count from pclk.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$core -max 320 $core_chains
set_input_delay {*}$core -min 0 $core_chains
set_output_delay {*}$core -max 320 $core_chain_outputs
set_output_delay {*}$core -min 0 $core_chain_outputs
set_input_delay {*}$apb -max 320 [get_ports {scan_in[19]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 320 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[19]}]

# Clock crossings
# clk and pclk are asynchronous and meet only in two-flop synchronizers and in the
# APB words that are held stable during a handshake. Bound each crossing to one core
# period without clock latency, and drop hold, which has no meaning between them.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, as above.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Each reset pin counts from its own domain's clock, so that the bound below has a start.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$apb -max 0 [get_ports presetn]
set_input_delay {*}$apb -min 0 [get_ports presetn]

# rst_n and presetn assert the reset synchronizers asynchronously. Bound them like the crossings.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset release is synchronized, so hold from the pins has no meaning.
set_false_path -hold -from [get_ports {rst_n presetn}]
