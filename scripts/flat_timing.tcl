# Flat timing of the top with its partitions

set project_dir [file normalize [file dirname [info script]]/..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_spef $::env(PART_SPEF)
set views $::env(VIEWS)
set process [dict get {slow SS fast FF} $corner]
cd $project_dir

# Read the libraries of one corner
# The memories have a typical view only, which the constraints derate at both corners.
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach memory {fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$memory.lib
}

# Link both levels
puts "flat timing: $corner corner, $views views"
puts "flat timing: netlists $top_netlist and $part_netlist"
read_verilog $part_netlist
read_verilog $top_netlist
link_design jcpr
set partitions [get_cells -filter "ref_name == jcpr_part" *]
puts "flat timing: [llength $partitions] partition instances"

# Read the constraints and the wires
# The parasitics are read once, after the constraints, since a second read adds
# to the first and a load set by the constraints needs them read again.
if {$views eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc constraints/jcpr.func.sdc
if {$views eq "routed"} {
  set_propagated_clock [all_clocks]
}
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $part_spef
}
report_parasitic_annotation

# Report
file mkdir $::env(REPORT_DIR)
set prefix $::env(REPORT_DIR)/flat_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
set failures 0
foreach {check delay} {setup max hold min} {
  set wns [expr {[worst_slack -$delay] * 1.0}]
  set tns [expr {[total_negative_slack -$delay] * 1.0}]
  set passed [expr {$wns >= 0.0}]
  if {!$passed} { incr failures }
  puts [format "%-4s flat_timing_%s_%s WNS %.1f ps TNS %.1f ps (%s views)" \
    [expr {$passed ? "PASS" : "FAIL"}] $corner $check $wns $tns $views]
}
puts "flat timing: worst paths in $prefix.setup.rpt and $prefix.hold.rpt"

# Clock at the core port registers
# The clock pins are gathered from the port paths, and each one's arrival is
# read once timing is up to date.
if {$views eq "routed"} {
  set clock_pins {}
  foreach path [find_timing_paths -from [get_ports {eq_sym[*] eq_valid eq_strobe}] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint_clock_pin]
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict set clock_pins [get_full_name $pin] 1
    }
  }
  foreach path [find_timing_paths -to [get_ports {eq_phase[*] dm_sym[*] dm_valid dm_strobe dm_slip[*]}] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set clock_pins [get_full_name [get_cells -of_objects [get_property $path startpoint]]]/CLK 1
  }
  puts "flat timing: clock arrival at [dict size $clock_pins] port registers"
  set arrivals [lmap name [dict keys $clock_pins] { get_property [get_pins $name] arrival_max_rise }]
  set arrivals [lsort -real $arrivals]
  set figures [open $::env(REPORT_DIR)/port_registers_$corner.txt w]
  puts $figures [format "registers %d insertion_ps %.1f skew_ps %.1f" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  close $figures
}
exit [expr {$failures ? 1 : 0}]
