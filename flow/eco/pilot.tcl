# Partition ECO settings

# Registers whose next state changes in the pilot revision
# The slip references take a multiplexer in front, and the pilot tracker's
# registers are new.
set eco_registers {g_refine*.u_refine.slip_ref* u_pilot.*}

# Prefix of new cells and nets
set eco_prefix pilot_

# Buffer for an input port that gets its first load
set eco_port_buffer BUFx2_ASAP7_75t_R

# New flops on one clock leaf net, at most
set eco_leaf_sinks 4

# Nets of more pins than this do not pull new cells in placement
set eco_pull_fanout 24

# Buffer that takes the scan chain into the new flops
set eco_scan_buffer BUFx2_ASAP7_75t_R

# Hold margin of the ECO's own paths after routing, in ps
# Sign-off's extraction reads these short paths about 2 ps worse than the
# flow's, so the ECO aims past the partition's 5 ps.
set eco_hold_margin 8

# Cells of the new netlist are copied, never taken from the layout by name
set eco_reuse_named 0
