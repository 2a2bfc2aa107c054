# Clock tree stage

source [file dirname [info script]]/common.tcl

read_db $stage_dir/place.odb
read_corners
read_sdc [flow_sdc]
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set reports $stage_dir/reports
set block [ord::get_db_block]

source $project_dir/flow/$design/clock.tcl
grade_settings ${design}_clock
set_routing_layers -clock $min_clock_layer-$max_clock_layer

# Take the memories off the clock
# Each memory clock pin is taken off its net before the tree is built and
# later hung on a leaf of the register tree that the same net feeds.
set memory_pins {}
set net_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match fakeregfile* [$master getName]]} {
    foreach pin $memory_clock_pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend memory_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict lappend net_registers [[$clock_pin getNet] getName] $inst
    }
  }
}

# Build the tree
# A level whose clock settings name a tree script of its own builds the tree there.
if {[info exists clock_tree_script]} {
  source $project_dir/flow/$design/$clock_tree_script
} else {
  clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -sink_clustering_size $clock_sink_cluster_size \
    -sink_clustering_max_diameter $clock_sink_cluster_diameter
}

# Hang the memories on the register tree
# Each memory gets a leaf buffer of its own beside the leaf buffer of the
# nearest register that sat on its net before the tree, and fed from the same
# branch. The two clock pins load a leaf with 50 fF, which on a shared leaf
# breaks the clock slew limit.
set memories {}
foreach entry $memory_pins {
  lassign $entry iterm root_name
  dict lappend memories [[$iterm getInst] getName] $iterm
  dict set memory_roots [[$iterm getInst] getName] $root_name
}
set leaf_master [[ord::get_db] findMaster $memory_leaf_buffer]
dict for {name iterms} $memories {
  set memory [$block findInst $name]
  set box [$memory getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach register [dict get $net_registers [dict get $memory_roots $name]] {
    set register_box [$register getBBox]
    set distance [expr {abs([$register_box xMin] - $x) + abs([$register_box yMin] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  set branch $leaf
  foreach driver [$leaf getITerms] {
    if {[$driver isOutputSignal]} {
      set branch [[[$driver getInst] findITerm A] getNet]
      set leaf_box [[$driver getInst] getBBox]
    }
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_memory_[regsub -all {\W} $name _]]
  set memory_net [odb::dbNet_create $block clknet_memory_[regsub -all {\W} $name _]]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $memory_net
  foreach iterm $iterms {
    $iterm connect $memory_net
  }
  $buffer setLocation [$leaf_box xMin] [$leaf_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "%s on its own leaf from %s, beside %s" $name [$branch getName] [$best getName]]
}
detailed_placement

# Time behind the tree
# The port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc [flow_sdc]
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/cts_skew_before_repair.rpt
report_clock_latency -digits 1 >> $reports/cts_skew_before_repair.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/cts_setup_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/cts_hold_before_repair.rpt
report_worst_slack -max
report_worst_slack -min

# Note the buffered ports
set keep_ports [expr {[info exists keep_port_buffers] && $keep_port_buffers}]
if {$keep_ports} {
  source [file dirname [info script]]/port_buffers.tcl
  set port_buffer_list [buffered_ports]
}

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_at_tree} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin \
    -max_buffer_percent $hold_buffer_percent
}

# Restore the port buffers
# Setup repair can take a port's only buffer out as a move of its own, and
# sign-off wants one at every switching port, so a level that sets
# keep_port_buffers gets a buffer back where one went.
if {$keep_ports} {
  restore_port_buffers $port_buffer_list
}
detailed_placement
check_placement -verbose
save_stage cts

# Report
estimate_parasitics -placement
report_stage cts
