# Mapping of ECO logic onto spare cell types

lassign $argv logic_file top settings out_file
set_thread_count 4
source $settings

# Read libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Bar every cell but the spare types
# New flops map to DFFHQNx1, whose pins and polarity the spare SDFHx1 has
# with its scan enable low. Mapping needs a buffer, so BUFx2 is free too.
set allowed {}
foreach class $spare_logic_classes {
  foreach type [dict get $spare_classes $class] {
    lappend allowed ${type}_ASAP7_75t_R
  }
}
foreach type {DFFHQNx1 BUFx2} {
  lappend allowed ${type}_ASAP7_75t_R
}
set barred {}
foreach cell [get_lib_cells *] {
  if {[get_name $cell] ni $allowed} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

# Read the logic
read_rtl -top $top $logic_file
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_port_buffer -none

# Build at a short period
# The spares lie in clusters up to 60 um apart and drive like the smallest
# cells, so the logic is built for a period below the clock's, which leaves
# room for those wires. The ECO's settings give the period and say why.
synthesize -effort high -period $spare_map_period
report_cell_usage
write_netlist $out_file.flops

# Make the new flops spare flops
# The spares' scan pins stay on their chain in the layout, so only D, CLK
# and QN are connected by the ECO. SE and SI are tied low here for the proof.
set source [open $out_file.flops]
set text [read $source]
close $source
file delete $out_file.flops
set count [regsub -all {DFFHQNx1_ASAP7_75t_R(\s+\S+\s*\()} $text {SDFHx1_ASAP7_75t_R\1
    .SE(1'b0),
    .SI(1'b0),} text]
set netlist [open $out_file w]
puts -nonewline $netlist $text
close $netlist
puts "spare_map: $count flops as SDFHx1, netlist in $out_file"
