# Synthesis of a mutated partition

# Arguments
# The sixth word lists the modules that stay black boxes, as in the reference.
lassign $argv top sdc out_dir stages_dir threads blackboxes
set rtl_files [lrange $argv 6 end]
file mkdir $out_dir
set_thread_count $threads

# Read libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells as in the flow
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC*}

# Read design
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files

# Keep registers by name
# The proof then pairs most registers at once, and only the mutated cone is searched.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synthesize with stages
read_sdc -read_dir /opt/signoff $sdc
synthesize -stages $stages_dir
write_netlist $out_dir/$top.v
report_results > $out_dir/synth.rpt
