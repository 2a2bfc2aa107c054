# Placement stage

source [file dirname [info script]]/common.tcl

load_stage stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set reports $stage_dir/reports

# Place the scan cells among the others
global_placement -incremental -timing_driven -density $place_density

# Buffer the ports
# Every switching port needs a buffer of its own, also those that synthesis
# left without one, such as the clock gate enables.
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
save_stage repair

# Legalize
# The spare cells, and in some grades their slip-check registers, were held
# in their clusters until now, and the legalizer may move them to free sites
# near by.
if {[info exists spare_pool]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match spare_c* $name] || [string match {g_refine\[*\].u_refine.slip_ref*} $name]} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
optimize_mirroring

# Hold the spare cells where they stand
# Later steps move cells off the most sagging rails and buffers nearer to the
# pins that they serve, which took the port taps up to 18 um out of their
# clusters. Fixed from here on, the pool stays in its clusters.
if {[info exists spare_pool]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Keep the register taps on their registers
# Later repair put the reset taps of the 1.125 GHz grade behind inverter pairs
# on a leaf of the reset tree, which cost the pilot change 41 ps of setup, so
# the nets from each tap back to its register are kept from repair.
if {[info exists keep_tap_nets] && $keep_tap_nets} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c*_tap_* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    set kept {}
    while {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend kept [$net getName]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    puts "place: [$inst getName] keeps [join $kept {, }]"
  }
}
check_placement -verbose
save_stage place

# Report timing at the slow corner
estimate_parasitics -placement
report_design_area > $reports/place_area.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_path_classes $reports/place_classes.rpt 20000
set summary [open $reports/place_summary.txt w]
puts $summary "wns_ps [worst_slack -max] tns_ps [total_negative_slack -max] hold_wns_ps [worst_slack -min]"
close $summary
report_wns
report_tns
report_worst_slack -min
report_design_area

# Fail on an unconstrained endpoint
set report [open $reports/place_check_setup.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
  puts $findings
  puts "constraint check failed, see $reports/place_check_setup.rpt"
  exit 1
}
