# Targets outside sign-off

package require json

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set revision $::env(REVISION)
set level $::env(LEVEL)
set layout $::env(LAYOUT)

set failures 0
proc item {name passed text} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-12s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $::revision $name $text]
}

proc read_text {file} {
  set source [open $file]
  set text [read $source]
  close $source
  return $text
}

# Value of a key in a table of a sign-off configuration or of the file it includes
# Only the plain `key = value` lines of these files are read, with the file that held the value.
proc config_value {config table key} {
  if {![file exists $config]} { return {} }
  set section ""
  set include ""
  foreach line [split [read_text $config] \n] {
    if {[regexp {^\[\[?\s*([^\]\s]+)\s*\]} $line -> section]} continue
    if {$section eq "" && [regexp {^\s*include\s*=\s*"([^"]+)"} $line -> include]} continue
    if {$section eq $table && [regexp "^\\s*$key\\s*=\\s*(\[^\\s#\]+)" $line -> value]} {
      return [list $value $config]
    }
  }
  if {$include ne ""} { return [config_value $include $table $key] }
  return {}
}

# Read the kit and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform_dir/lef/$memory.lef
}
set layout_read 0
switch -- [file rootname [file tail $layout]] {
  place { set stage placed }
  final { set stage final }
  default { set stage [file tail $layout] }
}
if {$level eq "jcpr" && ![file exists $::env(PART_LEF)]} {
  set layout_problem "no partition abstract $::env(PART_LEF)"
} elseif {![file exists $layout]} {
  set layout_problem "no layout $layout"
} elseif {$level eq "jcpr" && [catch {read_lef $::env(PART_LEF)} message]} {
  set layout_problem "$::env(PART_LEF) not read: $message"
} elseif {[catch {read_def $layout} message]} {
  set layout_problem "$layout not read: $message"
} else {
  set layout_read 1
  set block [ord::get_db_block]
  puts "targets: $revision $level from $layout"
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# Partition utilization and aspect ratio
# Cells, taps and memories over the core, which is sized for 50%. Filler and
# decap cells only take up what is left, so they are not counted. An ECO
# revision starts from the placed partition of an earlier one, so it has a
# final layout only.
if {$level eq "jcpr_part"} {
  if {!$layout_read} {
    item utilization_$stage 0 $layout_problem
    item aspect_ratio_$stage 0 $layout_problem
    exit 1
  }
  set which "$stage layout"
  if {$stage eq "final" && $::env(PLACEMENT) eq ""} {
    append which ", the ECO has no placement of its own"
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
  item utilization_$stage [expr {$percent >= 45.0 && $percent <= 55.0}] \
    [format "jcpr_part %.1f%% of %.0f um2 (45 to 55%%, %s)" $percent $core_area $which]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set aspect [expr {max($width, $height) / min($width, $height)}]
  item aspect_ratio_$stage [expr {$aspect <= 2.0}] \
    [format "jcpr_part %.2f x %.2f um, %.2f:1 (at most 2:1, %s)" $width $height $aspect $which]
  exit [expr {$failures ? 1 : 0}]
}

# Channels between partitions
# The partitions are stacked, so each channel is the gap between neighbours.
if {!$layout_read} {
  item channels 0 $layout_problem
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
# Every kit cell of the final netlist counts, physical-only cells aside.
foreach {netlist_level netlist} [list jcpr_part $::env(PART_NETLIST) jcpr $::env(TOP_NETLIST)] {
  if {![file exists $netlist]} {
    item slvt_share_$netlist_level 0 "no final netlist $netlist"
    continue
  }
  set cells 0
  set slvt 0
  foreach {-> master flavor} [regexp -all -inline -line {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} [read_text $netlist]] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {$flavor eq "SL"} { incr slvt }
  }
  set percent [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
  item slvt_share_$netlist_level [expr {$cells > 0 && $percent <= 35.0}] \
    [format "%d of %d cells, %.1f%% (at most 35%%, %s)" $slvt $cells $percent $netlist]
}

# Clock at the port registers
# The figures come from flat timing on the routed views, which names the
# netlists it linked. Skew is held to the tree's bound of 25 ps, and insertion
# delay is given as the mean arrival.
foreach corner {slow fast} {
  set file $::env(FLAT_DIR)/port_registers_$corner.txt
  if {![file exists $file]} {
    item port_register_clock_$corner 0 "not measured: no $file from flat timing on the routed views"
    continue
  }
  set figures [read_text $file]
  if {[catch {dict size $figures}] || ![dict exists $figures skew_ps] || ![dict exists $figures top_netlist]} {
    item port_register_clock_$corner 0 "not measured: $file holds no skew or no netlist names"
    continue
  }
  set linked [list [file normalize [dict get $figures top_netlist]] [file normalize [dict get $figures part_netlist]]]
  if {$linked ne [list [file normalize $::env(TOP_NETLIST)] [file normalize $::env(PART_NETLIST)]]} {
    item port_register_clock_$corner 0 \
      "not measured: $file is from [dict get $figures top_netlist] and [dict get $figures part_netlist]"
    continue
  }
  set registers [dict get $figures registers]
  set skew [dict get $figures skew_ps]
  item port_register_clock_$corner [expr {$registers > 0 && $skew <= 25.0}] \
    "skew $skew ps over $registers core port registers (at most 25 ps), insertion delay [dict get $figures insertion_ps] ps"
}

# Figures of the testbench
# The feedback span of a lone symbol is measured at the ports. The unwrap is
# judged on the common estimate, read once a ramp of two coarse steps per symbol
# has stopped, because only a one-cycle unwrap counts that ramp's turns. The
# bench must have run at the revision's own clock period.
set figure_log $::env(FIGURE_LOG)
set period $::env(PERIOD_NS)
set figures [dict create]
set bench_passed 0
set bench_period ""
if {[file exists $figure_log]} {
  foreach line [split [read_text $figure_log] \n] {
    if {[regexp {^FIGURE (\S+) (\S+)} $line -> name value]} { dict set figures $name $value }
    if {[regexp {^phase: test feedback, .*clock period (\S+) ns} $line -> bench_period]} continue
    if {$line eq "BENCH PASS"} { set bench_passed 1 }
  }
}
set at_period [expr {[string is double -strict $period] && [string is double -strict $bench_period]
                     && abs($bench_period - $period) < 1e-6}]
if {$at_period} {
  set bench_text " at $period ns"
} elseif {$period eq ""} {
  set bench_text ", but the revision's sources state no clk period"
} elseif {$bench_period eq ""} {
  set bench_text ", but the bench states no clock period (the revision's is $period ns)"
} else {
  set bench_text ", but the bench ran at $bench_period ns, not at the revision's $period ns"
}
if {!$bench_passed} { append bench_text ", and the bench run failed" }
set bench_good [expr {$bench_passed && $at_period}]
if {[dict exists $figures phase_feedback_cycles]} {
  set cycles [dict get $figures phase_feedback_cycles]
  set half [dict get $figures phase_feedback_half]
  set delay [dict get $figures phase_feedback_delay]
  set limit [expr {18 + $half + $delay}]
  item phase_feedback [expr {$bench_good && $cycles <= $limit}] \
    "$cycles cycles at h = $half, d = $delay (at most 18 + h + d = $limit)$bench_text"
} else {
  item phase_feedback 0 "not measured: no figure in $figure_log"
}
if {[dict exists $figures unwrap_estimate_error]} {
  set offset [dict get $figures unwrap_estimate_error]
  set within [expr {[string is integer -strict $offset] && abs($offset) <= 1}]
  item unwrap_one_cycle [expr {$bench_good && $within}] \
    "estimate $offset coarse steps off the phase after a ramp of two steps per cycle (at most 1)$bench_text"
} else {
  item unwrap_one_cycle 0 "not measured: no figure in $figure_log"
}

# Static IR drop of each level
# Each level's share of the block's drop is the ir_drop_pct of its sign-off
# limits. The project keeps 0.1% of the supply below that share for margin.
set ir_margin_pct 0.1
foreach {ir_level config run} [list jcpr_part $::env(PART_CONFIG) $::env(PART_RUN) jcpr $::env(TOP_CONFIG) $::env(TOP_RUN)] {
  lassign [config_value $config limits ir_drop_pct] share share_file
  if {![string is double -strict $share]} {
    item ir_drop_$ir_level 0 "no limit: no ir_drop_pct under \[limits\] in $config or the file it includes"
    continue
  }
  set limit [expr {$share - $ir_margin_pct}]
  set limit_text [format "at most %.1f%%, the share of %s%% in %s less %.1f%%" $limit $share $share_file $ir_margin_pct]
  set report $run/report.json
  if {![file exists $report]} {
    item ir_drop_$ir_level 0 "not measured: no $report ($limit_text)"
    continue
  }
  if {[catch {json::json2dict [read_text $report]} record]} {
    item ir_drop_$ir_level 0 "not measured: $report is not read as JSON"
    continue
  }
  set configuration [file rootname [file tail $config]]
  if {![dict exists $record name] || [dict get $record name] ne $configuration} {
    item ir_drop_$ir_level 0 "not measured: $report is not a run of $configuration"
    continue
  }
  set drop ""
  if {[dict exists $record checks ir figures ir_drop_pct]} {
    set drop [dict get $record checks ir figures ir_drop_pct]
  } elseif {[dict exists $record figures ir_drop_pct]} {
    set drop [dict get $record figures ir_drop_pct]
  }
  # A recorded figure stands as a table with its value
  if {[llength $drop] > 1 && [dict exists $drop value]} {
    set drop [dict get $drop value]
  }
  if {![string is double -strict $drop]} {
    item ir_drop_$ir_level 0 "not measured: no ir figure in $report ($limit_text)"
  } else {
    item ir_drop_$ir_level [expr {$drop <= $limit}] [format "%.2f%% of the supply in %s (%s)" $drop $report $limit_text]
  }
}

exit [expr {$failures ? 1 : 0}]
