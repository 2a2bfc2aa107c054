# Metal-only ECO on spare cells

source [file dirname [info script]]/common.tcl
source $project_dir/flow/eco/$::env(ECO_NAME).tcl
grade_settings eco_$::env(ECO_NAME)
source $project_dir/flow/lib/spare_cells.tcl

# Load the base's final partition
# Fill stays, since no cell is added or moved.
read_db $::env(BASE_DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $stage_dir/reports

# Find the top layer of the ECO's wiring
# Wire above it keeps the base's shapes.
if {![info exists ::env(ECO_LAYERS)] || ![regexp {^\w+-(\w+)$} $::env(ECO_LAYERS) -> top_layer]} {
  error "eco: ECO_LAYERS names no range of layers"
}
if {[[ord::get_db_tech] findLayer $top_layer] eq "NULL"} {
  error "eco: ECO_LAYERS $::env(ECO_LAYERS) names no layer $top_layer"
}

# Note every cell as it stands
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Read the mapped logic
# Each cell keeps its type and the net on every pin, and each net its driver.
proc strip_escape {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

set mapped {}
set drivers {}
set source [open $netlist]
set text [read $source]
close $source
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)\s*$} $statement -> master_name cell connections]} continue
  if {$master_name in {module input output wire assign}} continue
  if {![regexp {^(\w+)_ASAP7_75t_R$} $master_name -> type]} {
    error "mapped cell $cell is a $master_name, which is no spare type"
  }
  set master [$db findMaster $master_name]
  set cell [strip_escape $cell]
  set pins {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)} $connections] {
    set net [strip_escape $net]
    if {$net eq ""} continue
    dict set pins $pin $net
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      dict set drivers $net [list $cell $pin]
    }
  }
  dict set mapped $cell [list $type $pins]
}
unset text
puts "eco: [dict size $mapped] cells in $netlist"

proc cell_type {cell} {
  lindex [dict get $::mapped $cell] 0
}

proc cell_pins {cell} {
  lindex [dict get $::mapped $cell] 1
}

proc sequential {cell} {
  [[ord::get_db] findMaster [cell_type $cell]_ASAP7_75t_R] isSequential
}

proc drives {cell pin net} {
  expr {[dict exists $::drivers $net] && [dict get $::drivers $net] eq [list $cell $pin]}
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Read the boundary of the logic
# Each input port names a register output or a port of the base, and each
# output port the register whose data input it drives.
set boundary_inputs {}
set boundary_outputs {}
set source [open $::env(ECO_BOUNDARY)]
while {[gets $source line] >= 0} {
  switch -- [lindex $line 0] {
    input {
      dict set boundary_inputs [lindex $line 1] [lrange $line 2 end]
    }
    output {
      dict set boundary_outputs [lindex $line 1] [lindex $line 3]
    }
  }
}
close $source

# Pins that the ECO wires
# A spare flop keeps the clock and scan pins that the base gave it, and an
# input held low keeps its tie net.
proc wired_pins {cell} {
  set pins {}
  dict for {pin net} [cell_pins $cell] {
    if {[sequential $cell] && $pin in {CLK SE SI}} continue
    if {$net eq "1'b0"} continue
    if {$net eq "1'b1"} {
      error "mapped cell $cell holds $pin high, and the spares are tied low"
    }
    lappend pins $pin $net
  }
  return $pins
}

# Sort the nets of the mapped logic
# Register outputs of the base and the slip-check data inputs are fixed points
# of the layout. The spare buffer of a port is chosen once its loads are placed.
set net_cells {}
set cell_nets {}
dict for {cell entry} $mapped {
  foreach {pin net} [wired_pins $cell] {
    dict lappend net_cells $net $cell
    dict lappend cell_nets $cell $net
  }
}

set fixed_box {}
set fixed_point {}
set port_buffers {}
set layout_nets {}
dict for {port entry} $boundary_inputs {
  if {![dict exists $net_cells $port]} continue
  lassign $entry kind owner pin
  if {$kind eq "register"} {
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      error "register $owner of the boundary is not in the layout"
    }
    set net [[$inst findITerm $pin] getNet]
    set points [list [inst_centre $inst]]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend points [inst_centre [$iterm getInst]]
      }
    }
    dict set fixed_box $port $points
    dict set fixed_point $port [inst_centre $inst]
    # A register that the base taps into the clusters lends its nearest tap
    set taps {}
    foreach tap [$block getInsts] {
      if {[string match "spare_c*_tap_[regsub -all {\W} $owner {}]" [$tap getName]]} {
        lappend taps $tap
      }
    }
    if {[llength $taps] > 0 && $pin eq "QN"} {
      dict set port_buffers $port $taps
      continue
    }
    dict set layout_nets $port [list $inst $pin]
    continue
  }
  set candidates {}
  foreach inst [$block getInsts] {
    if {[string match "spare_c*_[regsub -all {\W} $owner {}]" [$inst getName]]} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] > 0} {
    dict set port_buffers $port $candidates
    continue
  }
  set bterm [$block findBTerm $owner]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "port $owner of the boundary has no net in the layout"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  dict set fixed_box $port [list $point]
  dict set fixed_point $port $point
}
dict for {port register} $boundary_outputs {
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    error "register $register of the boundary is not in the layout"
  }
  if {![dict exists $drivers $port]} {
    error "output $port of the mapped logic has no driver"
  }
  dict set fixed_box $port [list [inst_centre $inst]]
  dict set fixed_point $port [inst_centre $inst]
}

# Estimate where each cell wants to be
# Each cell goes to the mean of its fixed points and of the estimates of the
# cells that share its nets, until the estimates settle.
set estimate {}
for {set round 0} {$round < 30} {incr round} {
  dict for {cell nets} $cell_nets {
    set points {}
    foreach net $nets {
      if {[dict exists $fixed_point $net]} {
        lappend points [dict get $fixed_point $net]
      }
      foreach other [dict get $net_cells $net] {
        if {$other ne $cell && [dict exists $estimate $other]} {
          lappend points [dict get $estimate $other]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set estimate $cell [mean_point $points]
    }
  }
}

# Find the free spares
# A spare whose tie wire would fall apart without its pins is left alone.
set pool [spare_pool_cells]
set free {}
set spare_centre {}
dict for {type insts} $pool {
  foreach inst $insts {
    if {![spare_free $inst]} continue
    if {[info exists eco_spares_held] && [lsearch -exact $eco_spares_held [$inst getName]] >= 0} {
      puts "eco: [$inst getName] is held back by the settings"
      continue
    }
    if {[spare_strands_wire $inst $top_layer]} {
      puts "eco: [$inst getName] is left alone, since its tie wire would fall apart without it"
      continue
    }
    dict lappend free $type $inst
    dict set spare_centre $inst [inst_centre $inst]
  }
}
set needed {}
dict for {cell entry} $mapped {
  dict incr needed [cell_type $cell]
}
dict for {type count} $needed {
  set available [expr {[dict exists $free $type] ? [llength [dict get $free $type]] : 0}]
  puts "eco: $type needs $count spares, $available free"
  if {$count > $available} {
    error "$type runs out of free spares: $count needed, $available free"
  }
}

# Other pins of a spare flop's output net
# The scan chain already runs from each spare flop's QN, and the ECO's loads
# join that net.
set chain_points {}
dict for {type insts} $free {
  foreach inst $insts {
    if {![[$inst getMaster] isSequential]} continue
    set points {}
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend points [inst_centre [$iterm getInst]]
        }
      }
    }
    dict set chain_points $inst $points
  }
}

# Find each cell's home cluster
# A cell whose output reaches the slip-check registers of one subcarrier only
# belongs to that subcarrier's cluster. The new flops and the logic that
# serves several subcarriers share the cluster nearest their loads.
proc spare_cluster {inst} {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  return $cluster
}

set cluster_points {}
dict for {type insts} $pool {
  foreach inst $insts {
    dict lappend cluster_points [spare_cluster $inst] [inst_centre $inst]
  }
}
set cluster_centre {}
dict for {cluster points} $cluster_points {
  dict set cluster_centre $cluster [mean_point $points]
}

set port_cluster {}
dict for {port register} $boundary_outputs {
  if {![regexp $spare_cluster_pattern $register -> cluster] || ![dict exists $cluster_centre $cluster]} {
    error "register $register names no spare cluster"
  }
  dict set port_cluster $port $cluster
}
set readers {}
dict for {cell entry} $mapped {
  foreach {pin net} [wired_pins $cell] {
    if {![drives $cell $pin $net]} {
      dict lappend readers $net $cell
    }
  }
}
set reach {}
proc reached {cell} {
  global reach port_cluster readers drivers
  if {[sequential $cell]} {
    return shared
  }
  if {[dict exists $reach $cell]} {
    return [dict get $reach $cell]
  }
  dict set reach $cell {}
  set found {}
  foreach {pin net} [wired_pins $cell] {
    if {![drives $cell $pin $net]} continue
    if {[dict exists $port_cluster $net]} {
      lappend found [dict get $port_cluster $net]
    }
    if {![dict exists $readers $net]} continue
    foreach reader [dict get $readers $net] {
      lappend found {*}[reached $reader]
    }
  }
  set found [lsort -unique $found]
  dict set reach $cell $found
  return $found
}

proc own_cluster {cell} {
  set found [reached $cell]
  expr {[llength $found] == 1 && $found ne "shared" ? $found : ""}
}

set loads {}
dict for {cell entry} $mapped {
  if {[own_cluster $cell] ne ""} continue
  foreach {pin net} [wired_pins $cell] {
    if {![drives $cell $pin $net] || ![dict exists $readers $net]} continue
    foreach reader [dict get $readers $net] {
      if {[own_cluster $reader] ne ""} {
        dict incr loads [own_cluster $reader]
      }
    }
  }
}
proc centre_distance {a b} {
  lassign [dict get $::cluster_centre $a] ax ay
  lassign [dict get $::cluster_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set shared_cluster ""
dict for {cluster centre} $cluster_centre {
  set sum 0.0
  dict for {other count} $loads {
    set sum [expr {$sum + $count * [centre_distance $cluster $other]}]
  }
  if {$shared_cluster eq "" || $sum < $best_sum} {
    set shared_cluster $cluster
    set best_sum $sum
  }
}
puts "eco: shared logic and new flops in cluster $shared_cluster"

# Give each cell the nearest free spare of its type
# Pairs of cell and spare are taken home cluster first, then by the distance
# of the other clusters from home, and within a cluster by distance from the
# cell's estimate.
set cluster_rank {}
dict for {home centre} $cluster_centre {
  set order [lsort -real -index 1 [lmap cluster [dict keys $cluster_centre] { list $cluster [centre_distance $home $cluster] }]]
  set rank 0
  foreach entry $order {
    dict set cluster_rank $home [lindex $entry 0] $rank
    incr rank
  }
}
set assigned {}
set owner {}
dict for {type count} $needed {
  set pairs {}
  dict for {cell entry} $mapped {
    if {[cell_type $cell] ne $type} continue
    if {![dict exists $estimate $cell]} {
      error "mapped cell $cell has no connection to place it by"
    }
    set home [own_cluster $cell]
    if {$home eq ""} {
      set home $shared_cluster
    }
    lassign [dict get $estimate $cell] x y
    foreach inst [dict get $free $type] {
      lassign [dict get $spare_centre $inst] spare_x spare_y
      set rank [dict get $cluster_rank $home [spare_cluster $inst]]
      lappend pairs [list $rank [expr {abs($x - $spare_x) + abs($y - $spare_y)}] $cell $inst]
    }
  }
  foreach pair [lsort -real -index 1 $pairs] {
    lassign $pair rank distance cell inst
    dict lappend ranked $rank [list $cell $inst]
  }
  foreach rank [lsort -integer [dict keys $ranked]] {
    foreach pair [dict get $ranked $rank] {
      lassign $pair cell inst
      if {[dict exists $assigned $cell] || [dict exists $owner $inst]} continue
      dict set assigned $cell $inst
      dict set owner $inst $cell
    }
  }
  unset ranked
}

# Half-perimeter wire length of a net of the mapped logic
# A port with spare buffers counts from the buffer nearest its loads.
proc nearest_buffer {port points} {
  lassign [mean_point $points] x y
  set best ""
  foreach inst [dict get $::port_buffers $port] {
    lassign [inst_centre $inst] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lindex $best 1
}

proc net_length {net} {
  global fixed_box net_cells assigned spare_centre chain_points port_buffers
  set points {}
  foreach cell [dict get $net_cells $net] {
    set inst [dict get $assigned $cell]
    lappend points [dict get $spare_centre $inst]
    if {[sequential $cell] && [dict get [cell_pins $cell] QN] eq $net} {
      lappend points {*}[dict get $chain_points $inst]
    }
  }
  if {[dict exists $port_buffers $net]} {
    lappend points [inst_centre [nearest_buffer $net $points]]
  }
  if {[dict exists $fixed_box $net]} {
    lappend points {*}[dict get $fixed_box $net]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc nets_length {nets} {
  set total 0.0
  foreach net [lsort -unique $nets] {
    set total [expr {$total + [net_length $net]}]
  }
  return $total
}

# Weigh each net by the depth of its longest path
# A cell's depth counts the gates from a register or port to it, and its
# height the gates from it to a register or port. A net on the deepest paths
# weighs up to five times a net on the shortest, so that the search keeps the
# deep paths short rather than the sum of all wires.
set depth {}
set height {}
proc depth {cell} {
  global depth drivers
  if {[dict exists $depth $cell]} {
    return [dict get $depth $cell]
  }
  set level 1
  if {![sequential $cell]} {
    foreach {pin net} [wired_pins $cell] {
      if {![dict exists $drivers $net]} continue
      lassign [dict get $drivers $net] driver
      if {$driver ne $cell} {
        set level [expr {max($level, [depth $driver] + 1)}]
      }
    }
  }
  dict set depth $cell $level
  return $level
}
proc height {cell} {
  global height drivers readers
  if {[dict exists $height $cell]} {
    return [dict get $height $cell]
  }
  set level 1
  foreach {pin net} [wired_pins $cell] {
    if {![drives $cell $pin $net] || ![dict exists $readers $net]} continue
    foreach reader [dict get $readers $net] {
      if {![sequential $reader]} {
        set level [expr {max($level, [height $reader] + 1)}]
      }
    }
  }
  dict set height $cell $level
  return $level
}
set net_depth {}
dict for {net cells} $net_cells {
  set longest 0
  foreach cell $cells {
    set through [expr {[sequential $cell] ? [height $cell] : [depth $cell] + [height $cell] - 1}]
    set longest [expr {max($longest, $through)}]
  }
  dict set net_depth $net $longest
}
set deepest [tcl::mathfunc::max {*}[dict values $net_depth]]
set net_weight {}
dict for {net longest} $net_depth {
  dict set net_weight $net [expr {1.0 + 4.0 * ($longest / double($deepest)) ** 2}]
}
puts "eco: paths of up to $deepest gates between registers"

proc weighted_length {nets} {
  set total 0.0
  foreach net [lsort -unique $nets] {
    set total [expr {$total + [dict get $::net_weight $net] * [net_length $net]}]
  }
  return $total
}

set length_before [nets_length [dict keys $net_cells]]

# Estimate the arrival at each end of the mapped logic
# A driver takes 35 ps, 5 ps a load and 1.8 ps an um of its net's half
# perimeter, as the x1 spares do at the slow corner on M2 and M3, and a net
# that would break the slew limit weighs as much as a late one. A register
# of the base gives its output at 150 ps, through a tap at 300 ps, and a
# spare buffer of a port at 100 ps. A net's length here counts only the
# points that the ECO wires, so that the base's own loads of a register do
# not hide where its new loads go.
proc timing_length {net} {
  global net_cells assigned spare_centre chain_points port_buffers fixed_point
  set points {}
  foreach cell [dict get $net_cells $net] {
    set inst [dict get $assigned $cell]
    lappend points [dict get $spare_centre $inst]
    if {[sequential $cell] && [dict get [cell_pins $cell] QN] eq $net} {
      lappend points {*}[dict get $chain_points $inst]
    }
  }
  if {[dict exists $port_buffers $net]} {
    lappend points [inst_centre [nearest_buffer $net $points]]
  } elseif {[dict exists $fixed_point $net]} {
    lappend points [dict get $fixed_point $net]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set net_loads {}
dict for {net cells} $net_cells {
  set count [expr {[dict exists $readers $net] ? [llength [dict get $readers $net]] : 0}]
  if {[dict exists $boundary_outputs $net]} {
    incr count
  }
  dict set net_loads $net $count
}
set timing_ends {}
dict for {port register} $boundary_outputs {
  dict set timing_ends $port 1
}
dict for {cell entry} $mapped {
  if {[sequential $cell]} {
    dict set timing_ends [dict get [cell_pins $cell] D] 1
  }
}
set timing_lengths {}
foreach net [dict keys $net_cells] {
  dict set timing_lengths $net [timing_length $net]
}

proc net_arrival {net} {
  global arrivals drivers boundary_inputs port_buffers timing_lengths net_loads
  if {[dict exists $arrivals $net]} {
    return [dict get $arrivals $net]
  }
  if {[dict exists $drivers $net]} {
    lassign [dict get $drivers $net] driver
    if {[sequential $driver]} {
      set start 150.0
    } else {
      set start 0.0
      foreach {pin input} [wired_pins $driver] {
        if {![drives $driver $pin $input]} {
          set start [expr {max($start, [net_arrival $input])}]
        }
      }
    }
  } elseif {[dict exists $port_buffers $net]} {
    set start [expr {[lindex [dict get $boundary_inputs $net] 0] eq "register" ? 300.0 : 100.0}]
  } else {
    set start 150.0
  }
  set loads [dict get $net_loads $net]
  set length [dict get $timing_lengths $net]
  set arrival [expr {$start + 35.0 + 5.0 * $loads + 1.8 * $length}]
  # A load beyond 14 fF (0.5 fF a pin and 0.25 fF an um) takes an x1 driver
  # near the 320 ps slew limit, and weighs as 60 ps a fF more.
  set load [expr {0.5 * $loads + 0.25 * $length}]
  if {$load > 14.0} {
    set arrival [expr {$arrival + 60.0 * ($load - 14.0)}]
  }
  dict set arrivals $net $arrival
  return $arrival
}

# Cost of the estimate: a sum over the ends that the latest ones rule, each
# 40 ps later weighing e times as much
proc timing_cost {} {
  global arrivals timing_ends
  set arrivals {}
  set cost 0.0
  set latest 0.0
  foreach net [dict keys $timing_ends] {
    set arrival [net_arrival $net]
    set latest [expr {max($latest, $arrival)}]
    set cost [expr {$cost + exp($arrival / 40.0)}]
  }
  list $cost $latest
}

lassign [timing_cost] cost latest_before

# Improve the assignment
# Each cell tries every free spare of its type, and the place of every other
# cell of its type, and takes the move or swap that lowers the cost of the
# estimate most, so that the latest paths stay within their clusters.
proc retime {nets} {
  global timing_lengths
  foreach net [lsort -unique $nets] {
    dict set timing_lengths $net [timing_length $net]
  }
}
for {set pass 1} {$pass <= 20} {incr pass} {
  set moves 0
  dict for {cell entry} $mapped {
    set type [cell_type $cell]
    set here [dict get $assigned $cell]
    set best_cost [expr {$cost * (1.0 - 1e-6)}]
    set best ""
    foreach inst [dict get $free $type] {
      if {$inst eq $here} continue
      set other [expr {[dict exists $owner $inst] ? [dict get $owner $inst] : ""}]
      set nets [dict get $cell_nets $cell]
      if {$other ne ""} {
        lappend nets {*}[dict get $cell_nets $other]
      }
      dict set assigned $cell $inst
      if {$other ne ""} {
        dict set assigned $other $here
      }
      retime $nets
      set trial [lindex [timing_cost] 0]
      dict set assigned $cell $here
      if {$other ne ""} {
        dict set assigned $other $inst
      }
      retime $nets
      if {$trial < $best_cost} {
        set best_cost $trial
        set best [list $inst $other]
      }
    }
    if {$best eq ""} continue
    lassign $best inst other
    dict set assigned $cell $inst
    dict set owner $inst $cell
    set nets [dict get $cell_nets $cell]
    if {$other ne ""} {
      dict set assigned $other $here
      dict set owner $here $other
      lappend nets {*}[dict get $cell_nets $other]
    } else {
      dict unset owner $here
    }
    retime $nets
    set cost $best_cost
    incr moves
  }
  if {$moves == 0} break
}
lassign [timing_cost] cost latest_after
puts [format "eco: latest estimated arrival %.0f ps after the nearest spares, %.0f ps after the swaps" $latest_before $latest_after]
set length_after [nets_length [dict keys $net_cells]]
puts [format "eco: ECO nets %.1f um long by half perimeter after the nearest spares, %.1f um after %d passes of swaps" \
  [microns [expr {round($length_before)}]] [microns [expr {round($length_after)}]] $pass]

# Name the layout net of each mapped net
# A gate's output gets a new net, a spare flop's output keeps the net of its
# scan chain, and a register output or port of the boundary keeps its own.
set changed {}
set new_nets {}
set net_map {}
proc new_net {name} {
  global block eco_prefix new_nets
  set net [odb::dbNet_create $block $eco_prefix[regsub -all {\W+} $name _]]
  lappend new_nets $net
  return $net
}

dict for {cell entry} $mapped {
  set inst [dict get $assigned $cell]
  foreach {pin net} [wired_pins $cell] {
    if {![drives $cell $pin $net]} continue
    set iterm [$inst findITerm $pin]
    if {[sequential $cell]} {
      set layout_net [$iterm getNet]
      if {$layout_net eq "NULL"} {
        set layout_net [new_net $net]
        spare_move_pin $iterm $layout_net changed
      }
    } else {
      set layout_net [new_net $net]
      spare_move_pin $iterm $layout_net changed
    }
    dict set net_map $net $layout_net
  }
}

set used_buffers {}
dict for {port entry} $layout_nets {
  lassign $entry inst pin
  set iterm [$inst findITerm $pin]
  set layout_net [$iterm getNet]
  if {$layout_net eq "NULL"} {
    set layout_net [new_net [$inst getName]_$pin]
    spare_move_pin $iterm $layout_net changed
  }
  dict set net_map $port $layout_net
}
dict for {port candidates} $port_buffers {
  set points [lmap cell [dict get $net_cells $port] { dict get $spare_centre [dict get $assigned $cell] }]
  set buffer [nearest_buffer $port $points]
  set layout_net [[$buffer findITerm Y] getNet]
  if {$layout_net eq "NULL"} {
    error "spare buffer [$buffer getName] of port [lindex [dict get $boundary_inputs $port] 1] drives no net"
  }
  dict set net_map $port $layout_net
  dict set used_buffers $buffer $port
}
dict for {port entry} $boundary_inputs {
  if {[dict exists $net_cells $port] && ![dict exists $net_map $port]} {
    dict set net_map $port [[$block findBTerm [lindex $entry 1]] getNet]
  }
}

# Wire the spares' inputs
dict for {cell entry} $mapped {
  set inst [dict get $assigned $cell]
  foreach {pin net} [wired_pins $cell] {
    if {[drives $cell $pin $net]} continue
    if {![dict exists $net_map $net]} {
      error "net $net of mapped cell $cell has neither a driver nor a boundary port"
    }
    spare_move_pin [$inst findITerm $pin] [dict get $net_map $net] changed
  }
}

# Move the slip-check data inputs to the new logic
dict for {port register} $boundary_outputs {
  set data [[$block findInst $register] findITerm D]
  spare_move_pin $data [dict get $net_map $port] changed
}

# Cut the changed nets' wires
# Their shapes above the ECO's layers stay as they are, and the router joins
# the new pins to what is left below. A net without a load stays on its
# driver alone, without wire unless its wire still reaches above those layers.
set shapes_cut [spare_cut_wires [dict keys $changed] $top_layer]
set opened [spare_open_unloaded $changed $top_layer]

# Keep the spares and new nets from repair
spare_restore_flags
foreach net $new_nets {
  $net setDoNotTouch 1
}

# Check the edit
# Every pin of a spare must sit on the layout net of its mapped net, and no
# cell may be added, removed, moved, resized or turned.
dict for {cell entry} $mapped {
  set inst [dict get $assigned $cell]
  foreach {pin net} [wired_pins $cell] {
    if {[[$inst findITerm $pin] getNet] ne [dict get $net_map $net]} {
      error "pin $pin of [$inst getName] is not on the net of $net"
    }
  }
}
set cells_after 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "cell $name was moved or resized"
  }
  incr cells_after
}
if {$cells_after != [dict size $cells_before]} {
  error "[expr {[dict size $cells_before] - $cells_after}] cells were removed"
}
set used_count [expr {[dict size $assigned] + [dict size $used_buffers]}]
if {$used_count > $eco_spare_limit} {
  error "the ECO takes $used_count spares, more than $eco_spare_limit"
}

# Note the nets whose wiring changes
# An open net, left on its driver alone, is one of them, and some keep their
# wire above the ECO's layers.
set eco_nets {}
set kept_open {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend eco_nets $name
    if {$name in $opened && [$net getWire] ne "NULL"} {
      lappend kept_open $name
    }
  }
}
save_stage eco

# Write the netlist
# Taps, fill and decaps have no function and no Liberty view of their own, so they are left out.
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $stage_dir/eco.v

# Record the changes
set record [open $reports/eco_nets.txt w]
foreach name $eco_nets {
  puts $record $name
}
close $record

set record [open $reports/eco_spares.txt w]
set used_types {}
dict for {cell inst} $assigned {
  set type [cell_type $cell]
  dict incr used_types $type
  set role [expr {[sequential $cell] ? "flop $cell" : "gate $cell"}]
  puts $record "[$inst getName] $type $role"
}
dict for {buffer port} $used_buffers {
  dict incr used_types [regsub {_ASAP7_75t_R$} [[$buffer getMaster] getName] {}]
  puts $record "[$buffer getName] [regsub {_ASAP7_75t_R$} [[$buffer getMaster] getName] {}] port [lindex [dict get $boundary_inputs $port] 1]"
}
close $record

set used_clusters {}
foreach inst [concat [dict values $assigned] [dict keys $used_buffers]] {
  regexp {^spare_c(\d+)_} [$inst getName] -> cluster
  dict incr used_clusters $cluster
}
set record [open $reports/eco_changes.txt w]
dict for {type count} $used_types {
  puts $record "spares_used $type $count"
}
foreach cluster [lsort -integer [dict keys $used_clusters]] {
  puts $record "spares_used_cluster $cluster [dict get $used_clusters $cluster]"
}
puts $record "spares_used_all $used_count"
puts $record "spare_limit $eco_spare_limit"
puts $record "cells_added 0"
puts $record "cells_removed 0"
puts $record "cells_moved 0"
puts $record "nets_new [llength $new_nets]"
puts $record "nets_changed [llength $eco_nets]"
puts $record "nets_opened [llength $opened]"
puts $record "nets_opened_with_wire [llength $kept_open]"
puts $record "wire_shapes_cut $shapes_cut"
puts $record [format "eco_net_length_um %.1f" [microns [expr {round($length_after)}]]]
foreach name $opened {
  puts $record "opened $name"
}
close $record
puts "eco: $used_count spares used, [llength $eco_nets] nets to route, [llength $opened] nets left open ([llength $kept_open] with their wire), $shapes_cut wire shapes cut, no cell added, removed or moved"
