# Floorplan and scan check

set project_dir [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set layout $::env(LAYOUT)
# A pre-stitch run (PRE_STITCH=1) reports unstitched chains without failing.
set pre_stitch [expr {[info exists ::env(PRE_STITCH)] && $::env(PRE_STITCH) eq "1"}]

# Read the flow's settings
if {![info exists ::env(NETLIST)]} { set ::env(NETLIST) "" }
if {![info exists ::env(PARTITION_VIEWS)]} { set ::env(PARTITION_VIEWS) [file dirname [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : "."}]] }
proc set_layer_rc {args} {}
source $project_dir/flow/$level/setup.tcl

# Read the layout
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::unit} }

set failures 0
proc item {name passed text} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# Utilization
# Partition: cells, taps and memories over the core, 45 to 55%. The core is
# sized for 50% once the expected growth has come, so a placed design sits a
# little below 50%, and above 55% the room for the tree, hold buffers and the
# later change is gone. Top: the partition stack fixes the die, so only the
# cells' density in the columns has a ceiling of 55%.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macro_keepout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set box [$inst getBBox]
    set macro_keepout_area [expr {$macro_keepout_area + ([um [$box getDX]] + 2 * $macro_pin_halo) * ([um [$box getDY]] + 2 * $macro_halo)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "jcpr_part"} {
  set percent [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  item utilization [expr {$percent >= 45.0 && $percent <= 55.0}] [format "%.1f%% of %.0f um2 (band 45 to 55%%)" $percent $core_area]
} else {
  set percent [expr {100.0 * $cell_area / ($core_area - $macro_keepout_area)}]
  item utilization [expr {$percent <= 55.0}] [format "%.1f%% of the free core area (at most 55%%)" $percent]
}

# Aspect ratio
# A partition is at most 2:1. The top checks the partition outline that it places.
if {$level eq "jcpr_part"} {
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
} else {
  set master [[ord::get_db] findMaster jcpr_part]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
}
set aspect [expr {max($width, $height) / min($width, $height)}]
item aspect [expr {$aspect <= 2.0}] [format "partition %.2f x %.2f um, %.2f:1 (at most 2:1)" $width $height $aspect]

# Keep-outs
# No row and no cell may lie within a macro's halo.
set intruders {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($macro_pin_halo * $unit) + 1}]
  set y1 [expr {[$box yMin] - round($macro_halo * $unit) + 1}]
  set x2 [expr {[$box xMax] + round($macro_pin_halo * $unit) - 1}]
  set y2 [expr {[$box yMax] + round($macro_halo * $unit) - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && [$row_box xMax] > $x1 && [$row_box yMin] < $y2 && [$row_box yMax] > $y1} {
      lappend intruders "row [$row getName] in [$inst getName]"
    }
  }
}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macros }
}
item keepouts [expr {$macros > 0 && [llength $intruders] == 0}] \
  "$macros macros, [llength $intruders] rows inside halos ([format %.1f $macro_pin_halo] um at the sides, [format %.1f $macro_halo] um above and below) [lrange $intruders 0 2]"

# Pin sides
set die [$block getDieArea]
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$level eq "jcpr_part"} {
    set side [expr {[regexp {^(sym_out|valid_out|strobe_out|slip_out)} $name] ? "east" : "west"}]
  } else {
    set side [expr {[string match eq_* $name] ? "west" : [string match dm_* $name] ? "east" : "north"}]
  }
  set placed ""
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box xMin] == [$die xMin]} { set placed west }
    if {[$box xMax] == [$die xMax]} { set placed east }
    if {[$box yMax] == [$die yMax]} { set placed north }
    if {[$box yMin] == [$die yMin]} { set placed south }
  }
  if {$placed ne $side} {
    lappend wrong "$name ($placed)"
  }
}
item pin_sides [expr {[llength $wrong] == 0}] "[llength [$block getBTerms]] ports, [llength $wrong] on the wrong side [lrange $wrong 0 4]"

# Macro orientation
# R0 and MX keep the pins on the west edge, MY and R180 turn them east.
set wrong {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  switch $master {
    fakeregfile_32x46 - fakeregfile_64x64 - jcpr_part { set facing west }
    fakeregfile_128x64 { set facing east }
    default { continue }
  }
  set actual [expr {$orient in {R0 MX} ? "west" : $orient in {MY R180} ? "east" : "turned"}]
  if {$actual ne $facing} {
    lappend wrong "[$inst getName] $master $orient"
  }
}
item orientation [expr {$macros > 0 && [llength $wrong] == 0}] "[llength $wrong] macros off their facing [lrange $wrong 0 3]"

# Routing layers
set limits_file $project_dir/signoff/$level.limits.toml
set limits [open $limits_file]
regexp {top_layer\s*=\s*"(M\d)"} [read $limits] -> limit_layer
close $limits
set tech [ord::get_db_tech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set above {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
set setting_ok [expr {[[$tech findLayer $max_signal_layer] getRoutingLevel] <= $limit_level}]
item layers [expr {$setting_ok && [llength $above] == 0}] \
  "signals $min_signal_layer to $max_signal_layer against the limit $limit_layer, [llength $above] pins above it"
if {$level eq "jcpr_part"} {
  set supply_above 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} { incr supply_above }
      }
    }
  }
  item supply_layers [expr {$supply_above == 0}] "$supply_above supply shapes above $limit_layer"
}

# Scan flops
# Every flop is a scan flop but the reset synchronizers' two asynchronous ones.
set plain {}
set scan_flops 0
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} continue
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFFASR* $name] && [regexp {reset_(first|second)} [$inst getName]]} {
    incr synchronizer_flops
  } else {
    lappend plain "[$inst getName] ($name)"
  }
}
item scan_flops [expr {[llength $plain] == 0}] \
  "$scan_flops scan flops, $synchronizer_flops reset synchronizer flops, [llength $plain] others [lrange $plain 0 3]"

# Scan chains
# Until the chains are stitched every SI pin sits on a tie cell.
set tied 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { incr tied; continue }
  foreach iterm [$net getITerms] {
    if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} { incr tied; break }
  }
}
if {$tied > 0} {
  set text "chains not stitched yet: $tied of $scan_flops SI pins tied low"
  if {$pre_stitch} {
    puts [format "%-4s %-14s %s" NOTE chains "$text (pre-stitch run, not judged)"]
  } else {
    item chains 0 $text
  }
} else {
  item chains [expr {$scan_flops > 0}] "every SI pin is driven by a chain"
}

puts [expr {$failures ? "floorplan check FAILED ($failures items)" : "floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
