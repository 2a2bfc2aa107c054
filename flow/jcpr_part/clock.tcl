# Partition clock tree settings

set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_max_skew 25
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40
set min_clock_layer M4
set max_clock_layer M6

# Estimate clock wires on M5
# The platform's clock wire figure (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder puts the memories on a macro tree of their own, clocked well
# before the flops. Their clock pins are hung on the register tree instead.
set memory_clock_pins {rclk wclk}
set memory_leaf_buffer BUFx8_ASAP7_75t_R

# Repair margins behind the tree, in ps
# Hold gets a margin because flat timing across the levels reads hold inside
# a partition a few ps worse than the partition alone.
set setup_margin 10
set hold_margin 10
set hold_setup_margin 0
set hold_repair_at_tree 1
set hold_buffer_percent 20
