# Targets outside sign-off

package require json

set project_dir [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set signoff_dir $::env(SIGNOFF_DIR)
set figure_log $::env(FIGURE_LOG)
set placed_dir $::env(PLACED_DIR)

set failures 0
proc item {name passed text} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# Latest layout and netlist of a level
proc layout_of {level} {
  global flow_dir
  foreach {stage label} {final final place placed} {
    if {[file exists $flow_dir/$level/$stage.def]} { return [list $flow_dir/$level/$stage.def $label] }
  }
  return {}
}

proc netlist_of {level} {
  global flow_dir placed_dir
  if {[file exists $flow_dir/$level/final.v]} { return [list $flow_dir/$level/final.v final] }
  if {[file exists $placed_dir/$level.v]} { return [list $placed_dir/$level.v placed] }
  return {}
}

set level $::env(LEVEL)

# Read the layout of the level
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {$level eq "jcpr"} {
  foreach lef [list $flow_dir/jcpr_part/views/jcpr_part.lef $flow_dir/jcpr_part/jcpr_part.lef] {
    if {[file exists $lef]} {
      read_lef $lef
      break
    }
  }
}
set layout [layout_of $level]
if {$layout ne ""} {
  lassign $layout file stage
  puts "targets: $level from $file"
  read_def $file
  set block [ord::get_db_block]
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Partition utilization and aspect ratio
# Cells, taps and memories over the core, which is sized for 50%. Filler and
# decap cells only take up what is left, so they are not counted.
if {$level eq "jcpr_part"} {
  if {$layout eq ""} {
    item utilization 0 "no partition layout"
    item aspect_ratio 0 "no partition layout"
    exit 1
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  item utilization [expr {$percent >= 45.0 && $percent <= 55.0}] \
    [format "jcpr_part %.1f%% of %.0f um2 (45 to 55%%, %s layout)" $percent $core_area $stage]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  item aspect_ratio [expr {$aspect <= 2.0}] \
    [format "jcpr_part %.2f x %.2f um, %.2f:1 (at most 2:1, %s layout)" $width $height $aspect $stage]
  exit [expr {$failures ? 1 : 0}]
}

# Channels between partitions
# The partitions are stacked, so each channel is the gap between neighbours.
if {$layout eq ""} {
  item channels 0 "no top layout"
} else {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "jcpr_part"} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [um [$box yMin]] [um [$box yMax]]]
  }
  set boxes [lsort -real -index 1 $boxes]
  set widest 0.0
  set narrowest 1e9
  set widths {}
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    set width [expr {[lindex $upper 1] - [lindex $lower 2]}]
    lappend widths [format %.2f $width]
    set widest [expr {max($widest, $width)}]
    set narrowest [expr {min($narrowest, $width)}]
  }
  item channels [expr {[llength $boxes] == 4 && $widest <= 10.0 && $narrowest >= 0.0}] \
    [format "%d partitions, channels %s um (at most 10 um, %s layout)" [llength $boxes] [join $widths ", "] $stage]
}

# Share of SLVT cells at each level
# Every kit cell counts, physical-only cells aside.
foreach netlist_level {jcpr_part jcpr} {
  set netlist [netlist_of $netlist_level]
  if {$netlist eq ""} {
    item slvt_share_$netlist_level 0 "no netlist"
    continue
  }
  lassign $netlist file stage
  set source [open $file]
  set text [read $source]
  close $source
  set cells 0
  set slvt 0
  foreach {-> master flavor} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {$flavor eq "SL"} { incr slvt }
  }
  set percent [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  item slvt_share_$netlist_level [expr {$cells > 0 && $percent <= 35.0}] \
    [format "%d of %d cells, %.1f%% (at most 35%%, %s netlist)" $slvt $cells $percent $stage]
}

# Clock at the port registers
# The figures come from flat timing on the routed views. Skew is held to the
# tree's bound of 25 ps, and insertion delay is given as the mean arrival.
if {![file exists $flow_dir/jcpr/cts.odb] && ![file exists $flow_dir/jcpr/final.def]} {
  item port_register_clock 0 "not built: the top has no clock tree yet, so skew and insertion delay at the port registers do not exist"
} else {
  foreach corner {slow fast} {
    set file $::env(FLAT_DIR)/port_registers_$corner.txt
    if {![file exists $file]} {
      item port_register_clock_$corner 0 "not measured: no $file from flat timing on the routed views"
      continue
    }
    set source [open $file]
    set figures [read $source]
    close $source
    set registers [dict get $figures registers]
    set skew [dict get $figures skew_ps]
    item port_register_clock_$corner [expr {$registers > 0 && $skew <= 25.0}] \
      "skew $skew ps over $registers core port registers (at most 25 ps), insertion delay [dict get $figures insertion_ps] ps"
  }
}

# Figures of the testbench
# The feedback span of a lone symbol is measured at the ports. The unwrap is
# judged on the common estimate, read once a ramp of two coarse steps per symbol
# has stopped, because only a one-cycle unwrap counts that ramp's turns.
set figures [dict create]
set bench_passed 0
if {[file exists $figure_log]} {
  set source [open $figure_log]
  while {[gets $source line] >= 0} {
    if {[regexp {^FIGURE (\S+) (\S+)} $line -> name value]} { dict set figures $name $value }
    if {$line eq "BENCH PASS"} { set bench_passed 1 }
  }
  close $source
}
set bench_text [expr {$bench_passed ? "" : ", and the bench run failed"}]
if {[dict exists $figures phase_feedback_cycles]} {
  set cycles [dict get $figures phase_feedback_cycles]
  set half [dict get $figures phase_feedback_half]
  set delay [dict get $figures phase_feedback_delay]
  set limit [expr {18 + $half + $delay}]
  item phase_feedback [expr {$bench_passed && $cycles <= $limit}] \
    "$cycles cycles at h = $half, d = $delay (at most 18 + h + d = $limit)$bench_text"
} else {
  item phase_feedback 0 "not measured: no figure in $figure_log"
}
if {[dict exists $figures unwrap_estimate_error]} {
  set offset [dict get $figures unwrap_estimate_error]
  set within [expr {[string is integer -strict $offset] && abs($offset) <= 1}]
  item unwrap_one_cycle [expr {$bench_passed && $within}] \
    "estimate $offset coarse steps off the phase after a ramp of two steps per cycle (at most 1)$bench_text"
} else {
  item unwrap_one_cycle 0 "not measured: no figure in $figure_log"
}

# Static IR drop of each level
# The 3% of the block is shared, 1.5% inside each partition and 1.5% in the top.
# The sign-off runs read, jcpr_part.full and jcpr.full unless named
set ir_runs [dict create jcpr_part jcpr_part.full jcpr jcpr.full]
foreach {level variable} {jcpr_part PART_RUN jcpr TOP_RUN} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    dict set ir_runs $level $::env($variable)
  }
}
foreach ir_level {jcpr_part jcpr} {
  set report $signoff_dir/[dict get $ir_runs $ir_level]/report.json
  set drop ""
  if {[file exists $report]} {
    set source [open $report]
    set run [json::json2dict [read $source]]
    close $source
    if {[dict exists $run checks ir figures ir_drop_pct]} {
      set drop [dict get $run checks ir figures ir_drop_pct]
    } elseif {[dict exists $run figures ir_drop_pct]} {
      set drop [dict get $run figures ir_drop_pct]
    }
  }
  # A recorded figure stands as a table with its value
  if {[llength $drop] > 1 && [dict exists $drop value]} {
    set drop [dict get $drop value]
  }
  if {$drop eq ""} {
    item ir_drop_$ir_level 0 "not measured: no ir figure in $report"
  } else {
    item ir_drop_$ir_level [expr {$drop <= 1.5}] [format "%.2f%% of the supply (at most 1.5%%)" $drop]
  }
}

exit [expr {$failures ? 1 : 0}]
