# Routing of a metal-only ECO

source [file dirname [info script]]/common.tcl
source $project_dir/flow/lib/spare_cells.tcl
set_thread_count 4
set reports $stage_dir/reports
set started [clock milliseconds]

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

foreach name {ECO_DEF ECO_NETS ECO_LAYERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_route: $name is not set"
  }
}
set patched_def $::env(ECO_DEF)
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set routed_def $stage_dir/route.def
set scratch_def $stage_dir/eco_route_scratch.def

# Read the patched partition
read_physical
read_def $patched_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach layer [list $bottom_layer $top_layer] {
  if {[$tech findLayer $layer] eq "NULL"} {
    error "eco_route: ECO_LAYERS $::env(ECO_LAYERS) names no layer $layer"
  }
}

# Read the ECO's nets
set eco_nets {}
set source [open $::env(ECO_NETS)]
foreach line [split [read $source] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: ECO net $name is not in $patched_def"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco_route: ECO net $name is a special or supply net"
  }
  dict set eco_nets $name $net
}
close $source
if {[dict size $eco_nets] == 0} {
  error "eco_route: $::env(ECO_NETS) lists no net"
}

# Shapes of a regular wire, as drawn
# The iterator gives each segment with its end extensions, and each patch and
# via at its place, so the list is the wire's true geometry.
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lsort $shapes
}

proc special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] {*}[$box getViaXY]]
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

# Shapes of one list that another lacks, counted as a multiset
proc shapes_less {shapes others} {
  set count {}
  foreach shape $others {
    dict incr count $shape
  }
  set rest {}
  foreach shape $shapes {
    if {[dict exists $count $shape] && [dict get $count $shape] > 0} {
      dict incr count $shape -1
    } else {
      lappend rest $shape
    }
  }
  return $rest
}

# Boxes of a via of wire_shapes
proc via_boxes {shape} {
  lassign $shape -> name x y
  set via [[ord::get_db_tech] findVia $name]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia $name]
  }
  lmap box [$via getBoxes] {
    list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Layers that a shape of wire_shapes draws on
proc shape_layers {shape} {
  if {[lindex $shape 0] ne "via"} {
    return [list [lindex $shape 0]]
  }
  set via [[ord::get_db_tech] findVia [lindex $shape 1]]
  if {$via eq "NULL"} {
    set via [[ord::get_db_block] findVia [lindex $shape 1]]
  }
  lsort -unique [lmap box [$via getBoxes] { [$box getTechLayer] getName }]
}

proc above_top {shape} {
  set top [[[ord::get_db_tech] findLayer $::top_layer] getNumber]
  foreach layer [shape_layers $shape] {
    if {[[[ord::get_db_tech] findLayer $layer] getNumber] > $top} {
      return 1
    }
  }
  return 0
}

# Sort the ECO's nets
# The ECO keeps what still serves of each changed net's old wire. A net whose
# kept wire is one piece on every pin stays as it is. A net with pins that its
# kept wire misses, or whose kept wire fell into pieces where the shapes of a
# pin that left were cut, is joined, and a net without wire is routed whole.
# A net left with fewer than two pins and no wire gets none. Pins are noted by
# name, since the partition is read again for each try of the route.
proc pin_name {iterm} {
  list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}

proc find_pin {name} {
  [[ord::get_db_block] findInst [lindex $name 0]] findITerm [lindex $name 1]
}

# Pieces of a wire
# Paths belong to one piece where the wire's points join them, or where they
# reach one pin of the net, whose shapes join them inside the cell. Returns
# the lists of path indices of each piece.
proc pieces_of {paths pins} {
  set count [llength $paths]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  set boxes [lmap path $paths { path_boxes $path }]
  set links {}
  for {set index 0} {$index < $count} {incr index} {
    for {set other [expr {$index + 1}]} {$other < $count} {incr other} {
      if {[paths_meet [lindex $paths $index] [lindex $paths $other]]} {
        lappend links [list $index $other]
      }
    }
  }
  foreach pin_boxes $pins {
    set touching {}
    for {set index 0} {$index < $count} {incr index} {
      if {[boxes_touch [lindex $boxes $index] $pin_boxes]} {
        lappend touching $index
      }
    }
    foreach index [lrange $touching 1 end] {
      lappend links [list [lindex $touching 0] $index]
    }
  }
  proc root {parent index} {
    while {[lindex $parent $index] != $index} {
      set index [lindex $parent $index]
    }
    return $index
  }
  foreach link $links {
    set a [root $parent [lindex $link 0]]
    set b [root $parent [lindex $link 1]]
    if {$a != $b} {
      lset parent $a $b
    }
  }
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    dict lappend groups [root $parent $index] $index
  }
  dict values $groups
}

set kept_nets {}
set joined_nets {}
set routed_nets {}
set kept_wires {}
# Tell whether a fault of a join lies at its copy's cut beside a pin
# The fault's box, in um, must come within 0.1 um of a shape left out of the
# copy. A fault with the obstruction that stands for those shapes counts the
# same, beside the shapes of any joined net.
proc copy_cut_fault {sources x1 y1 x2 y2} {
  global joins carrier_cuts
  set obstruction [string match "*obstruction:*" $sources]
  if {![regexp {net:(eco_join_\d+)\M} $sources -> join_name] && !$obstruction} {
    return 0
  }
  dict for {name join} $joins {
    if {(!$obstruction && [$join getName] ne $join_name) || ![dict exists $carrier_cuts $name]} continue
    set reach [dbu 0.1]
    set fault [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    foreach box [dict get $carrier_cuts $name] {
      lassign $box -> bx1 by1 bx2 by2
      if {[lindex $fault 0] <= $bx2 + $reach && [lindex $fault 2] >= $bx1 - $reach
          && [lindex $fault 1] <= $by2 + $reach && [lindex $fault 3] >= $by1 - $reach} {
        return 1
      }
    }
  }
  return 0
}

set pieces {}
set split_count 0
set dropped_vias {}
dict for {name net} $eco_nets {
  set pin_count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL"} {
    if {$pin_count >= 2} {
      dict set routed_nets $name 1
    } else {
      puts "eco_route: $name has fewer than two pins and stays without wire"
    }
    continue
  }
  set paths [wire_paths [$net getWire]]
  set boxes [concat {*}[lmap path $paths { path_boxes $path }]]
  dict set kept_wires $name [list [wire_shapes [$net getWire]] $paths]
  set missed {}
  foreach iterm [$net getITerms] {
    if {![boxes_touch [iterm_boxes $iterm] $boxes]} {
      lappend missed [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set bterm_boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend bterm_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![boxes_touch $bterm_boxes $boxes]} {
      error "eco_route: port [$bterm getName] of $name is not on its kept wire"
    }
  }
  set wire_pieces [pieces_of $paths [lmap iterm [$net getITerms] { iterm_boxes $iterm }]]

  # Take off a piece that is only vias on pins
  # Such a piece is left on a driver once the segment that it shared with a pin
  # that left was cut. It offers no segment to anchor a join, so its vias go
  # and its pins join as new ones.
  if {[llength $wire_pieces] > 1} {
    set all_pin_boxes [concat {*}[lmap iterm [$net getITerms] { iterm_boxes $iterm }]]
    set whole_pieces {}
    foreach piece $wire_pieces {
      set only_vias 1
      foreach index $piece {
        set path [lindex $paths $index]
        if {[dict get $path via] eq "NULL" || ![boxes_touch [path_boxes $path] $all_pin_boxes]} {
          set only_vias 0
        }
      }
      if {!$only_vias} {
        lappend whole_pieces $piece
        continue
      }
      foreach index $piece {
        set path [lindex $paths $index]
        lassign [lindex [dict get $path points] 0] x y
        dict lappend dropped_vias $name [list [[dict get $path layer] getName] $x $y [[dict get $path via] getName]]
        foreach iterm [$net getITerms] {
          if {[boxes_touch [path_boxes $path] [iterm_boxes $iterm]] && [pin_name $iterm] ni $missed} {
            lappend missed [pin_name $iterm]
          }
        }
      }
      puts "eco_route: a piece of the kept wire of $name is only vias on pins, which go, and their pins join as new ones"
    }
    if {[llength $whole_pieces] == 0} {
      error "eco_route: the kept wire of $name is only vias on pins"
    }
    set wire_pieces $whole_pieces
  }
  if {[dict exists $dropped_vias $name]} {
    set kept_paths [lmap path $paths {
      set via [dict get $path via]
      if {$via ne "NULL"} {
        lassign [lindex [dict get $path points] 0] x y
        if {[list [[dict get $path layer] getName] $x $y [$via getName]] in [dict get $dropped_vias $name]} continue
      }
      set path
    }]
    set paths $kept_paths
    dict set kept_wires $name [list [lmap shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "via" && [lsearch -exact [lmap dropped [dict get $dropped_vias $name] {
            list via [lindex $dropped 3] [lindex $dropped 1] [lindex $dropped 2] }] $shape] >= 0} continue
      set shape
    }] $paths]
    set wire_pieces [pieces_of $paths [lmap iterm [$net getITerms] { iterm_boxes $iterm }]]
  }

  dict set pieces $name $wire_pieces
  if {[llength $wire_pieces] > 1} {
    incr split_count
    puts "eco_route: the kept wire of $name lies in [llength $wire_pieces] pieces"
  }
  if {[llength $missed] == 0 && [llength $wire_pieces] == 1} {
    dict set kept_nets $name 1
  } else {
    dict set joined_nets $name $missed
  }
}
puts "eco_route: [dict size $eco_nets] ECO nets: [dict size $kept_nets] keep their wire, [dict size $joined_nets] join new pins\
  or pieces to it ($split_count in pieces), [dict size $routed_nets] are routed whole on $bottom_layer to $top_layer"

# Prepare the joins
# The new pins of a joined net form a temporary net, its join, with a segment
# of each piece of the kept wire as a port, an anchor, so that the router
# joins the new pins and the pieces in one. The join carries the kept wire as
# special wiring of its own, so that the router takes that metal for the
# join's and wires up to it without a gap. The kept wire's shapes on the
# pins that it reaches are left out of that copy, since those pins stay on
# the net, and a via there leaves its upper landing behind. Anchors nearer
# the new pins and the other pieces come first.
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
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

proc box_centre {box} {
  lassign $box -> x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]
}

set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set anchors {}
set carriers {}
set carrier_cuts {}
dict for {name missed} $joined_nets {
  set net [dict get $eco_nets $name]
  set paths [lindex [dict get $kept_wires $name] 1]
  set pin_boxes {}
  foreach iterm [$net getITerms] {
    if {[pin_name $iterm] ni $missed} {
      lappend pin_boxes {*}[iterm_boxes $iterm]
    }
  }

  # The shapes of the copy, and the segments that may serve as anchors
  set carrier {}
  set candidates {}
  set left_out {}
  foreach path $paths {
    set boxes [path_boxes $path]
    set via [dict get $path via]
    set found {}
    if {[boxes_touch $boxes $pin_boxes]} {
      lappend left_out {*}$boxes
      if {$via ne "NULL"} {
        set landing [lsearch -all -inline -index 0 $boxes [[$via getTopLayer] getName]]
        if {![boxes_touch $landing $pin_boxes]} {
          lappend carrier {*}$landing
        }
      }
    } elseif {$via ne "NULL"} {
      lappend carrier [list via [$via getName] {*}[lindex [dict get $path points] 0]]
      foreach box $boxes {
        set layer [$tech findLayer [lindex $box 0]]
        if {[$layer getType] ne "ROUTING"} continue
        set level [$layer getRoutingLevel]
        if {$level >= $bottom_level && $level <= $top_level} {
          lappend found [list via $box]
        }
      }
    } else {
      lappend carrier {*}$boxes
      set level [[dict get $path layer] getRoutingLevel]
      if {[dict get $path rect] eq "" && $level >= $bottom_level && $level <= $top_level} {
        lappend found [list segment [lindex $boxes 0]]
      }
    }
    lappend candidates $found
  }

  # Where each piece is, and where the new pins are
  set piece_list [dict get $pieces $name]
  set piece_points {}
  foreach piece $piece_list {
    set points {}
    foreach index $piece {
      foreach box [path_boxes [lindex $paths $index]] {
        lappend points [box_centre $box]
      }
    }
    lappend piece_points [mean_point $points]
  }
  set pin_points [lmap pin $missed { iterm_centre [find_pin $pin] }]

  set net_anchors {}
  set piece_index 0
  foreach piece $piece_list {
    set targets $pin_points
    set other_index 0
    foreach point $piece_points {
      if {$other_index != $piece_index} {
        lappend targets $point
      }
      incr other_index
    }
    lassign [mean_point $targets] x y
    set ranked {}
    # A via's landing serves only where the piece has no segment on those
    # layers, since the router may leave a landing open without saying that
    # it cannot enter it, and a stub only where it has no longer segment.
    foreach index $piece {
      foreach entry [lindex $candidates $index] {
        lassign $entry kind box
        lassign $box -> x1 y1 x2 y2
        set distance [expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}]
        if {$kind eq "via"} {
          set distance [expr {$distance + 1e9}]
        } elseif {($x2 - $x1) * ($y2 - $y1) < [min_area [$tech findLayer [lindex $box 0]]]} {
          # A segment under its layer's least area is a stub, whose metal
          # the join's via would leave too small
          set distance [expr {$distance + 1e8}]
        }
        lappend ranked [list $distance $box]
      }
    }
    if {[llength $ranked] == 0} {
      error "eco_route: piece [expr {$piece_index + 1}] of the kept wire of $name has no shape on $bottom_layer to $top_layer to anchor a join"
    }
    lappend net_anchors [lmap entry [lsort -real -index 0 $ranked] { lindex $entry 1 }]
    incr piece_index
  }

  # Leave out of the copy what is cut too small
  # A landing whose wire went with a pin can be left under its least area.
  set short 1
  while {$short} {
    set short 0
    set entries [lmap shape $carrier {
      expr {[lindex $shape 0] eq "via" ? [via_boxes $shape] : [list $shape]}
    }]
    foreach {layer piece} [short_metal $entries $top_layer] {
      set carrier [lmap shape $carrier entry $entries {
        if {[boxes_touch [lsearch -all -inline -index 0 $entry $layer] $piece]} continue
        set shape
      }]
      set short 1
      break
    }
  }
  dict set anchors $name $net_anchors
  dict set carriers $name $carrier
  dict set carrier_cuts $name $left_out
}

# Hold every other net as special wiring
# The router moves regular wires of any type to make way, so each held net
# becomes special, with its drawn shapes as special boxes. Held nets without a
# wire become special too, so that the global router leaves them alone. A
# joined net is held without wire, and its join carries it.
proc special_copy {net shapes} {
  global tech block
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape -> via_name x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  if {[special_shapes $net] ne [lsort $shapes]} {
    error "eco_route: the special wiring of [$net getName] differs from its wire"
  }
}

proc hold_net {net shapes} {
  special_copy $net $shapes
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
}

# Route the ECO's nets and joins
# An anchor that the router cannot enter gives way to the next segment of its
# net, and the route starts again from the patched DEF. A route left with
# other violations starts again with the router's next seed, at most
# route_seeds times, since a held wire that it may not move can box in one
# try's choice of tracks. From the third try on, wires may also leave the
# tracks, which frees a way past a held line end.
set route_seeds 4
set route_seed 0
set copy_faults 0
set choice {}
dict for {name net_anchors} $anchors {
  for {set piece 0} {$piece < [llength $net_anchors]} {incr piece} {
    dict set choice "$name $piece" 0
  }
}
set drc_report $reports/eco_route_drc.rpt
for {set try 1} {1} {incr try} {
  if {$try > 1} {
    odb::dbChip_destroy [[ord::get_db] getChip]
    read_def $patched_def
    set block [ord::get_db_block]
  }

  set held_shapes {}
  set held_count 0
  set joins {}
  set port_piece {}
  set to_route {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} continue
    if {[dict exists $routed_nets $name]} {
      dict set to_route $name $net
      continue
    }
    if {[dict exists $joined_nets $name]} {
      odb::dbWire_destroy [$net getWire]
      $net setSpecial
      # Keep the kept wire's shapes on the pins that stay, which the join's
      # copy leaves out, in the way of the router as obstructions
      foreach box [dict get $carrier_cuts $name] {
        lassign $box layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
      }
      set join [odb::dbNet_create $block eco_join_[dict size $joins]]
      foreach pin [dict get $joined_nets $name] {
        set iterm [find_pin $pin]
        $iterm disconnect
        $iterm connect $join
      }
      set piece 0
      foreach piece_anchors [dict get $anchors $name] {
        set port_name [expr {$piece == 0 ? [$join getName] : "[$join getName]_$piece"}]
        set port [odb::dbBTerm_create $join $port_name]
        $port setIoType INOUT
        lassign [lindex $piece_anchors [dict get $choice "$name $piece"]] layer x1 y1 x2 y2
        set anchor [odb::dbBPin_create $port]
        odb::dbBox_create $anchor [$tech findLayer $layer] $x1 $y1 $x2 $y2
        $anchor setPlacementStatus FIRM
        dict set port_piece $port_name [list $name $piece]
        incr piece
      }
      special_copy $join [dict get $carriers $name]
      dict set held_shapes [$join getName] [dict get $carriers $name]
      dict set joins $name $join
      dict set to_route [$join getName] $join
      incr held_count
      continue
    }
    if {[$net getWire] ne "NULL"} {
      set shapes [wire_shapes [$net getWire]]
      dict set held_shapes $name $shapes
      hold_net $net $shapes
    }
    $net setSpecial
    incr held_count
  }
  puts "eco_route: try $try, [dict size $held_shapes] wired nets of $held_count held as special wiring ([elapsed])"
  dict for {name join} $joins {
    set piece 0
    foreach piece_anchors [dict get $anchors $name] {
      lassign [lindex $piece_anchors [dict get $choice "$name $piece"]] layer x1 y1 x2 y2
      puts [format "eco_route: %s joins %d new pins of %s at piece %d of %d of its wire, on %s (%.3f %.3f) (%.3f %.3f)" \
        [$join getName] [llength [dict get $joined_nets $name]] $name [expr {$piece + 1}] [llength [dict get $anchors $name]] \
        $layer [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
      incr piece
    }
  }

  set_routing_layers -signal $bottom_layer-$top_layer
  # Check the guides
  # The global router leaves out a net with special wiring of its own, so a
  # join may have none, and the detailed router then finds its way alone.
  global_route
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} {
      if {![dict exists $to_route [$net getName]]} {
        error "eco_route: global route guided the held net [$net getName]"
      }
      incr guided
    } elseif {[dict exists $routed_nets [$net getName]]} {
      error "eco_route: global route left [$net getName] without guides"
    }
  }
  puts "eco_route: global route guided $guided of the [dict size $to_route] nets and joins to route, and no held net ([elapsed])"

  file delete $drc_report
  set failed [catch {
    with_output_to_variable route_log {
      detailed_route \
        -output_drc $drc_report \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -or_seed $route_seed \
        {*}[expr {$route_seed >= 2 ? "-spread_off_track" : ""}] \
        -no_timing
    }
  } message]
  puts -nonewline $route_log

  # An anchor that the router leaves open gives way as well
  # The router can leave a join open at its anchor without saying that it
  # cannot enter it. When every violation is such an open, each open join
  # takes the next segment of the piece whose anchor lies nearest the open.
  if {!$failed} {
    set opens {}
    set others 0
    set copy_faults 0
    set read 0
    if {[file exists $drc_report]} {
      set source [open $drc_report]
      set report [read $source]
      close $source
      foreach {-> type sources x1 y1 x2 y2} [regexp -all -inline \
        {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $report] {
        incr read
        if {$type eq "Open" && [regexp {^net:(eco_join_\d+)$} [string trim $sources] -> join_name]} {
          lappend opens [list $join_name [dbu [expr {($x1 + $x2) / 2.0}]] [dbu [expr {($y1 + $y2) / 2.0}]]]
        } elseif {[copy_cut_fault $sources $x1 $y1 $x2 $y2]} {
          # The join's copy of the kept wire stops short of the pins that stay
          # on the net, where the real wire goes on, so a fault beside such a
          # cut is the copy's own. The rule check of the spliced layout below
          # judges the real wire.
          puts "eco_route: $type of $sources at ($x1 $y1) lies at the copy's cut beside a pin, and is left to the check of the spliced layout"
          incr copy_faults
        } else {
          incr others
        }
      }
      if {$read != [regexp -all -line {^\s*violation type} $report]} {
        error "eco_route: cannot read every violation of $drc_report"
      }
    }
    if {$others > 0 && $route_seed + 1 < $route_seeds} {
      incr route_seed
      puts "eco_route: $others violations other than open joins, so the route starts again with seed $route_seed"
      continue
    }
    if {[llength $opens] == 0 || $others > 0} break
    foreach open $opens {
      lassign $open join_name x y
      set nearest ""
      dict for {port entry} $port_piece {
        if {$port ne $join_name && ![string match ${join_name}_* $port]} continue
        lassign $entry name piece
        lassign [lindex [lindex [dict get $anchors $name] $piece] [dict get $choice "$name $piece"]] -> ax1 ay1 ax2 ay2
        set distance [expr {max(0, $ax1 - $x, $x - $ax2) + max(0, $ay1 - $y, $y - $ay2)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
          set nearest [list $distance $name $piece]
        }
      }
      if {$nearest eq ""} {
        error "eco_route: the open join $join_name has no anchor"
      }
      lassign $nearest -> name piece
      set index [dict get $choice "$name $piece"]
      if {$index + 1 >= [llength [lindex [dict get $anchors $name] $piece]]} {
        error "eco_route: the router leaves every segment of piece [expr {$piece + 1}] of the kept wire of $name open"
      }
      puts "eco_route: the router leaves $join_name open at its anchor, so $name takes the next segment of that piece"
      dict set choice "$name $piece" [expr {$index + 1}]
    }
    continue
  }

  set moved_on 0
  foreach {-> port} [regexp -all -inline {No access point for PIN/(\S+?)\.?\s} $route_log] {
    if {![dict exists $port_piece $port]} continue
    lassign [dict get $port_piece $port] name piece
    set index [dict get $choice "$name $piece"]
    if {$index + 1 >= [llength [lindex [dict get $anchors $name] $piece]]} {
      error "eco_route: the router enters no segment of piece [expr {$piece + 1}] of the kept wire of $name"
    }
    puts "eco_route: the router cannot enter the anchor of $port, so $name takes the next segment of that piece"
    dict set choice "$name $piece" [expr {$index + 1}]
    set moved_on 1
  }
  if {!$moved_on} {
    error "eco_route: detailed route failed: $message"
  }
}
set violations 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set violations [expr {[regexp -all -line {^\s*violation type} [read $source]] - $copy_faults}]
  close $source
}
if {$violations > 0} {
  error "eco_route: $violations violations left by the detailed route, see $drc_report"
}
puts "eco_route: detailed route done, no violations ([elapsed])"

# Check the route in the scratch design
# Only the routed nets and joins are regular here, so a wiring fault is theirs.
dict for {name net} $to_route {
  if {[$net getWire] eq "NULL"} {
    error "eco_route: $name has no wire"
  }
}
set faults [check_wiring -verbose]
if {$faults > 0} {
  error "eco_route: $faults wiring faults on the routed nets and joins"
}
set moved {}
dict for {name shapes} $held_shapes {
  if {[special_shapes [$block findNet $name]] ne [lsort $shapes]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "eco_route: the router changed [llength $moved] held nets: [lrange $moved 0 9]"
}

# Splice the ECO's wiring into the patched DEF
# A routed net takes its statement from the scratch design. A joined net keeps
# its statement, kept wire included, and its join's wire is added to it.
# Every other line of the patched DEF is copied as it is.
write_def $scratch_def

proc read_lines {file} {
  set source [open $file]
  set lines [split [read -nonewline $source] \n]
  close $source
  return $lines
}

# Find the span of each net statement in the NETS section
proc net_statements {lines} {
  set spans {}
  set start [lsearch -regexp $lines {^NETS \d+ ;}]
  set end [lsearch -exact $lines "END NETS"]
  if {$start < 0 || $end < 0} {
    error "eco_route: no NETS section"
  }
  for {set index [expr {$start + 1}]} {$index < $end} {incr index} {
    if {![regexp {^\s*-\s+(\S+)} [lindex $lines $index] -> name]} {
      error "eco_route: no net statement at line [expr {$index + 1}]"
    }
    set first $index
    while {![string match {*;} [string trimright [lindex $lines $index]]]} {
      incr index
    }
    dict set spans $name [list $first $index]
  }
  return $spans
}

proc statement_head {lines span} {
  set text [join [lrange $lines {*}$span] " "]
  set text [regsub -all {\s+} [string trimright $text " ;"] " "]
  lindex [regexp -inline {^.*?(?= \+ ROUTED |$)} $text] 0
}

# Routing lines of a statement, each path as a NEW line without the end
proc statement_routing {lines span} {
  set routing {}
  set started 0
  foreach line [lrange $lines {*}$span] {
    if {!$started} {
      set at [string first "+ ROUTED " $line]
      if {$at < 0} continue
      set line "      NEW [string range $line [expr {$at + 9}] end]"
      set started 1
    }
    lappend routing [regsub {\s*;\s*$} $line ""]
  }
  return $routing
}

# Wire of a join, less what the kept wire draws already
# A segment of the join that runs along one of the kept wire on its track is
# cut back to where that one ends, and a via or patch that the kept wire has
# in the same place goes, so that every joint falls on a point of both and no
# metal is drawn twice. The metal stays as it is.
proc join_routing {routing paths} {
  set segments {}
  set points {}
  foreach path $paths {
    set layer [[dict get $path layer] getName]
    lassign [lindex [dict get $path points] 0] x y
    if {[dict get $path via] ne "NULL"} {
      dict set points "$layer $x $y [[dict get $path via] getName]" 1
    } elseif {[dict get $path rect] ne ""} {
      dict set points "$layer $x $y RECT ( [dict get $path rect] )" 1
    } else {
      lassign [lindex [dict get $path points] end] end_x end_y
      lappend segments [list $layer $x $y $end_x $end_y]
    }
  }
  set lines {}
  foreach line $routing {
    if {[regexp {^\s*NEW (\S+) \( (-?\d+) (-?\d+) \) (.+?)\s*$} $line -> layer x y rest] && ![string match "(*" $rest]} {
      if {![dict exists $points "$layer $x $y [regsub -all {\s+} $rest " "]"]} {
        lappend lines $line
      }
      continue
    }
    if {![regexp {^\s*NEW (\S+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)\s*$} $line -> layer x1 y1 x2 y2]} {
      error "eco_route: cannot read the join's path: $line"
    }
    if {$x2 eq "*"} {
      set x2 $x1
    }
    if {$y2 eq "*"} {
      set y2 $y1
    }
    set across [expr {$y1 == $y2 ? 1 : 0}]
    set track [expr {$across ? $y1 : $x1}]
    set pieces [list [lsort -integer [expr {$across ? [list $x1 $x2] : [list $y1 $y2]}]]]
    foreach segment $segments {
      lassign $segment kept_layer kx1 ky1 kx2 ky2
      if {$kept_layer ne $layer} continue
      if {$across ? ($ky1 != $track || $ky2 != $track) : ($kx1 != $track || $kx2 != $track)} continue
      lassign [lsort -integer [expr {$across ? [list $kx1 $kx2] : [list $ky1 $ky2]}]] low high
      set cut {}
      foreach piece $pieces {
        lassign $piece start end
        if {$high <= $start || $low >= $end} {
          lappend cut $piece
          continue
        }
        if {$start < $low} {
          lappend cut [list $start $low]
        }
        if {$high < $end} {
          lappend cut [list $high $end]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece start end
      if {$across} {
        lappend lines "      NEW $layer ( $start $track ) ( $end * )"
      } else {
        lappend lines "      NEW $layer ( $track $start ) ( * $end )"
      }
    }
  }
  return $lines
}

set patched_lines [read_lines $patched_def]
set scratch_lines [read_lines $scratch_def]
set patched_spans [net_statements $patched_lines]
set scratch_spans [net_statements $scratch_lines]
set replacements {}
foreach name [dict keys $routed_nets] {
  set patched_span [dict get $patched_spans $name]
  set scratch_span [dict get $scratch_spans $name]
  if {[statement_head $patched_lines $patched_span] ne [statement_head $scratch_lines $scratch_span]} {
    error "eco_route: the connections of $name differ in the scratch DEF"
  }
  lappend replacements [list {*}$patched_span [lrange $scratch_lines {*}$scratch_span]]
}
dict for {name join} $joins {
  set patched_span [dict get $patched_spans $name]
  set routing [join_routing [statement_routing $scratch_lines [dict get $scratch_spans [$join getName]]] \
    [lindex [dict get $kept_wires $name] 1]]
  if {[llength $routing] == 0} {
    error "eco_route: the join of $name has no wire in the scratch DEF"
  }
  set statement [lrange $patched_lines {*}$patched_span]
  if {[dict exists $dropped_vias $name]} {
    foreach dropped [dict get $dropped_vias $name] {
      lassign $dropped layer x y via_name
      set pattern "^\\s*NEW $layer \\( $x $y \\) $via_name\\s*;?\\s*\$"
      set at [lsearch -regexp $statement $pattern]
      if {$at < 0} {
        error "eco_route: the via $via_name at ($x $y) of $name is not a line of its own in the patched DEF"
      }
      if {[string match {*;} [string trimright [lindex $statement $at]]]} {
        lset statement [expr {$at - 1}] "[lindex $statement [expr {$at - 1}]] ;"
      }
      set statement [lreplace $statement $at $at]
    }
  }
  lset statement end [regsub {\s*;\s*$} [lindex $statement end] ""]
  lappend statement {*}$routing
  lset statement end "[lindex $statement end] ;"
  lappend replacements [list {*}$patched_span $statement]
}
set output [open $routed_def w]
set next 0
foreach replacement [lsort -integer -index 0 $replacements] {
  lassign $replacement first last statement
  foreach line [lrange $patched_lines $next [expr {$first - 1}]] {
    puts $output $line
  }
  foreach line $statement {
    puts $output $line
  }
  set next [expr {$last + 1}]
}
foreach line [lrange $patched_lines $next end] {
  puts $output $line
}
close $output
puts "eco_route: wrote $routed_def ([elapsed])"

# Compare the routed DEF with the patched one
# Outside the statements of the routed and joined nets every line must be
# the same.
set routed_lines [read_lines $routed_def]
set routed_spans [net_statements $routed_lines]
set spliced [concat [dict keys $routed_nets] [dict keys $joins]]
set eco_lines {}
foreach name $spliced {
  lassign [dict get $patched_spans $name] first last
  for {set index $first} {$index <= $last} {incr index} {
    dict set eco_lines patched,$index 1
  }
  lassign [dict get $routed_spans $name] first last
  for {set index $first} {$index <= $last} {incr index} {
    dict set eco_lines routed,$index 1
  }
}
set kept_patched {}
set index 0
foreach line $patched_lines {
  if {![dict exists $eco_lines patched,$index]} {
    lappend kept_patched $line
  }
  incr index
}
set kept_routed {}
set index 0
foreach line $routed_lines {
  if {![dict exists $eco_lines routed,$index]} {
    lappend kept_routed $line
  }
  incr index
}
if {$kept_patched ne $kept_routed} {
  error "eco_route: lines outside the routed and joined nets differ between $patched_def and $routed_def"
}
puts "eco_route: [llength $kept_routed] lines outside the routed and joined nets unchanged"

# Read the routed DEF back and check it
# Every held net must have its old shapes, and every kept wire its shapes.
# Wire added by the ECO must lie at or below the top layer, each ECO net must
# be one piece that reaches all of its pins, and the wiring must pass the rule
# check against the real wires of its neighbours, which the router saw only
# as special wiring.
set join_names [lmap join [dict values $joins] { $join getName }]
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $routed_def
set block [ord::get_db_block]
set changed {}
dict for {name shapes} $held_shapes {
  if {$name in $join_names} continue
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} {
    lappend changed $name
  }
}
if {[llength $changed] > 0} {
  error "eco_route: [llength $changed] held nets differ in $routed_def: [lrange $changed 0 9]"
}

set added {}
set upper_count 0
dict for {name net} $eco_nets {
  set net [$block findNet $name]
  set kept [expr {[dict exists $kept_wires $name] ? [lindex [dict get $kept_wires $name] 0] : {}}]
  set shapes [expr {[$net getWire] eq "NULL" ? {} : [wire_shapes [$net getWire]]}]
  if {[llength [shapes_less $kept $shapes]] > 0} {
    error "eco_route: $name lost [llength [shapes_less $kept $shapes]] shapes of its kept wire"
  }
  set new_shapes [shapes_less $shapes $kept]
  foreach shape $new_shapes {
    if {[above_top $shape]} {
      error "eco_route: $name has new wire above $top_layer: $shape"
    }
  }
  dict set added $name $new_shapes
  incr upper_count [llength [lmap shape $kept { if {[above_top $shape]} { set shape } else continue }]]

  # Check that the net is one piece on all of its pins
  if {[$net getWire] eq "NULL"} continue
  set pins {}
  foreach iterm [$net getITerms] {
    dict set pins pin[dict size $pins] [iterm_boxes $iterm]
  }
  set boxes {}
  set index 0
  foreach path [wire_paths [$net getWire]] {
    dict set boxes $index [path_boxes $path]
    incr index
  }
  set graph {}
  dict for {pin pin_boxes} $pins {
    dict set graph $pin {}
  }
  dict for {index path_boxes} $boxes {
    dict set graph $index {}
  }
  dict for {index path_boxes} $boxes {
    dict for {other other_boxes} $boxes {
      if {$other > $index && [boxes_touch $path_boxes $other_boxes]} {
        dict lappend graph $index $other
        dict lappend graph $other $index
      }
    }
    dict for {pin pin_boxes} $pins {
      if {[boxes_touch $path_boxes $pin_boxes]} {
        dict lappend graph $index $pin
        dict lappend graph $pin $index
      }
    }
  }
  if {![joined_without $graph [dict keys $graph] ""]} {
    error "eco_route: $name is not one piece on all of its pins in $routed_def"
  }
}
foreach name [dict keys $routed_nets] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "eco_route: ECO net $name is open in $routed_def"
  }
}

# Check the wiring
# The only faults allowed are dead ends on kept wire, where a stub above the
# top layer led to a pin that left its net.
with_output_to_variable wiring_log {
  set faults [check_wiring -verbose]
}
puts -nonewline $wiring_log
set stubs 0
foreach line [split $wiring_log \n] {
  if {![regexp {^(\w+) (\S+) (\S+) \((\S+), (\S+)\)$} $line -> fault name layer x y]} continue
  set x [dbu $x]
  set y [dbu $y]
  set on_kept 0
  if {$fault eq "DeadEnd" && [dict exists $kept_wires $name]} {
    foreach path [lindex [dict get $kept_wires $name] 1] {
      foreach centre [path_lines $path] {
        if {[lindex $centre 0] eq $layer && [point_on_line $x $y $centre]} {
          set on_kept 1
        }
      }
    }
  }
  if {!$on_kept} {
    error "eco_route: wiring fault in $routed_def: $line"
  }
  incr stubs
}
if {$stubs != $faults} {
  error "eco_route: $faults wiring faults in $routed_def, of which $stubs are told"
}
puts "eco_route: $stubs dead ends, all on stubs of kept wire"
set check_report $reports/eco_route_check_drc.rpt
drt::check_drc -output_file $check_report
set source [open $check_report]
set violations [regexp -all -line {^\s*violation type} [read $source]]
close $source
if {$violations > 0} {
  error "eco_route: $violations rule violations in $routed_def, see $check_report"
}
puts "eco_route: [dict size $eco_nets] ECO nets whole with $upper_count kept shapes above $top_layer,\
  [expr {[dict size $held_shapes] - [dict size $joins]}] held nets unchanged, no violations ([elapsed])"

# Report the ECO's new wire by layer
# A segment's length is its centre line, without the end extensions.
set lengths {}
set vias {}
dict for {name shapes} $added {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      dict incr vias [lindex $shape 1]
    } else {
      lassign $shape layer x1 y1 x2 y2
      set dx [expr {$x2 - $x1}]
      set dy [expr {$y2 - $y1}]
      dict incr lengths $layer [expr {max($dx, $dy) - min($dx, $dy)}]
    }
  }
}
set summary [open $reports/eco_route.txt w]
puts $summary "nets [dict size $eco_nets], kept [dict size $kept_nets], joined [dict size $joined_nets], routed [dict size $routed_nets]"
puts $summary "layers $bottom_layer-$top_layer"
puts $summary "kept shapes above $top_layer $upper_count"
foreach layer [lsort [dict keys $lengths]] {
  puts $summary [format "new wire %s %.3f um" $layer [microns [dict get $lengths $layer]]]
}
set touched [dict keys $lengths]
foreach via [lsort [dict keys $vias]] {
  puts $summary "new via $via [dict get $vias $via]"
  lappend touched {*}[shape_layers [list via $via]]
}
puts $summary "layers touched [lsort -unique -dictionary $touched]"
close $summary
set source [open $reports/eco_route.txt]
puts [read -nonewline $source]
close $source
