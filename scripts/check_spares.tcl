# Spare cell pool check

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set project_dir [file normalize [file dirname [info script]]/..]
set layout $::env(LAYOUT)
set reach [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : 6.0}]
set stage [file rootname [file tail $layout]]

set failures 0
proc item {name passed text} {
  if {!$passed} { incr ::failures }
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
}

# Read the pool
set lib_dir $platform_dir/lib/NLDM
set ::env(NETLIST) ""
source $project_dir/flow/jcpr_part/setup.tcl
if {![info exists spare_pool]} {
  item spare_pool 0 "no spare_pool in flow/jcpr_part/setup.tcl"
  exit 1
}

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeregfile_32x46 fakeregfile_128x64} {
  read_lef $platform_dir/lef/$memory.lef
}
if {![file exists $layout]} {
  item layout_$stage 0 "no layout $layout"
  exit 1
}
if {[catch {read_def $layout} message]} {
  item layout_$stage 0 "$layout not read: $message"
  exit 1
}
set block [ord::get_db_block]
puts "spares: pool of $layout"
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  return [driver $net]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Port behind a net, through buffers and inverters only
# Returns the port and the number of cells passed, or the first other cell.
proc source_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName] $depth]
    }
    set iterm [driver $net]
    if {$iterm eq ""} { return [list none "" $depth] }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} { return [list cell "[$inst getName] ($master)" $depth] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none "" $depth] }
  }
  return [list none "" $depth]
}

# Tie net of a spare input
# The net must be a spare tie net of the cluster, driven by its own tie cell.
proc tied {iterm cluster} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set name [$net getName]
  if {![string match spare_c${cluster}_tie_* $name]} { return 0 }
  set source [driver $net]
  if {$source eq ""} { return 0 }
  set tie [$source getInst]
  expr {"[$tie getName]_low" eq $name && [[$tie getMaster] getName] eq "TIELOx1_ASAP7_75t_R"}
}

# Area of the core and of the pool
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set pool_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[string match spare_c* [$inst getName]]} {
    set pool_area [expr {$pool_area + $area}]
  }
}

# Check each cluster
set total [dict create]
set clock_depths [dict create]
set ties 0
for {set cluster 0} {$cluster < 4} {incr cluster} {
  set prefix spare_c$cluster

  # Find the cluster's centre
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "g_refine\\\[$cluster\\\].u_refine.slip_ref*" [string map {\\ ""} [$inst getName]]]} {
      lappend registers [centre $inst]
    }
  }
  if {[llength $registers] == 0} {
    item cluster_$cluster 0 "no slip-check registers g_refine\[$cluster\].u_refine.slip_ref*"
    continue
  }
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $registers { lindex $point 0 }]] / [llength $registers]}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $registers { lindex $point 1 }]] / [llength $registers]}]

  # Count the cells by type
  set counts [dict create]
  set problems {}
  set spares {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${prefix}_* $name]} continue
    lappend spares $inst
    set master [[$inst getMaster] getName]
    if {[regexp "^${prefix}_tie_\\d+$" $name]} {
      if {$master ne "TIELOx1_ASAP7_75t_R"} { lappend problems "$name is $master" }
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {![string match ${prefix}_* [[$load getInst] getName]]} {
            lappend problems "$name drives [[$load getInst] getName], outside the cluster"
          }
        }
      }
      incr ties
      continue
    }
    if {[regexp "^${prefix}_part_index(\\d)$" $name -> bit]} {
      dict incr counts part_index
      if {$master ne "BUFx2_ASAP7_75t_R"} { lappend problems "$name is $master" }
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]] != 1 || [[lindex [$input getBTerms] 0] getName] ne "part_index\[$bit\]"} {
        lappend problems "$name is not on the part_index\[$bit\] port net"
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getName] ne "${name}_out" || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0} {
        lappend problems "$name does not drive its own net ${name}_out alone"
      }
      continue
    }
    if {[regexp "^${prefix}_tap_(\\w+)$" $name -> tapped]} {
      dict incr counts tap
      if {$master ne "BUFx2_ASAP7_75t_R"} { lappend problems "$name is $master" }
      # Walk back through repair buffers to the register
      set source [driver_of [[$inst findITerm A] getNet]]
      for {set depth 0} {$source ne "" && $depth < 8 && [string match BUF* [[[$source getInst] getMaster] getName]]} {incr depth} {
        set source [driver_of [[[$source getInst] findITerm A] getNet]]
      }
      if {$source eq "" || [regsub -all {\W} [[$source getInst] getName] {}] ne $tapped || [[$source getMTerm] getName] ne "QN"} {
        lappend problems "$name is not on the QN net of its register"
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getName] ne "${name}_out" || [llength [$output getITerms]] != 1 || [llength [$output getBTerms]] != 0} {
        lappend problems "$name does not drive its own net ${name}_out alone"
      }
      continue
    }
    if {![regexp "^${prefix}_(\\w+)_(\\d+)$" $name -> type index] || $master ne "${type}_ASAP7_75t_R"} {
      lappend problems "$name is $master"
      continue
    }
    if {![dict exists $spare_pool $type] || $index >= [dict get $spare_pool $type]} {
      lappend problems "$name is beyond the pool"
    }
    dict incr counts $type

    # Spare flops sit in a chain on the ungated clock, with D tied
    if {$type eq "SDFHx1"} {
      if {![tied [$inst findITerm D] $cluster]} { lappend problems "$name/D not tied" }
      set clock [source_port [[$inst findITerm CLK] getNet]]
      if {[lindex $clock 0] ne "port" || [lindex $clock 1] ne "clk"} {
        lappend problems "$name/CLK reaches [lindex $clock 1], not the clk port through buffers"
      } else {
        dict lappend clock_depths $cluster [lindex $clock 2]
      }
      set scan_input [[$inst findITerm SI] getNet]
      if {$scan_input eq "NULL" || [driver $scan_input] eq "" || [string match TIE* [[[[driver $scan_input] getInst] getMaster] getName]]} {
        lappend problems "$name/SI not on a chain"
      }
      set scan_output [[$inst findITerm QN] getNet]
      if {$scan_output eq "NULL" || [llength [$scan_output getITerms]] + [llength [$scan_output getBTerms]] < 2} {
        lappend problems "$name/QN drives nothing"
      }
      continue
    }

    # Spare gates have every input tied and no output net
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ![tied $iterm $cluster]} {
        lappend problems "$name/$pin not tied"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend problems "$name/$pin on net [[$iterm getNet] getName]"
      }
    }
  }

  # Compare with the pool
  dict for {type count} [dict merge $spare_pool [list part_index 2 tap [expr {[info exists spare_taps] ? [llength $spare_taps] : 0}]]] {
    set found [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
    if {$found != $count} {
      lappend problems "$found $type, not $count"
    }
    dict incr total $type $found
  }
  set shown [lrange $problems 0 2]
  item pool_$cluster [expr {[llength $problems] == 0}] \
    [format "cluster %d: %d cells%s" $cluster [llength $spares] \
      [expr {[llength $problems] ? ", [llength $problems] problems: [join $shown {; }]" : ", every type and count as the pool, inputs tied, outputs open"}]]

  # Spread around the centre
  set farthest 0.0
  set sum 0.0
  foreach inst $spares {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    set sum [expr {$sum + $distance}]
    set farthest [expr {max($farthest, $distance)}]
  }
  set count [expr {max(1, [llength $spares])}]
  item spread_$cluster [expr {[llength $spares] > 0 && $farthest <= $reach}] \
    [format "cluster %d centred at (%.2f, %.2f) um: mean %.2f um, farthest %.2f um (at most %.1f)" \
      $cluster $centre_x $centre_y [expr {$sum / $count}] $farthest $reach]
  if {[dict exists $clock_depths $cluster]} {
    set depths [lsort -integer -unique [dict get $clock_depths $cluster]]
    puts [format "spares: cluster %d flops clocked from clk through %s buffers" $cluster [join $depths " or "]]
  }
}

# Pool and utilization
set cells [tcl::mathop::+ {*}[dict values $total]]
puts [format "spares: %d cells and %d tie cells, %.1f um2, %.2f%% of the %.0f um2 core; utilization %.2f%% with the pool" \
  $cells $ties $pool_area [expr {100.0 * $pool_area / $core_area}] $core_area [expr {100.0 * $used / $core_area}]]
exit [expr {$failures ? 1 : 0}]
