# Functional ECO stage

source [file dirname [info script]]/common.tcl
source $project_dir/flow/eco/$::env(ECO_NAME).tcl
grade_settings eco_$::env(ECO_NAME)

# Load the base's routed partition
# The hold stage is the last one before fill, so the new cells find free sites
# and the final stage fills the rows as in the base.
read_db $::env(BASE_DATABASE)
read_corners
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $project_dir/flow/$design/clock.tcl
grade_settings ${design}_clock
set_routing_layers -clock $min_clock_layer-$max_clock_layer
set block [ord::get_db_block]
set db [ord::get_db]
set reports $stage_dir/reports

# Follow every edit in the global routes
global_route -start_incremental

# Note the base's cells
set base_names {}
foreach inst [$block getInsts] {
  dict set base_names [$inst getName] 1
}
set base_nets {}
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

# Read the new netlist
# Each cell keeps its master and the net on every pin, and each net its driver.
proc strip_escape {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

set eco_cells {}
set eco_drivers {}
set source [open $netlist]
set text [read $source]
close $source
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$} $statement -> master_name cell connections]} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} continue
  set cell [strip_escape $cell]
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)} $connections] {
    set net [strip_escape $net]
    if {$net eq ""} continue
    dict set pins $pin $net
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set eco_drivers $net [list $cell $pin]
    }
  }
  dict set eco_cells $cell [list $master $pins]
}
unset text
puts "eco: [dict size $eco_cells] cells in $netlist"

proc plain_name {name} {
  string map {\\ ""} $name
}

proc eco_master {cell} {
  lindex [dict get $::eco_cells $cell] 0
}

proc eco_pin_net {cell pin} {
  dict get [lindex [dict get $::eco_cells $cell] 1] $pin
}

# Find the changed registers
set targets {}
foreach cell [dict keys $eco_cells] {
  if {![[eco_master $cell] isSequential]} continue
  foreach pattern $eco_registers {
    if {[string match $pattern $cell]} {
      lappend targets $cell
      break
    }
  }
}
if {[llength $targets] == 0} {
  error "no register of the new netlist matches $eco_registers"
}

# Create the new flops
# They are scan flops from the start, as scan_swap makes them.
set added {}
set new_flops {}
foreach cell $targets {
  if {[$block findInst $cell] ne "NULL"} continue
  set twin [scan_twin [[eco_master $cell] getName]]
  if {$twin eq ""} {
    error "new register $cell ([[eco_master $cell] getName]) has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster $twin] [regsub -all {[][]} $cell {\\&}]]
  if {[$block findInst $cell] ne $inst} {
    error "new register $cell cannot be found by its name"
  }
  lappend added $inst
  lappend new_flops $inst
}
puts "eco: [llength $targets] changed registers, [llength $new_flops] of them new"

# Net of an input port for new loads
# A port that already has its buffer lends its output, and one without a load
# gets a buffer, as every switching port has one.
proc port_net {bterm} {
  global block db eco_prefix eco_port_buffer added
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $loads] > 0} {
    return $net
  }
  set name [regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_port_buffer] ${eco_prefix}${name}_buffer]
  lappend added $buffer
  lappend ::port_buffers $buffer
  set output [odb::dbNet_create $block ${eco_prefix}${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return $output
}

set port_buffers {}

# Net of the layout that carries a net of the new netlist
# Register outputs and ports exist in both. Any other driver is copied with
# its fan-in, down to such nets.
set net_map {}
set copies {}
proc mapped_net {eco_net} {
  global block eco_drivers net_map copies eco_prefix added
  if {[dict exists $net_map $eco_net]} {
    return [dict get $net_map $eco_net]
  }
  if {![dict exists $eco_drivers $eco_net]} {
    set bterm [$block findBTerm $eco_net]
    if {$bterm eq "NULL"} {
      error "net $eco_net has neither a driver nor a port"
    }
    set net [port_net $bterm]
    dict set net_map $eco_net $net
    return $net
  }
  lassign [dict get $eco_drivers $eco_net] cell pin
  set master [eco_master $cell]
  if {$::eco_reuse_named && ![$master isSequential] && ![$master isBlock]} {
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq [$master getName]} {
      set net [[$inst findITerm $pin] getNet]
      dict set net_map $eco_net $net
      return $net
    }
  }
  if {[$master isSequential] || [$master isBlock]} {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
      error "register $cell is in neither layout nor list of new flops"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${eco_prefix}[regsub -all {\W} $cell _]_$pin]
      $iterm connect $net
    }
    dict set net_map $eco_net $net
    return $net
  }
  if {[dict exists $copies $cell]} {
    set inst [dict get $copies $cell]
  } else {
    set inst [odb::dbInst_create $block $master $eco_prefix$cell]
    dict set copies $cell $inst
    lappend added $inst
  }
  set net [odb::dbNet_create $block $eco_prefix$eco_net]
  [$inst findITerm $pin] connect $net
  dict set net_map $eco_net $net
  dict for {input input_net} [lindex [dict get $::eco_cells $cell] 1] {
    if {[[$master findMTerm $input] getIoType] ne "INPUT"} continue
    if {[[$inst findITerm $input] getNet] ne "NULL"} continue
    [$inst findITerm $input] connect [mapped_net $input_net]
  }
  return $net
}

# Connect each changed register to its new fan-in
set old_nets {}
foreach cell $targets {
  set inst [$block findInst $cell]
  set data [$inst findITerm D]
  set old [$data getNet]
  set new [mapped_net [eco_pin_net $cell D]]
  if {$old eq $new} continue
  if {$old ne "NULL"} {
    $data disconnect
    dict set old_nets [$old getName] $old
  }
  $data connect $new
}
puts "eco: [dict size $copies] cells copied from the new netlist"

# Remove the base logic left without a load
# Only the old fan-in of the changed registers is swept.
proc has_load {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set rerouted {}
set sweep [dict keys $old_nets]
while {[llength $sweep] > 0} {
  set net [$block findNet [lindex $sweep 0]]
  set sweep [lrange $sweep 1 end]
  if {$net eq "NULL"} continue
  if {![has_load $net]} {
    foreach inst [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]] {
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set live 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_load [$output getNet]]} {
          set live 1
        }
      }
      if {$live} continue
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
          lappend sweep [$pin_net getName]
        }
      }
      lappend removed "[$inst getName] ([$master getName])"
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset rerouted [$net getName]
    odb::dbNet_destroy $net
  } else {
    dict set rerouted [$net getName] $net
  }
}
puts "eco: removed [llength $removed] cells of the base"

# Place the new cells near their connections
# Each cell goes to the mean of the cells that it connects to, new ones at
# their last estimate, until the estimates settle. Clock, scan and wide nets
# do not pull.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set new_names [lmap inst $added { $inst getName }]
set anchors {}
foreach inst $added {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
    if {[llength [$net getITerms]] > $eco_pull_fanout} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other getMTerm] getName] in {SI SE}} continue
      if {[$other_inst getName] in $new_names} {
        lappend moving [$other_inst getName]
      } else {
        lappend fixed [center $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  dict set anchors [$inst getName] [list $fixed $moving]
}

set estimate {}
for {set round 0} {$round < 30} {incr round} {
  foreach name $new_names {
    lassign [dict get $anchors $name] fixed moving
    set points $fixed
    foreach other $moving {
      if {[dict exists $estimate $other]} {
        lappend points [dict get $estimate $other]
      }
    }
    if {[llength $points] == 0} continue
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set estimate $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $estimate $name]} {
    error "new cell $name has no connection to place it by"
  }
  lassign [dict get $estimate $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Legalize only the new cells
# Every other cell is locked for the legalizer and placed again after it, so
# that no routed cell moves.
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Clock the new flops from existing leaf nets
# Each takes the leaf net of the nearest flop that the new netlist clocks
# from the same net, and the scan enable net of that flop. No leaf net
# takes more than a few new flops, so that its slew stays.
proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set leaf_loads {}
set leaves_used {}
foreach flop $new_flops {
  set clock [eco_pin_net [plain_name [$flop getName]] CLK]
  set candidates {}
  dict for {cell entry} $eco_cells {
    lassign $entry master pins
    if {![$master isSequential] || ![dict exists $pins D] || [dict get $pins CLK] ne $clock} continue
    set inst [$block findInst $cell]
    if {$inst eq "NULL" || $inst in $new_flops} continue
    lappend candidates [list $inst [distance $flop $inst]]
  }
  set leaf ""
  foreach candidate [lsort -real -index 1 $candidates] {
    set register [lindex $candidate 0]
    set net [[$register findITerm CLK] getNet]
    if {[dict exists $leaf_loads [$net getName]] && [dict get $leaf_loads [$net getName]] >= $eco_leaf_sinks} continue
    set leaf $net
    break
  }
  if {$leaf eq ""} {
    error "no clock leaf net for [$flop getName]"
  }
  dict incr leaf_loads [$leaf getName]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [[$register findITerm SE] getNet]
  lappend leaves_used "[$flop getName] on [$leaf getName] beside [$register getName]"
}

# Insert the new flops into a scan chain
# They go in after the nearest scan flop whose chain goes on to another scan
# flop, each SI on the QN of the flop before, as the chains are stitched. A
# synchronizer's first stage keeps its second stage next in the chain.
# An ECO without new flops leaves the chains as they are.
set chain_nets {}
set order {}
set best ""
set scan_link ""
if {[llength $new_flops] > 0} {
  set link_sum_x 0.0
  set link_sum_y 0.0
  foreach flop $new_flops {
    lassign [center $flop] x y
    set link_sum_x [expr {$link_sum_x + $x}]
    set link_sum_y [expr {$link_sum_y + $y}]
  }
  set middle [list [expr {$link_sum_x / [llength $new_flops]}] [expr {$link_sum_y / [llength $new_flops]}]]

  proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      return ""
    }
    return [lindex $next 0]
  }

  set best ""
  set best_distance -1
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || $inst in $new_flops} continue
    if {[string match *sync_first* [$inst getName]]} continue
    lassign [center $inst] x y
    set gap [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
    if {$best_distance >= 0 && $gap >= $best_distance} continue
    if {[scan_successor $inst] eq ""} continue
    set best $inst
    set best_distance $gap
  }
  if {$best eq ""} {
    error "no scan flop to insert the new flops after"
  }
  set next_input [scan_successor $best]
  set previous [[$best findITerm QN] getNet]
  set chain_nets [list $previous]

  # Take the chain into the new flops through a buffer of the ECO's own
  # The base flop's output net is outside the hold stage's scope, so a new SI
  # straight on it could get no hold cell; the buffer's own net can.
  set scan_link [odb::dbInst_create $block [$db findMaster $eco_scan_buffer] ${eco_prefix}scan_buffer]
  set scan_link_net [odb::dbNet_create $block ${eco_prefix}scan_link]
  [$scan_link findITerm A] connect $previous
  [$scan_link findITerm Y] connect $scan_link_net
  lassign [center $best] link_x link_y
  $scan_link setLocation [expr {round($link_x)}] [expr {round($link_y)}]
  $scan_link setPlacementStatus PLACED
  set previous $scan_link_net
  lappend chain_nets $scan_link_net
  set left $new_flops
  set here $best
  set order {}
  while {[llength $left] > 0} {
    set nearest [lindex [lsort -real -index 1 [lmap flop $left { list $flop [distance $here $flop] }]] 0 0]
    set left [lsearch -all -inline -not -exact $left $nearest]
    [$nearest findITerm SI] connect $previous
    set previous [[$nearest findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$nearest getName]_scan]
      [$nearest findITerm QN] connect $previous
    }
    lappend order [$nearest getName]
    set here $nearest
  }
  $next_input disconnect
  $next_input connect $previous
  puts "eco: [llength $order] flops into the chain after [$best getName], before [[$next_input getInst] getName]"
}

# Repair setup on the new paths
# The copied cells come at the sizes of synthesis, with the wires of the
# layout ahead of them. Only the new cells may be sized or buffered: the base
# cells are marked dont_touch for the repair, and so are the new port buffers,
# which sign-off wants at every switching port.
set ::clock_tree_built 1
read_sdc [flow_sdc]
estimate_parasitics -placement
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
  if {[dict exists $base_names [$inst getName]] || $inst in $port_buffers} {
    $inst setDoNotTouch 1
  }
}
# The repair runs only on a miss, because with a margin it also buffers base
# nets whose estimated wires read worse than their routed ones, and every
# buffer counts against the ECO's cell budget.
# With the scope set to eco, only paths that pass through the new cells are
# judged, and the base's nets are held as well, since a base closed near its
# margin reads below zero on estimated wires and would take buffers.
if {![info exists eco_setup_scope]} {
  set eco_setup_scope all
}
if {$eco_setup_scope eq "eco"} {
  set eco_pins {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_names [$inst getName]] && ![[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
        lappend eco_pins $pin
      }
    }
  }
  set eco_paths [find_timing_paths -path_delay max -through $eco_pins -group_path_count 1]
  set eco_setup_slack [expr {[llength $eco_paths] ? [get_property [lindex $eco_paths 0] slack] : 1e9}]
  foreach net [$block getNets] {
    if {[dict exists $base_nets [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts [format "eco: worst setup slack %.1f ps through the new cells on estimated wires, base nets held" $eco_setup_slack]
} else {
  set eco_setup_slack [worst_slack -max]
  puts [format "eco: worst setup slack %.1f ps on estimated wires" $eco_setup_slack]
}
if {$eco_setup_slack < 0} {
  repair_timing -setup -setup_margin 0
}

# Repair hold on the new paths
# The base's nets are marked dont_touch as well, so that only the ECO's own
# nets take delay cells. The hold stage after the ECO pads every end under
# its margin, base ends too, which would spend the ECO's cell budget.
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set eco_hold_slack [worst_slack -min]
puts [format "eco: worst hold slack %.1f ps on estimated wires" $eco_hold_slack]
if {$eco_hold_slack < $routed_hold_margin} {
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Legalize what the repair added or sized
set added {}
set repaired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_names $name]} {
    lappend added $inst
  }
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend repaired $inst
  }
}
if {$scan_link ne "" && $scan_link ni $repaired} {
  lappend repaired $scan_link
}
puts "eco: repair added or sized [llength $repaired] cells"
set locked_cells {}
foreach inst [$block getInsts] {
  if {$inst ni $repaired && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
report_worst_slack -max

# Take the wires off the touched nets
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set touched [dict merge $rerouted [signal_nets $added]]
foreach net $chain_nets {
  dict set touched [$net getName] $net
}
puts "eco: rerouting [dict size $touched] nets"
destroy_wires [dict values $touched]
global_route -end_incremental

# Route the touched nets
# The router can stop with DRT-1231 on a pin of a net that was not touched,
# whose old wire leaves the pin no access next to a new cell. That net's wire
# is taken off too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route \
      -output_drc $reports/eco_route_drc.rpt \
      -bottom_routing_layer $min_signal_layer \
      -top_routing_layer $max_signal_layer
  } message]
  if {!$failed} break
  if {$attempt >= 4 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set blocked_cells {}
  foreach word [regexp -all -inline {\S+/\S+} [string map {\\ ""} $message]] {
    set iterm [$block findITerm [string trim $word {'".,:;()}]]
    if {$iterm ne "NULL"} {
      lappend blocked_cells [$iterm getInst]
    }
  }
  if {[llength $blocked_cells] == 0} {
    error $message
  }
  set more [signal_nets $blocked_cells]
  puts "eco: pin without access, rerouting [dict size $more] more nets"
  destroy_wires [dict values $more]
  set touched [dict merge $touched $more]
}
save_stage route

# Record the changes
set record [open $reports/eco_changes.txt w]
puts $record "cells_added [llength $added]"
puts $record "cells_removed [llength $removed]"
puts $record "nets_rerouted [dict size $touched]"
if {$best ne ""} {
  puts $record "chain_after [$best getName]"
  puts $record "chain_order [join $order { }]"
}
foreach line $leaves_used {
  puts $record "clock $line"
}
foreach inst $added {
  puts $record "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach line $removed {
  puts $record "removed $line"
}
close $record

# Name the ECO's own cells and nets and their hold margin for the hold stage
# The hold stage after the ECO may change only these, so that it does not
# pad the base's paths.
set scope [open $stage_dir/eco_scope.txt w]
puts $scope "margin $eco_hold_margin"
foreach inst $added {
  puts $scope "cell [$inst getName]"
}
foreach net [$block getNets] {
  if {![dict exists $base_nets [$net getName]]} {
    puts $scope "net [$net getName]"
  }
}
close $scope
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets rerouted"
