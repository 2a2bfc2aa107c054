# Layout picture of a saved stage

source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_physical
read_def $stage_dir/$stage.def

# Hide the supply nets so that cells, macros and wires show
save_image -width 1000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $stage_dir/$design.$stage.png
