# Floorplan stage

source [file dirname [info script]]/common.tcl

read_physical
read_timing
read_verilog $netlist
link_design $top_module
read_sdc $sdc_file
set_wire_values

source $project_dir/flow/$design/floorplan.tcl

report_design_area
save_stage floorplan
