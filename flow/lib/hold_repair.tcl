# Hold repair stage

source [file dirname [info script]]/common.tcl

read_db $stage_dir/route.odb
read_corners
set ::clock_tree_built 1
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer
source $project_dir/flow/$design/clock.tcl
grade_settings ${design}_clock
set_routing_layers -clock $min_clock_layer-$max_clock_layer
set reports $stage_dir/reports
set block [ord::get_db_block]

# Extracted parasitics at both corners
# Each corner reads the SPEF on its own. A single read for all corners left
# fast-corner hold several ps off.
proc read_extracted {name} {
  global platform_dir stage_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $stage_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/$name.spef
  }
}

# Extra hold on named inputs
# A level may list input ports whose hold the flow's extraction reads slower
# than sign-off's, as hold_input_pad {PORTS PS ...}: their minimum input delay
# is lowered by that much in this stage only, so their repair aims higher.
proc hold_input_pads {} {
  global hold_input_pad
  if {![info exists hold_input_pad]} return
  foreach {ports pad} $hold_input_pad {
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$pad}] [get_ports $ports]
    puts "hold repair: $pad ps more hold asked of [llength [get_ports $ports]] ports ($ports)"
  }
}

# Time the detailed routes
# The SDC is read after the parasitics, so that its port budgets count from
# the clock arrivals on the routed tree.
read_extracted route
read_sdc [flow_sdc]
hold_input_pads
report_stage hold_before_repair

# Note every cell before repair
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Keep an ECO's repair to its own cells and nets
# After an ECO, every other cell and net is marked dont_touch, so that the
# repair does not pad the frozen base's paths, and the ECO's own margin holds.
set scope_file $stage_dir/eco_scope.txt
set protected {}
if {[file exists $scope_file]} {
  set scope {}
  set source [open $scope_file]
  while {[gets $source line] >= 0} {
    if {[regexp {^margin (\S+)$} $line -> margin]} {
      set routed_hold_margin $margin
      continue
    }
    dict set scope $line 1
  }
  close $source
  foreach inst [$block getInsts] {
    if {![dict exists $scope "cell [$inst getName]"]} {
      $inst setDoNotTouch 1
      lappend protected $inst
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $scope "net [$net getName]"]} {
      $net setDoNotTouch 1
      lappend protected $net
    }
  }
  puts "hold repair: [llength $protected] cells and nets of the base left untouched"
}

# Repair hold at the fast corner
# Repair also pads ends that already meet the margin, so a level whose
# fast-corner hold meets it gets no hold cells here.
set fast_hold_slack [worst_slack -min -corner fast]
set repair_hold [expr {$fast_hold_slack < $routed_hold_margin}]
global_route -start_incremental
if {$repair_hold} {
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_hold_setup_margin
} else {
  puts [format "hold repair: fast-corner hold slack %.1f ps meets the margin, no hold cells added" $fast_hold_slack]
}

# Repair slew and load on the routed wires
# Weak hold cells from the earlier stages came out at 0.3206 and 0.3247 ns on
# long routed nets against the 0.32 ns limit, so slew and load are repaired
# with a margin on the extracted routes, whether or not hold needed cells.
repair_design -slew_margin 10 -cap_margin 10

# Repair hold again where the slew repair sped up a hold cell
# Sizing a weak hold cell up for slew can take more than its margin off a
# memory input, so hold is judged again. A hold cell added then can drive a
# long net itself (0.452 ns on three memory inputs), so each hold repair is
# followed by another slew repair.
for {set pass 1} {$pass <= 2} {incr pass} {
  set fast_hold_slack [worst_slack -min -corner fast]
  if {$fast_hold_slack >= $routed_hold_margin} break
  puts [format "hold repair: fast-corner hold slack %.1f ps after the slew repair, repairing hold again" $fast_hold_slack]
  repair_timing -hold -hold_margin $routed_hold_margin -setup_margin $routed_hold_setup_margin
  repair_design -slew_margin 10 -cap_margin 10
}
foreach object $protected {
  $object setDoNotTouch 0
}

# Sort new and resized cells from the rest
set changed_cells {}
set locked_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked_cells $inst
  }
}
puts "hold repair: [llength $changed_cells] new or changed cells"
if {[llength $changed_cells] == 0} {
  global_route -end_incremental
  puts "hold repair: level left as routed"
  save_stage hold
  exit
}

# Legalize only the new and resized cells
# Every other cell is locked for the legalizer and placed again after it, so
# that no routed cell moves.
foreach inst $locked_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
  return [dict values $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

set touched_nets [signal_nets $changed_cells]
puts "hold repair: rerouting [llength $touched_nets] nets"
destroy_wires $touched_nets
global_route -end_incremental

# Route the touched nets
# The router can stop with DRT-1231 on a pin of a net that was not touched,
# whose old wire leaves the pin no access next to a new cell. That net's wire
# is taken off too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {
    detailed_route \
      -output_drc $reports/hold_route_drc.rpt \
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
  puts "hold repair: pin without access, rerouting the nets of [llength $blocked_cells] more cells"
  destroy_wires [signal_nets $blocked_cells]
}
save_stage hold

# Time the new routes
read_extracted hold
report_stage hold
