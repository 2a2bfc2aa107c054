# Global placement stage

source [file dirname [info script]]/common.tcl

load_stage scan
set_routing_layers -signal $min_signal_layer-$max_signal_layer

global_placement -timing_driven -density $place_density

# Add the spare cells
if {[info exists spare_pool]} {
  source [file dirname [info script]]/spares.tcl
}
save_stage global
