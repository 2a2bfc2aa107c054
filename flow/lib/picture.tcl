# Layout picture of the placed design

source [file dirname [info script]]/common.tcl

read_physical
read_def $stage_dir/place.def
save_image -width 1000 $stage_dir/$design.place.png
