# Top clock tree settings

set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_max_skew 25
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40
set min_clock_layer M4
set max_clock_layer M7

# Own trunk
# The core clock runs down a trunk of its own to the partitions' clock pins
# and to taps for the registers, and the tree builder makes only the leaves
# below the taps. Its settings above serve those leaves and pclk.
set clock_tree_script clock_trunk.tcl
set trunk_clock clk

# Trunk cells
# The way from the clock port to the partition pins sets the latency of every
# register, so it takes SLVT cells. One span from the root to the middle
# channel is faster than two, so no spine repeater is placed.
set trunk_buffer_cell BUFx12f_ASAP7_75t_SL
set partition_buffer_cell BUFx16f_ASAP7_75t_SL
set trunk_buffer_distance 250

# Register tree
# Three levels in each column, with two taps a band in the west column and
# one in the east, give every tap about 70 registers.
set tree_buffer_cell BUFx24_ASAP7_75t_R
set tap_buffer_cell BUFx12_ASAP7_75t_R
set clock_tree_levels 3
set clock_band_taps {west 2 east 1}

# Aim and trims
# A pad buffer goes in for a shortfall of more than 25 ps. The trims stop
# within 2 ps of the aim. Leaf tree roots stay at BUFx4 or larger, to keep
# the edges into the leaf buffers sharp.
set pad_buffer_cell BUFx12_ASAP7_75t_R
set clock_pad_step 25
set clock_node_cells {BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_trim_cells {BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_trim_tolerance 2
set clock_trim_rounds 3

# Estimate clock wires on M5
# The platform's clock wire figure (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Partition clock pins
# Each partition's clock pin is tapped earlier than the top's own flops by the
# partition's insertion delay, read from its routed timing view at each corner,
# so that the flops on both ends of a top-to-partition wire are clocked together.
set partition_clock_pin clk

# Memory clock pins
# The history memories are hung on the register tree, not on a macro tree of their own.
set memory_clock_pins {rclk wclk}
set memory_leaf_buffer BUFx8_ASAP7_75t_R

# Repair margins behind the tree, in ps
# Hold gets a margin because a partition's timing view reads hold at its pins
# a few ps better than flat timing across the levels.
set setup_margin 10
set hold_margin 5

# Hold cells on the west inputs must leave setup slack for the routed wires,
# since the input delay leaves those paths little more than the cells.
set hold_setup_margin 20

# Repair hold once, on the global routes
# The clock wires estimated at placement and on the global routes differ by
# tens of ps at the port registers, so hold cells added behind the tree and
# again after global routing overshoot and cost the west inputs their setup.
set hold_repair_at_tree 0

# The top's registers sit behind the partitions' insertion delay, so every
# port register needs hold cells against the 5% derates on that latency.
set hold_buffer_percent 60
