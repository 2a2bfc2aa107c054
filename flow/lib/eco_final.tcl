# Final stage of a metal-only ECO

source [file dirname [info script]]/common.tcl
set reports $stage_dir/reports

# Read the routed ECO
# The ECO changes no cell, so the base's fill stays as it is and no fill is
# added. The layout comes from the router's DEF, since only that session
# holds the spliced wires.
read_physical
read_def $stage_dir/route.def
read_corners
set ::clock_tree_built 1
read_sdc [flow_sdc]
set_wire_values

# Check antennas and placement
check_antennas -report_file $reports/final_antenna.rpt
check_placement -verbose
save_stage final

# Write the netlist
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $stage_dir/final.v

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/final.spef
}
read_sdc [flow_sdc]
report_stage final
