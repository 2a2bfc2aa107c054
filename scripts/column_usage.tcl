# Routing use of the top's columns and channels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(LAYOUT)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the regions around the partition stack
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jcpr_part"} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] != 4} {
  puts "FAIL column_usage: [llength $boxes] partitions found, 4 expected"
  exit 1
}
set boxes [lsort -integer -decreasing -index 1 $boxes]
lassign [lindex $boxes 0] stack_left - stack_right stack_top
set stack_bottom [lindex [lindex $boxes end] 1]
set regions [list \
  west [list [$core xMin] [$core yMin] $stack_left [$core yMax]] \
  east [list $stack_right [$core yMin] [$core xMax] [$core yMax]] \
  north [list $stack_left $stack_top $stack_right [$core yMax]]]
for {set i 0} {$i < 3} {incr i} {
  lappend regions channel$i [list $stack_left [lindex [lindex $boxes [expr {$i + 1}]] 3] \
    $stack_right [lindex [lindex $boxes $i] 1]]
}

# Bins of the congestion map, 5.4 um square
set bin [expr {int(5.4 * $unit)}]
proc add_to_bins {layer x1 y1 x2 y2} {
  global bin bins
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  for {set bx [expr {$low_x / $bin}]} {$bx <= $high_x / $bin} {incr bx} {
    for {set by [expr {$low_y / $bin}]} {$by <= $high_y / $bin} {incr by} {
      set cx1 [expr {max($low_x, $bx * $bin)}]
      set cx2 [expr {min($high_x, ($bx + 1) * $bin)}]
      set cy1 [expr {max($low_y, $by * $bin)}]
      set cy2 [expr {min($high_y, ($by + 1) * $bin)}]
      if {$cx1 > $cx2 || $cy1 > $cy2} continue
      set key "$bx,$by,$layer"
      if {![info exists bins($key)]} { set bins($key) 0 }
      set bins($key) [expr {$bins($key) + ($cx2 - $cx1) + ($cy2 - $cy1)}]
    }
  }
}

# Sum the routed length on each layer inside each region
set layers {M2 M3 M4 M5 M6 M7}
foreach {name box} $regions {
  foreach layer $layers {
    set used($name,$layer) 0.0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne "" && [lsearch $layers $layer] >= 0} {
        lassign $last x1 y1
        lassign $point x2 y2
        foreach {name box} $regions {
          lassign $box bx1 by1 bx2 by2
          set cx1 [expr {max(min($x1, $x2), $bx1)}]
          set cx2 [expr {min(max($x1, $x2), $bx2)}]
          set cy1 [expr {max(min($y1, $y2), $by1)}]
          set cy2 [expr {min(max($y1, $y2), $by2)}]
          if {$cx1 > $cx2 || $cy1 > $cy2} continue
          set length [expr {($cx2 - $cx1) + ($cy2 - $cy1)}]
          set used($name,$layer) [expr {$used($name,$layer) + double($length) / $unit}]
        }
        add_to_bins $layer $x1 $y1 $x2 $y2
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [[$via getTopLayer] getName]
      set last ""
      set point [$decoder getPoint]
      set last $point
    }
  }
}

# Sum the cells and memories inside each region
foreach {name box} $regions {
  set cells($name) 0.0
  set memories($name) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "jcpr_part"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  foreach {name region} $regions {
    lassign $region bx1 by1 bx2 by2
    if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2} {
      if {[$master isBlock]} {
        set memories($name) [expr {$memories($name) + $area}]
      } elseif {![$master isFiller] && [$master getType] ne "CORE_SPACER"} {
        set cells($name) [expr {$cells($name) + $area}]
      }
    }
  }
}

# Find the fullest bin of each region and layer
foreach key [array names bins] {
  lassign [split $key ,] bx by layer
  set x [expr {($bx + 0.5) * $bin}]
  set y [expr {($by + 0.5) * $bin}]
  set pitch [expr {double([[$tech findLayer $layer] getPitch]) / $unit}]
  set share [expr {100.0 * double($bins($key)) / $unit / (5.4 * 5.4 / $pitch)}]
  foreach {name region} $regions {
    lassign $region rx1 ry1 rx2 ry2
    if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
      if {![info exists fullest($name,$layer)] || $share > $fullest($name,$layer)} {
        set fullest($name,$layer) $share
      }
    }
  }
}

# Report use against the track capacity
puts [format "%-9s %-17s %-28s %s" region "size (um)" "cells and memories" "routed length / track capacity per layer, mean and fullest 5.4 um bin"]
foreach {name box} $regions {
  lassign $box bx1 by1 bx2 by2
  set width [expr {double($bx2 - $bx1) / $unit}]
  set height [expr {double($by2 - $by1) / $unit}]
  set free [expr {$width * $height - $memories($name)}]
  set line [format "%-9s %7.2f x %7.2f  %7.1f um2 %6.1f um2 %5.1f%%" $name $width $height $cells($name) \
    $memories($name) [expr {100.0 * $cells($name) / $free}]]
  foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    set pitch [expr {double([$tech_layer getPitch]) / $unit}]
    set capacity [expr {$width * $height / $pitch}]
    set peak [expr {[info exists fullest($name,$layer)] ? $fullest($name,$layer) : 0.0}]
    append line [format "  %s %4.1f/%5.1f%%" $layer [expr {100.0 * $used($name,$layer) / $capacity}] $peak]
  }
  puts $line
}
