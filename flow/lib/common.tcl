# Shared flow settings and helpers

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set project_dir [file normalize [file dirname [info script]]/../..]
set design $::env(DESIGN)
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir $stage_dir/reports
set_thread_count 8

source $project_dir/flow/$design/setup.tcl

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

# Slow corner timing
proc read_timing {} {
  global lib_dir macro_libs

  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] {
      read_liberty $lib
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }

  # Bar cells
  # Repair must not bring back the cells that synthesis left out, such as
  # DFFHQx4, which has no scan twin, or latches and extra clock gates.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG*}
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
