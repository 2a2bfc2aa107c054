# Final stage

source [file dirname [info script]]/common.tcl

load_routed_stage hold
set reports $stage_dir/reports

# Check antennas
check_antennas -report_file $reports/final_antenna.rpt

# Fill the rows
# Each threshold voltage needs fill of its own flavour beside its cells.
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage final

# Write the netlist
# Taps, fill and decaps have no function and no Liberty view of their own, so they are left out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $stage_dir/final.v

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/final.spef
# Read the SPEF once for each corner, since a single read left the fast
# corner's figures several ps off sign-off's. The constraints are read again
# after it, because the port budgets take the clock arrivals on the routed
# tree when they are read.
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/final.spef
}
read_sdc [flow_sdc]
report_stage final
