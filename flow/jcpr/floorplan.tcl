# Top floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set row_height 0.270
set site_width 0.054

# Size the columns
# The top's own cells and history memories fill a west and an east column
# beside the partition stack. Flops count at their scan twin's area.
set partition_master [$db findMaster jcpr_part]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "jcpr_part"} continue
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set area [expr {[microns [[$db findMaster $twin] getWidth]] * [microns [[$db findMaster $twin] getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set column_area [expr {($cell_area * $placement_growth + $memory_area) / $utilization}]
set stack_height [expr {4 * $partition_height + 3 * $channel_height}]
# Size each column by its cells, or by the narrowest rows that still get taps
# The rows of the west column that run beside the history memories end at the
# memories' pin halo, so that column also holds a memory and its halos.
set memory_master [$db findMaster fakeregfile_64x64]
set memory_width [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set west_rows [expr {$min_tap_row + $macro_pin_halo + $memory_width + $partition_halo}]
set west_width [expr {max($west_rows, $west_share * $column_area / $stack_height)}]
set east_width [expr {max($min_tap_row, (1.0 - $west_share) * $column_area / $stack_height)}]
set west_width [expr {ceil($west_width / $site_width) * $site_width}]
set east_width [expr {ceil($east_width / $site_width) * $site_width}]
# Keep the columns that the settings name
if {[info exists fixed_column_widths]} {
  lassign $fixed_column_widths west_width east_width
}
set core_width [expr {$west_width + $partition_width + $east_width}]
set bottom_gap [expr {4 * $row_height}]
set core_height [expr {ceil(($bottom_gap + $stack_height + $north_strip_height) / $row_height) * $row_height}]
puts [format "cells %.1f um2 (scan), memories %.1f um2, columns %.2f and %.2f um, core %.2f x %.2f um" \
  $cell_area $memory_area $west_width $east_width $core_width $core_height]

# Outline
set margin [expr {4 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Stack the partitions
# Partition 0 is at the north, each a full-width strip with a channel below.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "jcpr_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set partition_x [snap [expr {$margin + $west_width}] $site_width]
set stack_top [expr {$margin + $bottom_gap + $stack_height}]
set bands {}
set index 0
foreach name $partitions {
  set y [snap [expr {$stack_top - ($index + 1) * $partition_height - $index * $channel_height}] $row_height]
  place_macro -macro_name $name -location [list $partition_x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  lappend bands [list $y [expr {$y + $partition_height}]]
  incr index
}

# Place the history memories
# They stand at mid height against the partitions, pins facing west into the
# window logic of the west column.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend memories [$inst getName]
  }
}
set memories [lsort -dictionary $memories]
set memory_x [snap [expr {$partition_x - $partition_halo - $memory_width}] $site_width]
set stack_middle [expr {$stack_top - $stack_height / 2}]
set memory_pitch [expr {ceil($memory_height / $row_height) * $row_height}]
set memory_y [snap $stack_middle $row_height]
set index 0
foreach name $memories {
  set y [expr {$memory_y - $index * $memory_pitch}]
  place_macro -macro_name $name -location [list $memory_x $y] -orientation R0
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# Keep-outs and taps
set_routing_layers -signal $min_signal_layer-$max_signal_layer
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_pin_halo \
  -halo_width_y $macro_halo

# Place pins
# Each partition's symbol bits enter and leave at its own band, the phase
# feedback and frame flags near mid height, and APB, scan, clocks and resets
# at the north.
set die_top [expr {$core_height + 2 * $margin}]
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(eq_|dm_)} $name] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend north_ports $name
  }
}
set_io_pin_constraint -pin_names $north_ports -region top:*
set index 0
foreach band $bands {
  lassign $band low high
  set west {}
  set east {}
  for {set bit [expr {128 * $index}]} {$bit < 128 * ($index + 1)} {incr bit} {
    lappend west "eq_sym\[$bit\]"
    lappend east "dm_sym\[$bit\]"
  }
  for {set bit [expr {4 * $index}]} {$bit < 4 * ($index + 1)} {incr bit} {
    lappend east "dm_slip\[$bit\]"
  }
  set_io_pin_constraint -pin_names $west -region left:$low-$high
  set_io_pin_constraint -pin_names $east -region right:$low-$high
  incr index
}
set feedback {eq_valid eq_strobe}
for {set bit 0} {$bit < 60} {incr bit} {
  lappend feedback "eq_phase\[$bit\]"
}
set_io_pin_constraint -pin_names $feedback -region left:[expr {$stack_middle - 12}]-[expr {$stack_middle + 12}]
set_io_pin_constraint -pin_names {dm_valid dm_strobe} -region right:[lindex $bands 0 0]-[lindex $bands 0 1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Power grid
# Rails on M1 and M2 and straps on M5 and M6 feed the columns. M7 to M9 straps
# run over everything and land on the partitions' M6 pins. The via pitches
# between M6 and M7 and between M8 and M9 are widened to keep the cut spacing
# rules, which the default arrays break. The column straps stop 0.5 um short of
# the partitions, since a strap that ends against a partition's M6 pin breaks
# the M6 spacing rule.
# M8 and M9 carry no signals, so both are filled with alternating straps:
# M8 at its 2 um maximum width, M9 3.4 um wide every 4.4 um, which puts four
# straps under each bump pad.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Align M9 to the bump columns
# One column runs down the partitions' middle, and each pad is centred between
# two straps.
set partition_middle [expr {$partition_x + $partition_width / 2}]
set strap_width 3.4
set strap_pitch 4.4
set bump_pitch_x [expr {7 * $strap_pitch}]
set pad_half 8.3
set first_column [expr {$partition_middle - 2 * $bump_pitch_x}]
set m9_offset [expr {fmod($first_column - $strap_pitch / 2 - $margin, 2 * $strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_pitch - $strap_width}] \
  -pitch [expr {2 * $strap_pitch}] -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition straps
# Over the partitions M7 is filled with pairs of straps every 1.488 um, so that
# every M6 supply pin of a partition meets its net's M7 every 1.488 um along
# its length. Drop analysis draws a partition's current at its pins' middle,
# and a band of straps over the middle alone left the top at 1.55%.
set strap_offset [expr {fmod($partition_width / 2 - 0.372, 1.488)}]
define_pdn_grid -name partitions -macro -cells jcpr_part -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.2 -pitch 1.488 -offset $strap_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Memory straps
# Wide M5 straps give five cuts a crossing down to the memories' M4 stripes.
# The two memories abut, and a grid loses its straps inside a neighbour's
# halo, so the halo stays on the pin side only. Drop analysis draws a memory's
# current at the middle of its M4 stripes, so a pair straddles that point, and
# M7 runs over the memories at the partitions' density.
define_pdn_grid -name memories -macro -cells fakeregfile_64x64 \
  -voltage_domains CORE -halo [list $macro_pin_halo 0 0 0]
add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 \
  -offset [expr {fmod($memory_width / 2 - 0.192, 2.16)}]
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.2 -pitch 1.488 \
  -offset [expr {fmod($memory_width / 2 - 0.372, 1.488)}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}
pdngen

# Bump pads
# A pad is drawn over the four M9 straps under its bump. The other net's straps
# are cut 1 um clear of it, with their M8 vias, and their place is taken by
# bars of the pad's net. Three 2 um rungs tie the bars, since the kit's rules
# allow no M9 wider than 4 um in both directions.
set m9 [[$db getTech] findLayer M9]

# Cut a net's M9 straps and their M8 vias out of a box
proc cut_straps {net x_low y_low x_high y_high} {
  global m9
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getTopLayer] getName] eq "M9"} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $m9} continue
      set type [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      odb::dbSBox_destroy $box
      if {$y1 < $y_low} { odb::dbSBox_create $wire $m9 $x1 $y1 $x2 $y_low $type }
      if {$y2 > $y_high} { odb::dbSBox_create $wire $m9 $x1 $y_high $x2 $y2 $type }
    }
  }
}

# Draw one pad
proc draw_pad {net other x y} {
  global m9 pad_half strap_pitch strap_width
  set clearance 1.0
  cut_straps $other [dbu [expr {$x - $pad_half}]] [dbu [expr {$y - $pad_half - $clearance}]] \
    [dbu [expr {$x + $pad_half}]] [dbu [expr {$y + $pad_half + $clearance}]]
  set wire [lindex [$net getSWires] 0]
  foreach step {-1.5 -0.5 0.5 1.5} {
    set bar [expr {$x + $step * $strap_pitch}]
    odb::dbSBox_create $wire $m9 [dbu [expr {$bar - $strap_width / 2}]] [dbu [expr {$y - $pad_half}]] \
      [dbu [expr {$bar + $strap_width / 2}]] [dbu [expr {$y + $pad_half}]] STRIPE
  }
  foreach rung [list [expr {$y - $pad_half + 1.0}] $y [expr {$y + $pad_half - 1.0}]] {
    odb::dbSBox_create $wire $m9 [dbu [expr {$x - $pad_half}]] [dbu [expr {$rung - 1.0}]] \
      [dbu [expr {$x + $pad_half}]] [dbu [expr {$rung + 1.0}]] STRIPE
  }
}

# Place the bumps
# Two rows fall on each partition, either side of its middle, and the nets
# alternate as a checkerboard, so each partition has a bump of each net on its
# middle line, where its current is drawn.
set core_right [expr {$margin + $core_width}]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set bumps 0
set row_ys {}
foreach band [lreverse $bands] {
  set middle [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
  lappend row_ys [expr {$middle - $bump_row_offset}] [expr {$middle + $bump_row_offset}]
}
for {set row 0} {$row < [llength $row_ys]} {incr row} {
  set y [lindex $row_ys $row]
  for {set column 0} {$first_column + $column * $bump_pitch_x + $pad_half <= $core_right} {incr column} {
    set x [expr {$first_column + $column * $bump_pitch_x}]
    if {($row + $column) % 2 == 0} {
      draw_pad $vdd $vss $x $y
      set net VDD
    } else {
      draw_pad $vss $vdd $x $y
      set net VSS
    }
    puts [format "bump %d %d %s %.3f %.3f" $row $column $net $x $y]
    # List the feed points for drop analysis, midway between the rungs of each bar
    foreach step {-1.5 -0.5 0.5 1.5} {
      foreach side {-1 1} {
        puts [format "feed %s %.3f %.3f" $net [expr {$x + $step * $strap_pitch}] \
          [expr {$y + $side * ($pad_half - 1.0) / 2}]]
      }
    }
    incr bumps
  }
}
puts "drew $bumps bump pads"
global_connect
