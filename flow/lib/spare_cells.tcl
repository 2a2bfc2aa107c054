# Spare cell procedures

# Centre of a cell, in database units
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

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

# Spare pool of the layout
# Every spare_c<cluster>_<type>_<n> cell whose master is that type, by type.
proc spare_pool_cells {} {
  set pool {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c(\d+)_([A-Za-z0-9]+)_(\d+)$} [$inst getName] -> cluster type]} continue
    if {[[$inst getMaster] getName] ne "${type}_ASAP7_75t_R"} continue
    dict lappend pool $type $inst
  }
  return $pool
}

# A spare is free while its data inputs sit on a tie net and its output drives
# nothing. A spare flop's clock and scan pins stay as the base wired them.
proc spare_free {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return [tie_net [[$inst findITerm D] getNet]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![tie_net $net]} {
      return 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [has_load $net]} {
      return 0
    }
  }
  return 1
}

# Take a cell or net out of dont_touch for an edit
# The flags are set again by spare_restore_flags.
set spare_cleared {}
proc spare_clear_flag {object} {
  global spare_cleared
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend spare_cleared $object
  }
}

proc spare_restore_flags {} {
  global spare_cleared
  foreach object $spare_cleared {
    $object setDoNotTouch 1
  }
  set spare_cleared {}
}

# Move a pin to another net, noting both nets as changed
# The pins that leave each net are kept for spare_cut_wires.
set spare_left {}
proc spare_move_pin {iterm net changed_name} {
  global spare_left
  upvar 1 $changed_name changed
  set old [$iterm getNet]
  spare_clear_flag [$iterm getInst]
  spare_clear_flag $old
  spare_clear_flag $net
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set changed [$old getName] 1
    dict lappend spare_left [$old getName] $iterm
  }
  $iterm connect $net
  dict set changed [$net getName] 1
}

# Leave a changed net that drives nothing open
# The net stays on its driver alone, so that the driver keeps its output net
# as in the base, and no cell, a tie cell whose spares are all used included,
# reads as removed from the netlist. Its wire goes, unless it still reaches
# above the top layer of the ECO, whose layers must not change. Returns every
# net left without a load.
proc spare_open_unloaded {changed top_layer} {
  set block [ord::get_db_block]
  set opened {}
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_load $net]} continue
    lappend opened $name
    if {[$net getWire] ne "NULL" && ![wire_reaches_above [$net getWire] $top_layer]} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $opened
}

# Paths of a routed wire
# The routers write one segment, via or patch a path, and each path is read
# as a dict of its layer, wire type, points, via and patch.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH} {
      if {$path ne ""} {
        lappend paths $path
      }
      set path [dict create layer [$decoder getLayer] type [$decoder getWireType] points {} via NULL rect {}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      dict lappend path points [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict set path via [$decoder getTechVia]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict set path rect [$decoder getRect]
    } else {
      error "wire of [[$wire getNet] getName] holds a path element ($opcode) that only a clock or special route uses"
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

# Write a wire anew from its paths
proc write_wire_paths {net paths} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $paths] == 0} return
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    $encoder newPath [dict get $path layer] [dict get $path type]
    foreach point [dict get $path points] {
      $encoder addPoint {*}$point
    }
    if {[dict get $path via] ne "NULL"} {
      $encoder addTechVia [dict get $path via]
    }
    if {[dict get $path rect] ne ""} {
      $encoder addRect {*}[dict get $path rect]
    }
  }
  $encoder end
}

# Drawn boxes of a path, each as layer name and corners
# A segment ends half its width beyond its points.
proc path_boxes {path} {
  set layer [dict get $path layer]
  set points [dict get $path points]
  lassign [lindex $points 0] x y
  if {[dict get $path via] ne "NULL"} {
    set boxes {}
    foreach box [[dict get $path via] getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
  }
  if {[dict get $path rect] ne ""} {
    lassign [dict get $path rect] x1 y1 x2 y2
    return [list [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
  }
  lassign [lindex $points end] end_x end_y
  set half [expr {[$layer getWidth] / 2}]
  list [list [$layer getName] [expr {min($x, $end_x) - $half}] [expr {min($y, $end_y) - $half}] \
    [expr {max($x, $end_x) + $half}] [expr {max($y, $end_y) + $half}]]
}

# Centre lines of a path, each as layer name and end points
# A via is a point on each of its two metal layers, and a patch a point on
# its own.
proc path_lines {path} {
  set points [dict get $path points]
  lassign [lindex $points 0] x y
  set via [dict get $path via]
  if {$via ne "NULL"} {
    return [list [list [[$via getBottomLayer] getName] $x $y $x $y] [list [[$via getTopLayer] getName] $x $y $x $y]]
  }
  lassign [lindex $points end] end_x end_y
  list [list [[dict get $path layer] getName] $x $y $end_x $end_y]
}

proc point_on_line {x y line} {
  lassign $line -> x1 y1 x2 y2
  expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}
}

# Whether two paths meet where the wire's points join them
# Metal that merely overlaps does not count, since the wiring check follows
# the points too.
proc paths_meet {first second} {
  foreach a [path_lines $first] {
    foreach b [path_lines $second] {
      if {[lindex $a 0] ne [lindex $b 0]} continue
      lassign $a -> ax1 ay1 ax2 ay2
      lassign $b -> bx1 by1 bx2 by2
      if {[point_on_line $ax1 $ay1 $b] || [point_on_line $ax2 $ay2 $b] || [point_on_line $bx1 $by1 $a] || [point_on_line $bx2 $by2 $a]} {
        return 1
      }
    }
  }
  return 0
}

# Boxes of the same layer that overlap or abut
proc boxes_touch {first second} {
  foreach a $first {
    lassign $a layer ax1 ay1 ax2 ay2
    foreach b $second {
      lassign $b other bx1 by1 bx2 by2
      if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

proc iterm_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes {*}[iterm_boxes $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc above_layer {boxes top_layer} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $top_layer] getNumber]
  foreach box $boxes {
    if {[[$tech findLayer [lindex $box 0]] getNumber] > $top} {
      return 1
    }
  }
  return 0
}

proc wire_reaches_above {wire top_layer} {
  foreach path [wire_paths $wire] {
    if {[above_layer [path_boxes $path] $top_layer]} {
      return 1
    }
  }
  return 0
}

# Whether the nodes of a graph, less one, still form one piece
proc joined_without {graph nodes left_out} {
  if {[llength $nodes] < 2} {
    return 1
  }
  set seen [dict create [lindex $nodes 0] 1]
  set queue [list [lindex $nodes 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    foreach next [dict get $graph $node] {
      if {$next eq $left_out || [dict exists $seen $next]} continue
      dict set seen $next 1
      lappend queue $next
    }
  }
  foreach node $nodes {
    if {![dict exists $seen $node]} {
      return 0
    }
  }
  return 1
}

# Least area of a routing layer, in database units squared
# OpenROAD gives it in square microns, though some builds give database units
# already, so a value of one or more is taken as it is.
proc min_area {layer} {
  set area [$layer getArea]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {$area < 1 ? $area * $units * $units : $area}
}

# Area that a list of boxes covers
proc covered_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 2] [lindex $box 4] }]]]
  set area 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x0 [lindex $xs $i-1]
    set x1 [lindex $xs $i]
    for {set j 1} {$j < [llength $ys]} {incr j} {
      set y0 [lindex $ys $j-1]
      set y1 [lindex $ys $j]
      foreach box $boxes {
        lassign $box -> bx1 by1 bx2 by2
        if {$x0 >= $bx1 && $x1 <= $bx2 && $y0 >= $by1 && $y1 <= $by2} {
          incr area [expr {($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  return $area
}

# Pieces of routing metal under their least area
# Takes the boxes of a wire's shapes and returns the layer and boxes of each
# piece of one layer that covers too little, from the layer above the pins up
# to the given top layer. The pin layer's metal lies on the pins.
proc short_metal {shape_boxes top_layer} {
  set tech [ord::get_db_tech]
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  set by_layer {}
  foreach boxes $shape_boxes {
    foreach box $boxes {
      dict lappend by_layer [lindex $box 0] $box
    }
  }
  set short {}
  dict for {layer boxes} $by_layer {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] < 2 || [$tech_layer getRoutingLevel] > $top} continue
    while {[llength $boxes] > 0} {
      set piece [list [lindex $boxes 0]]
      set boxes [lrange $boxes 1 end]
      set grown 1
      while {$grown} {
        set grown 0
        set rest {}
        foreach box $boxes {
          if {[boxes_touch [list $box] $piece]} {
            lappend piece $box
            set grown 1
          } else {
            lappend rest $box
          }
        }
        set boxes $rest
      }
      if {[covered_area $piece] < [min_area $tech_layer]} {
        lappend short $layer $piece
      }
    }
  }
  return $short
}

# Reach of a pin's shape that a net leaving it must keep clear of
# A pin's own metal on a routing layer above the lowest, such as a rail that
# joins its fingers, was spaced from the net's wire as the same net, so that
# wire must keep a pitch from it once the pin is on another net. On the lowest
# layer the pins of a cell are spaced for other nets already.
proc pin_clearance {box} {
  lassign $box layer x1 y1 x2 y2
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getType] ne "ROUTING" || [$tech_layer getRoutingLevel] < 2} {
    return $box
  }
  set pitch [$tech_layer getPitch]
  list $layer [expr {$x1 - $pitch}] [expr {$y1 - $pitch}] [expr {$x2 + $pitch}] [expr {$y2 + $pitch}]
}

# Cut a wire down to what still serves a net
# Every shape on a pin that leaves the net goes. So does each shape up to the
# top layer of the ECO that then serves neither a pin of the net nor a shape
# above that layer, so that no stub below it stays. Shapes above the top layer
# and the landings under them all stay, because those layers must not change.
# Patches stay with the shapes that they widen. Returns the paths that stay,
# in their order, and whether they still form one piece with the pins that
# they reach.
proc cut_wire_paths {net left_iterms top_layer} {
  set paths [wire_paths [$net getWire]]
  set left_boxes {}
  foreach iterm $left_iterms {
    foreach box [iterm_boxes $iterm] {
      lappend left_boxes [pin_clearance $box]
    }
  }
  set top [[ord::get_db_tech] findLayer $top_layer]
  set pins {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $left_iterms} {
      dict set pins pin[dict size $pins] [iterm_boxes $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set pins pin[dict size $pins] $boxes
  }

  # Take off the shapes on the pins that leave
  set boxes {}
  set shapes {}
  set patches {}
  set index 0
  foreach path $paths {
    set path_box [path_boxes $path]
    dict set boxes $index $path_box
    if {![boxes_touch $path_box $left_boxes]} {
      if {[dict get $path rect] ne ""} {
        lappend patches $index
      } else {
        lappend shapes $index
      }
    }
    incr index
  }

  # Note the landings of the vias that went
  # A via on a pin that leaves can leave its metal on another layer behind,
  # as a patch, where the metal that stays would be too small without it.
  set landings {}
  foreach path $paths {
    set via [dict get $path via]
    if {$via eq "NULL" || ![boxes_touch [path_boxes $path] $left_boxes]} continue
    lassign [lindex [dict get $path points] 0] x y
    foreach box [path_boxes $path] {
      lassign $box layer x1 y1 x2 y2
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {[$tech_layer getType] ne "ROUTING" || [boxes_touch [list $box] $left_boxes]} continue
      lappend paths [dict create layer $tech_layer type [dict get $path type] points [list [list $x $y]] via NULL \
        rect [list [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]]
      dict set boxes $index [list $box]
      lappend landings $index
      incr index
    }
  }

  # Join the shapes and the pins that they reach
  set graph {}
  set fixed {}
  foreach index $shapes {
    dict set graph $index {}
    if {[above_layer [dict get $boxes $index] $top_layer]} {
      dict set fixed $index 1
    }
  }
  foreach index $shapes {
    foreach other $shapes {
      if {$other > $index && [paths_meet [lindex $paths $index] [lindex $paths $other]]} {
        dict lappend graph $index $other
        dict lappend graph $other $index
      }
    }
    dict for {pin pin_boxes} $pins {
      if {[boxes_touch [dict get $boxes $index] $pin_boxes]} {
        dict lappend graph $index $pin
        dict lappend graph $pin $index
        dict set fixed $index 1
      }
    }
  }
  foreach index $shapes {
    if {[dict get [lindex $paths $index] via] ne "NULL" || [dict get [lindex $paths $index] layer] ne $top} continue
    foreach other [dict get $graph $index] {
      if {[string is integer $other] && [above_layer [dict get $boxes $other] $top_layer]} {
        dict set fixed $index 1
      }
    }
  }

  # Take off what leads nowhere, a shape at a time
  set pruned 1
  while {$pruned} {
    set pruned 0
    foreach index $shapes {
      if {[dict exists $fixed $index]} continue
      set neighbours [dict get $graph $index]
      if {![joined_without $graph $neighbours $index]} continue
      set shapes [lsearch -all -inline -not -exact $shapes $index]
      dict unset graph $index
      foreach other $neighbours {
        dict set graph $other [lsearch -all -inline -not -exact [dict get $graph $other] $index]
      }
      set pruned 1
    }
  }
  set whole [joined_without $graph [dict keys $graph] ""]

  # Give back what keeps the metal that stays at its least area
  # Patches come back with the shapes that they widen, and then, while a
  # piece of one layer covers too little, a shape that the cut took beside it.
  set spent {}
  set given 1
  while {$given} {
    set given 0
    foreach index $patches {
      if {$index in $shapes} continue
      foreach other $shapes {
        if {[paths_meet [lindex $paths $index] [lindex $paths $other]]} {
          lappend shapes $index
          break
        }
      }
    }
    foreach {layer piece} [short_metal [lmap index $shapes { dict get $boxes $index }] $top_layer] {
      set pruned [lsearch -all -inline -not -regexp [dict keys $boxes] "^([join [concat $shapes $patches $landings] |])\$"]
      foreach index [concat $pruned $landings] {
        if {$index in $shapes || $index in $spent || [boxes_touch [dict get $boxes $index] $left_boxes]} continue
        if {![boxes_touch [dict get $boxes $index] $piece]} continue
        foreach other $shapes {
          if {[paths_meet [lindex $paths $index] [lindex $paths $other]]} {
            set path [lindex $paths $index]
            if {[dict get $path via] eq "NULL"} {
              lappend shapes $index
            } else {
              # Of a via, only its metal on the short layer comes back, as a
              # patch, since its other landing would stand alone under its
              # own least area
              lassign [lindex [dict get $path points] 0] x y
              set box [lsearch -inline -index 0 [dict get $boxes $index] $layer]
              lassign $box -> x1 y1 x2 y2
              set patch [llength $paths]
              lappend paths [dict create layer [[ord::get_db_tech] findLayer $layer] type [dict get $path type] \
                points [list [list $x $y]] via NULL \
                rect [list [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]]]
              dict set boxes $patch [list $box]
              lappend landings $patch
              lappend shapes $patch
              lappend spent $index
            }
            set given 1
            break
          }
        }
        if {$given} break
      }
      if {$given} break
    }
  }
  list [lmap index [lsort -integer $shapes] { lindex $paths $index }] $whole
}

# Cut the wires of the changed nets
# The pins that left each net are those of spare_move_pin. A wire that reaches
# above the top layer is written back path for path as it was, less the paths
# that went, in one piece or several. Any other wire goes whole, so that
# the router is free to lay the net anew. Returns the count of paths taken off.
proc spare_cut_wires {names top_layer} {
  global spare_left
  set block [ord::get_db_block]
  set taken 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set before [wire_paths [$net getWire]]
    set count [llength $before]
    if {![wire_reaches_above [$net getWire] $top_layer]} {
      odb::dbWire_destroy [$net getWire]
      incr taken $count
      continue
    }
    set left [expr {[dict exists $spare_left $name] ? [dict get $spare_left $name] : {}}]
    lassign [cut_wire_paths $net $left $top_layer] paths whole
    if {!$whole} {
      # A wire that ran along a pin that left falls apart where the pin's
      # shapes were cut, and the router joins its pieces again.
      puts "spares: the wire of $name falls into pieces once the shapes on its old pins are cut, for the router to join"
    }
    # A via cut off a pin can leave its landing as a patch, so the count of
    # paths alone does not tell whether the wire changed.
    if {$paths eq $before} continue
    incr taken [llength [lmap path $before { if {$path in $paths} continue; set path }]]
    write_wire_paths $net $paths
  }
  return $taken
}

# Whether freeing a spare would strand upper wire
# A spare's input pin can carry metal of the layer above the pins, which its
# tie net's wire may run over. Cutting that wire can leave its shapes above
# the ECO's layers without a pin, so such a spare is not used.
proc spare_strands_wire {inst top_layer} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getWire] eq "NULL"} continue
    set left {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        lappend left $other
      }
    }
    if {![lindex [cut_wire_paths $net $left $top_layer] 1]} {
      return 1
    }
  }
  return 0
}

# Put a free spare buffer in front of some loads of a net
# The spare nearest the loads' centre takes the net on its input and drives
# the loads on a new net. Only connections change, and the changed nets' wires
# are cut for the router as spare_cut_wires does, with top_layer the top of
# the ECO's layers. Returns the spare, the new net and the changed nets.
proc spare_insert_buffer {net_name load_pins top_layer {type HB1xp67}} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "spare buffer: no net $net_name"
  }
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $load_pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net || ![$iterm isInputSignal]} {
      error "spare buffer: $pin is no load of $net_name"
    }
    lappend loads $iterm
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[llength $loads] == 0} {
    error "spare buffer: no loads given for $net_name"
  }
  set centre_x [expr {$sum_x / [llength $loads]}]
  set centre_y [expr {$sum_y / [llength $loads]}]

  set best ""
  set best_distance 0
  set pool [spare_pool_cells]
  if {![dict exists $pool $type]} {
    error "spare buffer: the layout has no $type spares"
  }
  foreach inst [dict get $pool $type] {
    if {![spare_free $inst] || [spare_strands_wire $inst $top_layer]} continue
    lassign [inst_centre $inst] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare buffer: no free $type spare left"
  }

  set changed {}
  set base_name [regsub -all {\W+} [string map {\\ ""} $net_name] _]_buffer
  set count 0
  while {[$block findNet $base_name$count] ne "NULL"} {
    incr count
  }
  set output [odb::dbNet_create $block $base_name$count]
  spare_move_pin [$best findITerm A] $net changed
  spare_move_pin [$best findITerm Y] $output changed
  foreach iterm $loads {
    spare_move_pin $iterm $output changed
  }
  spare_cut_wires [dict keys $changed] $top_layer
  spare_open_unloaded $changed $top_layer
  spare_restore_flags
  $output setDoNotTouch 1
  set changed_nets {}
  foreach name [dict keys $changed] {
    if {[$block findNet $name] ne "NULL"} {
      lappend changed_nets $name
    }
  }
  puts [format "spare buffer: %s (%s) on %s for %d loads, %.1f um from them" [$best getName] $type $net_name \
    [llength $loads] [microns [expr {round($best_distance)}]]]
  list [$best getName] [$output getName] $changed_nets
}
