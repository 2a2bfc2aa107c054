# Netlist of a placed layout

read_db $::env(DATABASE)

# Write the netlist
# Tap cells have no Liberty view, so they are left out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST)
puts "wrote $::env(NETLIST)"
