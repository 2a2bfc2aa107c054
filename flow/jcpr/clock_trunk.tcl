# Top clock trunk

set db [ord::get_db]
set clock_port [$block findBTerm $trunk_clock]
set clock_net [$clock_port getNet]

# Place a buffer of the trunk
proc trunk_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set master [$inst getMaster]
  $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

proc center_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [microns $x] [microns $y]
}

proc mean_of {entries index} {
  expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry $index}]] / [llength $entries]}
}

proc halves {entries index} {
  set sorted [lsort -real -index $index $entries]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Move a point out of the blocks and their halos
proc clear_of_blocks {x y} {
  global block
  set halo 1.5
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $halo}]
    set right [expr {[microns [$box xMax]] + $halo}]
    set bottom [expr {[microns [$box yMin]] - $halo}]
    set top [expr {[microns [$box yMax]] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Read clock arrivals
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  list $early $late
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $corner] early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  expr {$sum / [llength $pins]}
}

# Read a partition's insertion delay
# The view gives the shortest and longest clock paths inside the partition,
# and their midpoint at the slew of the pin is taken.
proc quoted_list {text start} {
  set first [expr {[string first "(\"" $text $start] + 2}]
  set last [expr {[string first "\")" $text $first] - 1}]
  split [string map {" " ""} [string range $text $first $last]] ,
}

proc view_insertion {lib_file pin_name slew} {
  set source [open $lib_file]
  set text [read $source]
  close $source
  set pin_start [string first "pin(\"$pin_name\")" $text]
  if {$pin_start < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set paths {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text $pin_start]
    if {$start >= 0} {
      set start [string first "cell_rise(" $text $start]
    }
    if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)} $text -> template]} {
      error "$lib_file has no $kind clock tree path at $pin_name"
    }
    set values [quoted_list $text $start]
    set template_start [string first "lu_table_template($template)" $text]
    if {$template_start < 0} {
      error "$lib_file has no template $template"
    }
    set index [quoted_list $text [string first "index_1" $text $template_start]]
    for {set i 1} {$i < [llength $index] - 1} {incr i} {
      if {$slew <= [lindex $index $i]} break
    }
    set low [lindex $index [expr {$i - 1}]]
    set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
    set before [lindex $values [expr {$i - 1}]]
    lappend paths [expr {$before + $share * ([lindex $values $i] - $before)}]
  }
  expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

# Find the port registers
# These are the flops whose D is driven from an input port through buffers
# alone, or which drive an output port so.
proc signal_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] eq $direction && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

proc single_input {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock] && [llength [signal_nets $inst INPUT]] == 1}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set front [list $net]
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT"} continue
        if {[single_input $inst]} {
          lappend front {*}[signal_nets $inst OUTPUT]
        } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
          dict set port_registers [$inst getName] 1
        }
      }
    }
  } else {
    set inst [net_driver $net]
    while {$inst ne "" && [single_input $inst]} {
      set inst [net_driver [lindex [signal_nets $inst INPUT] 0]]
    }
    if {$inst ne "" && [[$inst getMaster] isSequential]} {
      dict set port_registers [$inst getName] 1
    }
  }
}
set port_clock_pins {}
foreach name [dict keys $port_registers] {
  set iterm [[$block findInst $name] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] eq $clock_net} {
    lappend port_clock_pins [get_pins $name/CLK]
  }
}
puts "clock trunk: [llength $port_clock_pins] port registers on $trunk_clock"

# Take the sinks off the clock
# The memories are off the net already and are hung on the register tree
# after it is built.
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    if {[[$iterm getMTerm] getName] ne $partition_clock_pin} {
      error "[[$iterm getInst] getName] takes the clock at [[$iterm getMTerm] getName]"
    }
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}
puts "clock trunk: [llength $partition_pins] partition pins, [llength $register_pins] register pins"

# Measure the floorplan
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set boxes {}
foreach iterm $partition_pins {
  set box [[$iterm getInst] getBBox]
  lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set boxes [lsort -real -index 1 $boxes]
set stack_left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set stack_right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set west_x [expr {($core_left + $stack_left) / 2}]
set east_x [expr {($stack_right + $core_right) / 2}]

# Find the middle channel
set pin_ys [lsort -real [lmap iterm $partition_pins {lindex [center_of $iterm] 1}]]
set pin_middle [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2}]
set channel_y ""
foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
  set y [expr {([lindex $lower 3] + [lindex $upper 1]) / 2}]
  if {$channel_y eq "" || abs($y - $pin_middle) < abs($channel_y - $pin_middle)} {
    set channel_y $y
  }
}

# Place the root and the spine
# The spine runs from the clock port down the west edge of the partitions to
# the middle channel, where the partition feed and the register tree part.
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set net [trunk_buffer clktrunk_root $trunk_buffer_cell $port_x [expr {$core_top - 1.0}] $clock_net]
set spine_x [expr {$stack_left - 1.5}]
set spine_length [expr {abs($port_x - $spine_x) + ($core_top - $channel_y)}]
set spine_steps [expr {max(1, int(ceil($spine_length / $trunk_buffer_distance)))}]
for {set step 1} {$step < $spine_steps} {incr step} {
  set y [expr {$core_top - 1.0 - ($core_top - $channel_y) * $step / $spine_steps}]
  set net [trunk_buffer clktrunk_spine_$step $trunk_buffer_cell $spine_x $y $net]
}
set center_x [expr {$stack_left + 3.0}]
set center [trunk_buffer clktrunk_center $trunk_buffer_cell $center_x $channel_y $net]

# Feed the partition pins
# Each half of the pins gets a buffer at its middle, so every pin sits behind
# branches of the same length.
proc feed_pins {name input pins} {
  global partition_buffer_cell spine_x
  foreach half [halves [lmap iterm $pins {list [lindex [center_of $iterm] 1] $iterm}] 0] side {s n} {
    if {[llength $half] == 0} continue
    if {[llength $half] == 1} {
      [lindex $half 0 1] connect $input
      continue
    }
    set output [trunk_buffer ${name}_$side $partition_buffer_cell $spine_x [mean_of $half 0] $input]
    feed_pins ${name}_$side $output [lmap entry $half {lindex $entry 1}]
  }
}
feed_pins clktrunk_part $center $partition_pins

# Build the column trees
# Each column's registers are halved by height, level by level, so that every
# branch carries the same number of them. Every node sits at the middle of its
# registers, and each node of the lowest level drives the taps of its two
# bands, which split a band along its longer side.
proc column_tree {name input x entries depth} {
  global tree_buffer_cell tap_buffer_cell clock_band_taps tap_nets column
  set output [trunk_buffer $name $tree_buffer_cell {*}[clear_of_blocks $x [mean_of $entries 1]] $input]
  if {$depth > 1} {
    lassign [halves $entries 1] lower upper
    column_tree ${name}_s $output $x $lower [expr {$depth - 1}]
    column_tree ${name}_n $output $x $upper [expr {$depth - 1}]
    return
  }
  set taps [dict get $clock_band_taps $column]
  foreach band [halves $entries 1] side {s n} {
    set xs [lmap entry $band {lindex $entry 0}]
    set ys [lmap entry $band {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $band]
    for {set tap 0} {$tap < $taps} {incr tap} {
      set members [lrange $sorted [expr {$tap * [llength $sorted] / $taps}] \
        [expr {($tap + 1) * [llength $sorted] / $taps - 1}]]
      set tap_output [trunk_buffer ${name}_${side}_$tap $tap_buffer_cell \
        {*}[clear_of_blocks [mean_of $members 0] [mean_of $members 1]] $output]
      foreach entry $members {
        [lindex $entry 2] connect $tap_output
      }
      lappend tap_nets $tap_output
    }
  }
}

set column_sinks {}
foreach iterm $register_pins {
  lassign [center_of $iterm] x y
  set column [expr {$x < ($stack_left + $stack_right) / 2 ? "west" : "east"}]
  dict lappend column_sinks $column [list $x $y $iterm]
}
set register_root [trunk_buffer clktrunk_registers $trunk_buffer_cell [expr {$center_x + 2.0}] $channel_y $center]
set crossing [trunk_buffer clktrunk_crossing $trunk_buffer_cell [expr {($west_x + $east_x) / 2}] $channel_y $register_root]
set tap_nets {}
foreach column {west east} x [list $west_x $east_x] {
  column_tree clktrunk_$column $crossing $x [dict get $column_sinks $column] $clock_tree_levels
}
puts "clock trunk: [llength $tap_nets] taps"

# Legalize the trunk
detailed_placement

# Build the leaves
# Only the tap nets get trees, so the trunk stays as placed. Every other
# clock gets its tree from its source.
set leaf_nets [lmap net $tap_nets {$net getName}]
foreach clock [all_clocks] {
  if {[get_name $clock] eq $trunk_clock} continue
  foreach source [get_property $clock sources] {
    lappend leaf_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
clock_tree_synthesis \
  -clk_nets $leaf_nets \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter

# Trace the tree
proc registers_below {net} {
  set pins {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        } else {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $pins
}

proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "[$net getName] drives [llength $loads] cells, not one"
  }
  lindex $loads 0
}

proc register_latency {corner} {
  global tap_nets
  set sum 0.0
  set count 0
  foreach net $tap_nets {
    set pins [registers_below $net]
    set sum [expr {$sum + [llength $pins] * [mean_arrival $pins $corner]}]
    incr count [llength $pins]
  }
  expr {$sum / $count}
}

# Time the tree on global routes
# The placement estimate misjudges the leaf wires of the crowded west column
# by up to 20 ps, so the tree is aimed and trimmed on global routes, made with
# the layer adjustments of the global route stage. That stage routes again.
set_global_routing_layer_adjustment M2-M3 0.5
set_global_routing_layer_adjustment M4-$max_signal_layer 0.3
proc time_on_routes {} {
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
time_on_routes

# Aim the registers at the partitions
# The registers are clocked the partitions' insertion delay after the
# partition pins, with the insertion delay read from each partition's view.
proc partition_aim {corner} {
  global partition_pins macro_libs
  set aim 0.0
  foreach iterm $partition_pins {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set view [lindex [lsearch -all -inline [dict get $macro_libs $corner] *[[$inst getMaster] getName]_$corner.lib] 0]
    set insertion [view_insertion $view [[$iterm getMTerm] getName] [get_property $pin slew_max]]
    set latency [mean_arrival $pin $corner]
    puts [format "clock trunk: %s %s at %.1f ps, insertion %.1f ps" $corner [get_full_name $pin] $latency $insertion]
    set aim [expr {$aim + ($latency + $insertion) / [llength $partition_pins]}]
  }
  return $aim
}

set target [dict create slow [partition_aim slow] fast [partition_aim fast]]
puts [format "clock trunk: registers at %.1f ps, aimed at %.1f ps" [register_latency slow] [dict get $target slow]]

# Pad the register tree
# Whole buffers ahead of the crossing make up most of a shortfall, and the
# trims the rest.
set pad 0
while {[dict get $target slow] - [register_latency slow] > $clock_pad_step} {
  set output [trunk_buffer clktrunk_pad_$pad $pad_buffer_cell [expr {$center_x + 4.0 + $pad}] $channel_y $register_root]
  set crossing_input [[$block findInst clktrunk_crossing] findITerm A]
  $crossing_input disconnect
  $crossing_input connect $output
  set register_root $output
  incr pad
  time_on_routes
  puts [format "clock trunk: %d pad buffers, registers at %.1f ps" $pad [register_latency slow]]
}

# Trim the tree
# The lowest nodes, then the roots of the leaf trees, each take the size
# that brings the mean of their registers nearest the aim at both corners.
# Every size is tried, since their delays do not follow their drive strengths.
proc aim_error {pins} {
  global target
  set error 0.0
  foreach corner {slow fast} {
    set error [expr {max($error, abs([mean_arrival $pins $corner] - [dict get $target $corner]))}]
  }
  return $error
}

proc trim {cells sizes} {
  global clock_trim_tolerance
  set changed 0
  foreach inst $cells {
    set pins [registers_below [[$inst findITerm Y] getNet]]
    set master [[$inst getMaster] getName]
    set best $master
    set best_error [aim_error $pins]
    if {$best_error <= $clock_trim_tolerance} continue
    foreach cell $sizes {
      if {$cell eq $master} continue
      replace_cell [get_cells [$inst getName]] $cell
      set error [aim_error $pins]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    replace_cell [get_cells [$inst getName]] $best
    if {$best ne $master} {
      incr changed
    }
  }
  return $changed
}

set tap_roots [lmap net $tap_nets {only_load $net}]
set lowest_nodes [lsort -unique [lmap net $tap_nets {net_driver [[[net_driver $net] findITerm A] getNet]}]]
foreach {cells sizes label} [list $lowest_nodes $clock_node_cells nodes $tap_roots $clock_trim_cells roots] {
  for {set round 1} {$round <= $clock_trim_rounds} {incr round} {
    set changed [trim $cells $sizes]
    time_on_routes
    set line [format "clock trunk: trim of the %s, round %d, %d resized" $label $round $changed]
    foreach corner {slow fast} {
      set latencies [lmap net $tap_nets {mean_arrival [registers_below $net] $corner}]
      append line [format ", %s taps %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
    puts $line
    if {$changed == 0} break
  }
}

# Keep the trunk
# Repair must not resize or remove the hand-placed buffers.
set trunk_cells {}
foreach inst [$block getInsts] {
  if {[string match clktrunk_* [$inst getName]]} {
    lappend trunk_cells [$inst getName]
  }
}
set_dont_touch [get_cells $trunk_cells]

# Report the tree
foreach corner {slow fast} {
  set aim [partition_aim $corner]
  foreach net $tap_nets {
    set pins [registers_below $net]
    puts [format "clock trunk: %s tap %s, %d registers at %.1f ps" $corner [$net getName] [llength $pins] [mean_arrival $pins $corner]]
  }
  set lates [lsort -real [lmap pin $port_clock_pins {lindex [clock_arrival $pin $corner] 1}]]
  puts [format "clock trunk: %s registers at %.1f ps, aimed at %.1f ps; port registers late %.1f to %.1f ps, spread %.1f ps" \
    $corner [register_latency $corner] $aim [lindex $lates 0] [lindex $lates end] [expr {[lindex $lates end] - [lindex $lates 0]}]]
}
