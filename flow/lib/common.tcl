# Shared flow settings and procedures

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set project_dir [file normalize [file dirname [info script]]/../..]
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir $stage_dir/reports
set_thread_count 8

# Speed grade
# A grade other than 1.0625 GHz names a folder of settings under flow/ that
# are read after those of the level, the clock tree and the ECO.
set grade [expr {[info exists ::env(FLOW_GRADE)] ? $::env(FLOW_GRADE) : ""}]
proc grade_settings {name} {
  global grade project_dir
  if {$grade eq ""} return
  set file $project_dir/flow/$grade/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

source $project_dir/flow/$design/setup.tcl
if {$grade ne "" && ![file exists $project_dir/flow/$grade/$design.tcl]} {
  error "grade $grade has no settings for $design in flow/$grade"
}
grade_settings $design

# Physical views
proc read_physical {} {
  global platform_dir macro_lefs

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Cell libraries of one corner
proc cell_libs {process} {
  global lib_dir
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $libs
}

# Slow corner timing
proc read_timing {} {
  global macro_libs

  foreach lib [concat [cell_libs SS] [dict get $macro_libs slow]] {
    read_liberty $lib
  }
  bar_cells
}

# Slow and fast corner timing
# The memories have a typical view only, which serves both corners.
proc read_corners {} {
  global macro_libs

  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach lib [concat [cell_libs $process] [dict get $macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
  bar_cells
}

# Bar cells
# Repair must not bring back the cells that synthesis left out, such as
# DFFHQx4, which has no scan twin, or latches and extra clock gates.
# The hold buffers HB1xp67 to HB4xp67 are freed again, because hold repair at
# the memory inputs and behind the long top tree runs out of plain buffers.
proc bar_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG*}
  unset_dont_use {HB*xp67_ASAP7*}
}

# Constraints of the layout steps
# The layout steps leave scan_en free, so that the shift paths into SI are
# timed and get hold repair too. Sign-off holds it by case analysis in each
# mode. scan_mode stays low, since the gated scan outputs have no func budget.
proc flow_sdc {} {
  global sdc_file stage_dir top_module
  set flow_sdc_file $stage_dir/$top_module.flow.sdc
  set source [open $sdc_file]
  set copy [open $flow_sdc_file w]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+scan_en\]} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
  return $flow_sdc_file
}

# Load a stage behind the clock tree at both corners
proc load_routed_stage {name} {
  global stage_dir
  read_db $stage_dir/$name.odb
  read_corners
  set ::clock_tree_built 1
  read_sdc [flow_sdc]
  set_wire_values
}

proc load_stage {name} {
  global stage_dir sdc_file platform_dir
  read_db $stage_dir/$name.odb
  read_timing
  read_sdc $sdc_file
  set_wire_values
}

proc set_wire_values {} {
  global platform_dir upper_layer_resistance
  source $platform_dir/setRC.tcl
  if {[info exists upper_layer_resistance]} {
    foreach {layer resistance} $upper_layer_resistance {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

proc save_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
  puts "saved $stage_dir/$name.odb and $name.def"
}

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {dbu_value} {
  expr {double($dbu_value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Flip-flops that take a scan twin
# Every flop but the reset synchronizers' asynchronous ones has one.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFLx${size}_ASAP7_75t_$vt
  }
  return ""
}

# Report a stage at both corners
proc report_stage {name} {
  global stage_dir
  set reports $stage_dir/reports
  set summary [open $reports/${name}_summary.txt w]
  foreach corner {slow fast} {
    set line [format "%s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $name $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $summary $line
    puts $line
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1 \
      > $reports/${name}_${corner}_setup.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 \
      > $reports/${name}_${corner}_hold.rpt
    report_clock_skew -corner $corner -digits 1 > $reports/${name}_${corner}_skew.rpt
    report_clock_latency -corner $corner -digits 1 >> $reports/${name}_${corner}_skew.rpt
  }
  close $summary
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.rpt
  report_design_area
}

# Report the worst setup paths by class
# Each path counts once, at its endpoint, in the first class of the level's
# path_classes whose pattern matches its start or its end.
proc report_path_classes {file count} {
  global path_classes design
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set worst [dict create]
  set counts [dict create]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set found other
    foreach {class patterns} $path_classes {
      foreach pattern $patterns {
        if {[string match $pattern $start] || [string match $pattern $end]} {
          set found $class
          break
        }
      }
      if {$found ne "other"} break
    }
    dict incr counts $found
    if {![dict exists $worst $found]} {
      dict set worst $found [list [get_property $path slack] $start $end]
    }
  }
  set report [open $file w]
  puts $report [format "%s: worst %d setup paths by class" $design [llength $paths]]
  foreach class [concat [dict keys $path_classes] other] {
    if {![dict exists $counts $class]} continue
    lassign [dict get $worst $class] slack start end
    puts $report [format "%-16s %5d paths, worst %7.1f ps, %s to %s" $class [dict get $counts $class] $slack $start $end]
  }
  close $report
}

