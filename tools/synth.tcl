# Synthesis for either level

# Arguments
# The fourth word lists the modules that are hardened apart, empty for a partition.
lassign $argv top sdc out_dir blackboxes
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count 8

# Read libraries
# Every Vt at the slow corner, with the memories last because the first library sets the time unit.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar cells
# DFFHQx4 and DFFLQx4 have no scan twin with the same output, latches have no
# place in the design, and clock gates come only where the RTL instantiates them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC*}

# Read design
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$rtl_files

# Keep registers
# Keep every register by name, equal and constant ones too, so that the netlist
# pairs with the RTL register for register. This keeps the slip check's
# reference registers, which equal the sliced decision in the base revision.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
# A speed grade other than 1.0625 GHz searches harder (SYNTH_EFFORT), which
# at 888 ps gave a netlist 1.6% smaller than the default effort did.
# A revision made on another's layout builds its operators as that one did
# (SYNTH_LIKE names the other's choices), so that the proof pairs them.
set synth_options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  lappend synth_options -effort $::env(SYNTH_EFFORT)
}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  lappend synth_options -like $::env(SYNTH_LIKE)
}
synthesize {*}$synth_options
report_choices > $out_dir/choices.txt
report_results > $out_dir/synth.rpt
report_checks -path_count 10 > $out_dir/synth_timing.rpt
write_netlist $out_dir/$top.v

# Count cells
report_cell_usage > $out_dir/cell_counts.txt

# Measure Vt share
# The specification allows at most 35% SLVT cells at each level.
set counts {R 0 L 0 SL 0}
set slip_refs 0
set netlist [open $out_dir/$top.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL)\s+(\S+)} $line -> vt instance]} {
    dict incr counts $vt
    if {[string match *slip_ref* $instance]} {
      incr slip_refs
    }
  }
}
close $netlist
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}]
set summary [open $out_dir/vt_share.txt w]
puts $summary [format "cells %d RVT %d LVT %d SLVT %d slvt_pct %.1f slip_ref_cells %d" \
  $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $slip_refs]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $share $total]
# The limit holds for a level. ECO logic is counted with its level once placed.
if {$share > 35.0 && $top in {jcpr jcpr_part}} {
  puts "ERROR: SLVT share above 35%"
  exit 1
}
