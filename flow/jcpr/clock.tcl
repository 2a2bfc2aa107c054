# Top clock tree settings

set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_max_skew 25
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 40
set min_clock_layer M4
set max_clock_layer M7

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
