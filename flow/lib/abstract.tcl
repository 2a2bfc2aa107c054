# Abstract and timing view stage

source [file dirname [info script]]/common.tcl

read_db $stage_dir/place.odb
read_timing

# Drop the input drivers
# The timing view must not count the driving cell of the clock port into its
# arcs, so it is written from a copy of the constraints without set_driving_cell.
set source_sdc [open $sdc_file]
set view_sdc_file $stage_dir/$top_module.views.sdc
set view_sdc [open $view_sdc_file w]
while {[gets $source_sdc line] >= 0} {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_sdc $view_sdc_file
set_wire_values
estimate_parasitics -placement

# Write views
# One corner is loaded in this session, so the view holds the slow corner only.
write_abstract_lef -bloat_occupied_layers $stage_dir/$top_module.lef
write_timing_model -library_name ${top_module}_ss -cell_name $top_module $stage_dir/$top_module.ss.lib
