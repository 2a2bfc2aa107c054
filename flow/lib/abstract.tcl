# Abstract and timing view stage

source [file dirname [info script]]/common.tcl

# Load one corner
# Each view is written in a session of its own with one corner loaded, since
# with several loaded every view gets the slow corner's clock-to-output.
set corner $::env(CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
# Views for the top's sign-off are written from the partition's sign-off
# parasitics (SS, FF and TT SPEF in PARASITICS_DIR) into VIEW_DIR; the views
# that the top's layout reads carry the flow's own extraction.
set view_dir [expr {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne "" ? $::env(VIEW_DIR) : "$stage_dir/views"}]
set parasitics $stage_dir/final.spef
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
  set parasitics $::env(PARASITICS_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
}
file mkdir $view_dir
read_db $stage_dir/final.odb
foreach lib [concat [cell_libs $process] [dict get $macro_libs $corner]] {
  read_liberty $lib
}

# Drop the input drivers
# The timing view must not count the driving cell of the clock port into its
# arcs, so it is written from a copy of the constraints without set_driving_cell.
# The view keeps scan_en low, as in func, so that it has no setup arc at
# scan_in, whose func budget the top cannot meet.
set source_sdc [open $sdc_file]
set view_sdc_file $view_dir/$top_module.$corner.views.sdc
set view_sdc [open $view_sdc_file w]
while {[gets $source_sdc line] >= 0} {
  if {![string match set_driving_cell* [string trimleft $line]]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc_file
set_wire_values
read_spef $parasitics

# Write views
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $view_dir/${top_module}_$corner.lib
if {$corner eq "slow" && $view_dir eq "$stage_dir/views"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
}
puts "wrote the $corner view of $top_module from $parasitics"
