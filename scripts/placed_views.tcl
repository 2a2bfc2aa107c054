# Placed netlist and estimated parasitics

set project_dir [file normalize [file dirname [info script]]/..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set level $::env(LEVEL)
set layout $::env(LAYOUT)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Read the flow's settings
set ::env(NETLIST) ""
if {![info exists ::env(PARTITION_VIEWS)]} { set ::env(PARTITION_VIEWS) "" }
source $project_dir/flow/$level/setup.tcl

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz] {
    read_liberty $lib
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
# Only the pins' capacitance is needed, so a missing view of a partition is left out.
if {[dict exists $macro_libs slow]} { set macro_libs [dict get $macro_libs slow] }
foreach lib $macro_libs {
  if {[file exists $lib]} { read_liberty $lib }
}
puts "placed views: reading $layout"
read_def $layout

# Estimate wires from placement
source $platform_dir/setRC.tcl
if {[info exists upper_layer_resistance]} {
  foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
estimate_parasitics -placement -spef_file $out_dir/$level.spef

# Write the netlist without physical-only cells
set physical_only {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]]} {
      lappend physical_only [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$level.v
puts "placed views: wrote $out_dir/$level.v and $level.spef"
