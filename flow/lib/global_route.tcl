# Global route stage

source [file dirname [info script]]/common.tcl

load_routed_stage cts
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $project_dir/flow/$design/clock.tcl
grade_settings ${design}_clock
set_routing_layers -clock $min_clock_layer-$max_clock_layer
set reports $stage_dir/reports

# Route on the gcell grid
# M2 and M3 keep half their capacity for the pins and the detailed router's detours.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$max_signal_layer 0.3
global_route -congestion_report_file $reports/grt_congestion.rpt

# Repair on the routed wires
estimate_parasitics -global_routing
report_stage grt_before_repair

# Note the buffered ports
set keep_ports [expr {[info exists keep_port_buffers] && $keep_port_buffers}]
if {$keep_ports} {
  source [file dirname [info script]]/port_buffers.tcl
  set port_buffer_list [buffered_ports]
}

repair_timing -setup -setup_margin $setup_margin
# A level whose settings leave hold to the detailed routes gets none here.
if {![info exists hold_repair_at_global_route] || $hold_repair_at_global_route} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent
}

# Restore the port buffers, as in the tree stage
if {$keep_ports} {
  restore_port_buffers $port_buffer_list
}
detailed_placement
check_placement -verbose

# Route again around the repairs
global_route -verbose -congestion_report_file $reports/grt_congestion_final.rpt
estimate_parasitics -global_routing
save_stage grt
report_stage grt
