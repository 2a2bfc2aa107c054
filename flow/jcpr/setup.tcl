# Top settings

set top_module jcpr
set netlist $::env(NETLIST)
set sdc_file $project_dir/constraints/jcpr.func.sdc
set partition_views $::env(PARTITION_VIEWS)

# Memories and partitions
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_64x64.lef \
  $partition_views/jcpr_part.lef]
set macro_libs [dict create]
foreach corner {slow fast typical} {
  dict set macro_libs $corner [list $lib_dir/fakeregfile_64x64.lib $partition_views/jcpr_part_$corner.lib]
}

# Floorplan
set utilization 0.50
set placement_growth 1.15
set channel_height 8.0
# The north strip carries the north pins' wires west to the APB slave and the
# register file, which the placer puts at the top of the west column.
set north_strip_height 8.1
set west_share 0.70
# Both speed grades keep the columns beside the partition stack that the
# first layout sized from its netlist, so they share one outline.
set fixed_column_widths {25.38 14.04}
# A row shorter than this gets no tap cell.
set min_tap_row 14.0

# Bump rows, in um either side of each partition's middle
# Rows 16 um off the middle left the top's drop 0.3 mV lower than rows at half
# the partition pitch (21.6 um) and 0.4 mV lower than rows 12 um off it.
set bump_row_offset 16.0
set partition_halo 1.0
set macro_halo 1.0
set macro_pin_halo 2.0

# Routing
set min_signal_layer M2
set max_signal_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Upper straps
# The platform gives M8 and M9 no resistance, which stops drop analysis.
# These are the extraction rules' figures.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Placement
set place_density 0.60

# Path classes of the placement report, the first match on a path's start or end
set path_classes {
  memories {*u_macro/*}
  west_inputs {eq_sym* eq_valid eq_strobe}
  west_outputs {eq_phase*}
  east_outputs {dm_*}
  metric_sum {*u_joint_sum.*}
  window {*u_window.*}
  minimum_unwrap {*u_min_search.* *u_unwrap.* *u_estimate_out.*}
  partition_ports {u_part*}
  apb_registers {*u_apb_slave.* *u_regfile.*}
}

# Scan chains
# The top's own chains, one of them for pclk, and the partitions' chains,
# which pass through the top from scan_in[4n+c] to scan_out[4n+c]. Every
# scan_out port is gated by scan_mode.
set scan_chains {clk {16 17 18} pclk {19}}
set partition_chains 4
set scan_out_enable scan_mode

# Hold repair on the detailed routes, in ps
# The router's extraction reads hold at the west inputs up to 8 ps better than
# the sign-off extraction does, so repair aims 10 ps past zero.
set routed_hold_margin 10
set routed_hold_setup_margin 10
