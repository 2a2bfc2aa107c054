# Flat timing of the top with its partitions

set project_dir [file normalize [file dirname [info script]]/..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set part_netlist $::env(PART_NETLIST)
set top_spef $::env(TOP_SPEF)
set part_spef $::env(PART_SPEF)
set views $::env(VIEWS)
set step $::env(STEP)
set sdc_file $::env(SDC)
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
puts "flat timing: constraints $sdc_file"
read_sdc $sdc_file
if {$views eq "routed"} {
  set_propagated_clock [all_clocks]
}
read_spef $top_spef
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $part_spef
}
report_parasitic_annotation

# Choose each clock's reference among the top's own registers
# The partitions' flops and the memories are left out of the mean, as they are
# when the top is timed with the partitions' views, because the flops sit at
# the partitions' own insertion delay and would move the port budgets. OpenSTA
# can't replace an input delay that has a reference pin, so this session writes
# a copy of the constraints with the pins in, and a second session times the
# design with that copy.
if {$step eq "reference"} {
  set memories {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} { lappend memories [get_property $cell name] }
  }
  set partition_prefixes [lmap partition $partitions { string cat [get_full_name $partition] / }]
  set latencies [::clock_arrival::latencies $memories]

  set source [open $sdc_file]
  set text [read $source]
  close $source
  set replacements {}
  set names {}
  foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+([^\s\]]+)\s*\]} $text] {
    if {[dict exists $replacements $call]} continue
    if {![[get_clocks $clock] is_propagated] || ![dict exists $latencies $clock]} {
      puts "flat timing: $clock has no clock tree, so its budgets count from its edge"
      dict set replacements $call "\[list -clock $clock\]"
      continue
    }

    # Keep the top's own registers
    set all_pins [dict get $latencies $clock]
    set top_pins {}
    dict for {pin scenes} $all_pins {
      set name [get_full_name $pin]
      set inside 0
      foreach prefix $partition_prefixes {
        if {[string equal -length [string length $prefix] $prefix $name]} { set inside 1 }
      }
      if {!$inside} { dict set top_pins $pin $scenes }
    }

    # Average each corner
    foreach {group pins} [list top $top_pins all $all_pins] {
      set times {}
      dict for {pin scenes} $pins { dict for {scene time} $scenes { dict lappend times $scene $time } }
      set means($group) [dict map {scene values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    }

    # Rank the rising registers by their worst distance from the mean
    set ranked {}
    dict for {pin scenes} $top_pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $clock]} continue
      set distance 0
      dict for {scene time} [dict get $rising $clock] {
        set distance [expr {max($distance, abs($time - [dict get $means(top) $scene]))}]
      }
      lappend ranked [list $distance [get_full_name $pin] [dict get $rising $clock]]
    }
    if {![llength $ranked]} {
      puts "FAIL flat_timing_${corner}_reference: no top register takes the rising edge of $clock"
      exit 1
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] distance name arrivals
    if {[llength [get_pins -quiet $name]] != 1 || [get_full_name [get_pins $name]] ne $name} {
      puts "FAIL flat_timing_${corner}_reference: the name $name does not find its pin again"
      exit 1
    }
    dict for {scene time} $arrivals {
      puts [format "flat timing: %s reference %s, clock arrival %.1f ps against a mean of %.1f ps over %d top registers (%.1f ps over all %d)" \
        $clock $name [expr {$time * 1e12}] [expr {[dict get $means(top) $scene] * 1e12}] [dict size $top_pins] \
        [expr {[dict get $means(all) $scene] * 1e12}] [dict size $all_pins]]
    }
    dict set replacements $call "\[list -clock $clock -reference_pin \[get_pins {$name}\]\]"
    lappend names "$clock $name"
  }

  # Write the pins and the copy of the constraints
  file mkdir $::env(REPORT_DIR)
  set record [open $::env(REPORT_DIR)/reference_$corner.txt w]
  puts $record [join $names \n]
  close $record
  set copy [string map $replacements $text]
  if {[regexp {at_mean_arrival} [regsub -all -line {^\s*#.*$} $copy {}]]} {
    puts "FAIL flat_timing_${corner}_reference: a call of at_mean_arrival in $sdc_file is not of the form \[at_mean_arrival CLOCK\]"
    exit 1
  }
  set target [open $::env(REFERENCE_SDC) w]
  puts $target "# Generated by the flat timing check from $sdc_file for the $corner corner, with the reference pins of the top's own registers"
  puts -nonewline $target $copy
  close $target
  puts "flat timing: clock references in $::env(REFERENCE_SDC)"
  exit 0
}

# Report
file mkdir $::env(REPORT_DIR)
set prefix $::env(REPORT_DIR)/flat_$corner
report_checks -path_delay max -group_path_count 5 -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
set required $::env(REQUIRED_SLACK_PS)
set failures 0
foreach {check delay} {setup max hold min} {
  set wns [expr {[worst_slack -$delay] * 1.0}]
  set tns [expr {[total_negative_slack -$delay] * 1.0}]
  set passed [expr {$wns >= $required}]
  if {!$passed} { incr failures }
  puts [format "%-4s flat_timing_%s_%s WNS %.1f ps TNS %.1f ps (at least %+.1f ps, %s views)" \
    [expr {$passed ? "PASS" : "FAIL"}] $corner $check $wns $tns $required $views]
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
  puts $figures [list top_netlist $top_netlist part_netlist $part_netlist]
  close $figures
}
exit [expr {$failures ? 1 : 0}]
