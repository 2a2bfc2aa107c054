# Layout picture of the placed design

source [file dirname [info script]]/common.tcl

read_physical
read_def $stage_dir/place.def

# Hide the supply nets so that cells and macros show
save_image -width 1000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $stage_dir/$design.place.png
