# Detailed route stage

source [file dirname [info script]]/common.tcl

load_routed_stage grt
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set reports $stage_dir/reports

# Route the guides
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer
save_stage route
