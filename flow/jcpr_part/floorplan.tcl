# Partition floorplan

set block [ord::get_db_block]
set row_height 0.270
set site_width 0.054

# Size the core
# Count each flop at its scan twin's area, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($cell_area * $placement_growth + $macro_area) / $utilization}]
set core_height [expr {max($min_core_height, sqrt($core_area / $max_aspect) * $core_margin)}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
# Keep the core that the settings name
if {[info exists fixed_core_size]} {
  lassign $fixed_core_size core_width core_height
}
puts [format "cells %.1f um2 (scan), macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Outline
set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Find memories
set metric_memories {}
set symbol_memories {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46 { lappend metric_memories [$inst getName] }
    fakeregfile_128x64 { lappend symbol_memories [$inst getName] }
  }
}
set metric_memories [lsort -dictionary $metric_memories]
set symbol_memories [lsort -dictionary $symbol_memories]

# Place the macro spine
# Metric memories face west (R0, pins on the left edge) toward the search lanes.
# Symbol memories sit back to back with them, mirrored (MY) to face the refinement.
set metric_width 6.080
set metric_height 16.800
set symbol_height 33.600
set column_height [expr {4 * $metric_height}]
# Snap the spine to 0.432 um, the common multiple of the site and of the M3,
# M4 and M5 pitches, so that the memories' pin edges meet the routing tracks
# in one phase. At other phases the router left up to 750 spacing violations
# at the symbol memories' pins.
set spine_x [snap [expr {$margin + $spine_fraction * $core_width}] 0.432]
set spine_y [snap [expr {$margin + ($core_height - $column_height) / 2}] $row_height]
set slot 0
foreach name $metric_memories {
  set y [expr {$spine_y + (3 - $slot) * $metric_height}]
  place_macro -macro_name $name -location [list $spine_x $y] -orientation R0
  incr slot
}
set slot 0
foreach name $symbol_memories {
  set y [expr {$spine_y + (1 - $slot) * $symbol_height}]
  place_macro -macro_name $name -location [list [expr {$spine_x + $metric_width}] $y] -orientation MY
  incr slot
}
foreach name [concat $metric_memories $symbol_memories] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs and taps
# Rows are cut around each memory, 2 um wide on the pin sides for buffers and
# 1 um above and below. The spine leaves no row segment under 14 um, so every
# row gets taps.
set_routing_layers -signal $min_signal_layer-$max_signal_layer
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_pin_halo \
  -halo_width_y $macro_halo

# Reserve room for a later change
# A soft blockage east of the spine keeps global placement out of about
# 45 um2, room for 150 cells beside the refinement at half density.
set eco_x [expr {$spine_x + $metric_width + 8.360 + 10.0}]
set eco_y [expr {$margin + $core_height / 2 - 3.5}]
set eco_blockage [odb::dbBlockage_create $block [dbu $eco_x] [dbu $eco_y] [dbu [expr {$eco_x + 6.5}]] [dbu [expr {$eco_y + 7.0}]]]
$eco_blockage setSoft

# Place pins
set west_ports {}
set east_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(sym_out|valid_out|strobe_out|slip_out)} $name]} {
    lappend east_ports $name
  } else {
    lappend west_ports $name
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Power grid
# Rails on M1 and M2, straps on M5 and M6, and the block's supply pins on the
# M6 straps. The memories' M4 supply stripes are reached by M5 straps over them.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memory straps
# The memories draw most of the partition's current through the vias from the
# M6 pins down to their M4 stripes. The M5 straps over them are 0.312 um wide,
# for five cuts a crossing where 0.12 um gave two. The spine's memories abut,
# and a grid loses its straps inside a neighbour's halo, so each grid keeps a
# halo on its pin side only.
define_pdn_grid -name metric_memories -macro -cells fakeregfile_32x46 \
  -voltage_domains CORE -halo [list $macro_pin_halo 0 0 0]
add_pdn_stripe -grid metric_memories -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid metric_memories -layers {M4 M5}
add_pdn_connect -grid metric_memories -layers {M5 M6}
define_pdn_grid -name symbol_memories -macro -cells fakeregfile_128x64 \
  -voltage_domains CORE -halo [list 0 0 $macro_pin_halo 0]
add_pdn_stripe -grid symbol_memories -layer M5 -width 0.312 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid symbol_memories -layers {M4 M5}
add_pdn_connect -grid symbol_memories -layers {M5 M6}
pdngen
global_connect
