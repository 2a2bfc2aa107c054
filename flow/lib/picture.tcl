# Layout picture of a saved stage

source [file dirname [info script]]/common.tcl

set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_physical
read_def $stage_dir/$stage.def

# Hide the supply nets so that cells, macros and wires show
set image_options {-width 1000 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
set image [file normalize $stage_dir/$design.$stage.png]
if {[info exists spare_pool]} {
  # Highlight the spare cells
  # Highlights are drawn only in the GUI, which draws nothing unless it is
  # given the area, here the die with its pins.
  set die [[ord::get_db_block] getDieArea]
  set area [list [expr {[microns [$die xMin]] - 3}] [expr {[microns [$die yMin]] - 3}] \
    [expr {[microns [$die xMax]] + 3}] [expr {[microns [$die yMax]] + 3}]]
  gui::show "
    select -type Inst -name spare_c* -highlight 0
    save_image -area {$area} $image_options $image
    exit
  " false
} else {
  save_image {*}$image_options $image
}
