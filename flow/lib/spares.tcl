# Spare cell pool

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set site [dbu 0.054]
set row_height [dbu 0.270]

# Find the core clock root
# Spare flops hang on the clk port's own net, which the tree builder takes as
# its root, and never on a gated branch such as the refinement's.
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    error "spares: clock net [$clock_net getName] has a driver [[$iterm getInst] getName] besides the clk port"
  }
}
set scan_enable [[$block findBTerm scan_en] getNet]

# Find each cluster's centre
# A cluster sits at the centroid of its subcarrier's slip-check registers.
set centres {}
for {set cluster 0} {$cluster < 4} {incr cluster} {
  set pattern "g_refine\\\[$cluster\\\].u_refine.slip_ref*"
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [string map {\\ ""} [$inst getName]]]} continue
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "spares: no slip-check registers g_refine\[$cluster\].u_refine.slip_ref*"
  }

  # Hold the slip-check registers at the centre
  # In the 1.125 GHz grade the incremental placement moved one cluster's
  # four registers 4.4 um from the centre of its pool, so they are held
  # there until the pool is legalized with them.
  if {[info exists hold_cluster_registers] && $hold_cluster_registers} {
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "spares: cluster %d centred at (%.2f, %.2f) um on %d slip-check registers" $cluster \
    [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]] $count]
}

# Note the fixed cells of each row
# Taps and memories stay where they are, so their sites are taken from the start.
set core_bottom [[$block getCoreArea] yMin]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  foreach row $rows {
    lassign $row y x_low x_high
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y && [$box xMin] < $x_high && [$box xMax] > $x_low} {
      dict lappend taken "$y $x_low" [list [$box xMin] [$box xMax]]
    }
  }
}

# Site of a group of cells nearest a point
# Groups use every second row and keep four sites apart, so that the placer can
# still mix the refinement's own cells among them.
set group_gap [expr {4 * $site}]
proc nearest_site {width centre_x centre_y parity} {
  global rows taken row_height site core_bottom
  set best {}
  foreach row $rows {
    lassign $row y x_low x_high orient
    if {(($y - $core_bottom) / $row_height) % 2 != $parity} continue
    set row_distance [expr {abs($y + $row_height / 2 - $centre_y)}]
    if {$best ne "" && $row_distance >= [lindex $best 0]} continue
    set spans [expr {[dict exists $taken "$y $x_low"] ? [dict get $taken "$y $x_low"] : {}}]
    set start $x_low
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $x_high $x_high]]] {
      lassign $span span_low span_high
      if {$span_low - $start >= $width} {
        set x [expr {$x_low + round(($centre_x - $width / 2 - $x_low) / double($site)) * $site}]
        set x [expr {min(max($x, $start), $span_low - $width)}]
        set distance [expr {hypot($x + $width / 2 - $centre_x, $row_distance)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y $x_low $orient]
        }
      }
      set start [expr {max($start, $span_high)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free row near ([microns $centre_x], [microns $centre_y]) um"
  }
  return [lrange $best 1 end]
}

# Place a group side by side, held for the incremental placement
proc place_group {insts centre_x centre_y parity} {
  global taken group_gap
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [nearest_site $width $centre_x $centre_y $parity] x y x_low orient
  dict lappend taken "$y $x_low" [list [expr {$x - $group_gap}] [expr {$x + $width + $group_gap}]]
  foreach inst $insts {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

# A cell or net cannot be wired once it is dont_touch, so the spares are
# marked after they are wired.
set protected {}
proc new_net {name} {
  global protected
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend protected $net
  return $net
}

# Deal the types out in turns
# Each group of a tie cell and its gates then holds several types, and every
# type lies all over the cluster.
set order {}
for {set turn 0} {[llength $order] < [tcl::mathop::+ {*}[dict values $spare_pool]]} {incr turn} {
  dict for {type count} $spare_pool {
    if {$turn < $count} {
      lappend order [list $type $turn]
    }
  }
}

# Build and place each cluster
set gates_per_tie 3
set cluster 0
foreach centre $centres {
  lassign $centre centre_x centre_y
  set parity [expr {(($centre_y - $core_bottom) / $row_height) % 2}]
  set tie_count 0
  for {set first 0} {$first < [llength $order]} {incr first $gates_per_tie} {
    set tie_name spare_c${cluster}_tie_$tie_count
    set tie [odb::dbInst_create $block $tie_master $tie_name]
    lappend protected $tie
    set tie_net [new_net ${tie_name}_low]
    [$tie findITerm L] connect $tie_net
    set group {}
    foreach entry [lrange $order $first [expr {$first + $gates_per_tie - 1}]] {
      lassign $entry type index
      set gate [odb::dbInst_create $block [$db findMaster ${type}_ASAP7_75t_R] spare_c${cluster}_${type}_$index]
      if {[[$gate getMaster] isSequential]} {
        # Leave spare flops free for the tree builder, which stops on a dont_touch flop.
        [$gate findITerm D] connect $tie_net
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm SE] connect $scan_enable
      } else {
        lappend protected $gate
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      lappend group $gate
    }
    place_group [linsert $group [expr {[llength $group] / 2}] $tie] $centre_x $centre_y $parity
    incr tie_count
  }

  # Buffer the partition index
  # Each part_index bit has no load in the base, and drives one spare buffer
  # in every cluster. The port nets are kept from repair too, so that the
  # buffers stay on them and get no port buffer in front.
  foreach bit {0 1} {
    set name spare_c${cluster}_part_index$bit
    set buffer [odb::dbInst_create $block $buffer_master $name]
    lappend protected $buffer
    set port_net [[$block findBTerm "part_index\[$bit\]"] getNet]
    [$buffer findITerm A] connect $port_net
    if {$cluster == 0} {
      lappend protected $port_net
    }
    [$buffer findITerm Y] connect [new_net ${name}_out]
    place_group [list $buffer] $centre_x $centre_y $parity
  }

  # Tap the registers west of the spine
  # The pilot change also reads registers that lie west of the memory spine,
  # which blocks M1 to M4, so each drives a spare buffer in every cluster from
  # the base on, as part_index does.
  foreach register $spare_taps {
    set source [$block findInst $register]
    if {$source eq "NULL"} {
      error "spares: no register $register to tap"
    }
    set name spare_c${cluster}_tap_[regsub -all {\W} $register {}]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    lappend protected $buffer
    [$buffer findITerm A] connect [[$source findITerm QN] getNet]
    [$buffer findITerm Y] connect [new_net ${name}_out]
    place_group [list $buffer] $centre_x $centre_y $parity
  }
  puts [format "spares: cluster %d, %d gates, 2 part_index buffers and %d taps on %d tie cells" $cluster [llength $order] [llength $spare_taps] $tie_count]
  incr cluster
}
global_connect

# Keep the spares from repair
foreach object $protected {
  $object setDoNotTouch 1
}
puts "spares: [llength $protected] cells and nets set dont_touch"
