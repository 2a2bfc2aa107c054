# Follow ECO settings

# Registers whose next state changes
# Only the step stores of the four refinements change. Their new data input is
# the ECO logic in front of the base's own, spliced into the layout's netlist.
set eco_registers {g_refine*.u_refine.store*}

# Prefix of new cells and nets
set eco_prefix follow_

# Gates of the spliced netlist that the layout holds by name are taken from it
set eco_reuse_named 1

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
